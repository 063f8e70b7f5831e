set platform_dir $::env(FLOW_HOME)/platforms/asap7

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R

# liberty of one corner, every threshold voltage
proc corner_libraries {corner} {
  set dir $::platform_dir/lib/NLDM
  set process [dict get {slow SS typical TT fast FF} $corner]
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files \
      $dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
      $dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  return $files
}

proc read_platform_lefs {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
}

# each corner is named, also when only one is loaded
proc read_platform_libraries {corners} {
  source $::platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# the kit's fractional drives crowd the pins, and the flop with Q has no scan twin
proc set_platform_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
}

# The kit's hold cells fall under the bar on fractional drives. Hold repair
# alone takes them, since one of them does the work of a string of buffers.
proc with_hold_cells {body} {
  set cells [get_lib_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}]
  unset_dont_use $cells
  set status [catch {uplevel 1 $body} result options]
  set_dont_use $cells
  return -options $options $result
}

proc set_platform_rc {} {
  source $::platform_dir/setRC.tcl
}
