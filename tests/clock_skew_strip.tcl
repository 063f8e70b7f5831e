source [file join [file dirname [file dirname [file normalize [info script]]]] flow/common/strip_setup.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [setting CLOCK_DB $strip_build/final/hbm_strip.odb]
set corner [setting CLOCK_CORNER slow]
set insertion_limit [setting CLOCK_INSERTION_LIMIT 595]
set skew_limit [setting CLOCK_SKEW_LIMIT 100]

strip_read_lefs
strip_read_corners $corner
read_db $database
set ::sdc_mode func
set ::clock_tree_built 1
read_sdc $::env(STRIP_SDC)
set_propagated_clock [all_clocks]
set_platform_rc
if {[[ord::get_db_block] designIsRouted]} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  set wires extracted
} else {
  estimate_parasitics -placement
  set wires "placement estimate"
}

source [file join [file dirname [info script]] tile_view_paths.tcl]

proc register_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set gate 0
    foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {!$gate && [get_property [$pin instance] ref_name] ne $::tile_master} {
      lappend pins $pin
    }
  }
  return $pins
}

set liberty $::env(TILE_LIB_[string toupper $corner])
set failed 0

# Each tile pin clocks the tile's registers after the view's insertion.
# clk_cfg registers feed and are fed by the tiles' clk_core registers, so
# they count with clk_core.
foreach {tile_pin clocks} {clk_core {clk_core clk_cfg} clk_phy {clk_phy}} {
  set tables [liberty_tree_paths $liberty $tile_pin]
  set rows {}
  set tile_late {}
  foreach tile [lsort [lmap inst [strip_tiles] {$inst getName}]] {
    set pin [get_pins $tile/$tile_pin]
    set slew [get_property $pin slew_max_rise]
    set at_pin [get_property $pin arrival_max_rise]
    set inside [table_lookup [dict get $tables max] $slew]
    lappend tile_late [expr {$at_pin + $inside}]
    lappend rows [format "clock:   %-8s pin %6.1f ps, slew %5.1f ps, inside %6.1f ps, registers %6.1f ps" \
      $tile $at_pin $slew $inside [expr {$at_pin + $inside}]]
  }

  # A clk_cfg register is also reached by clk_core through its gate, so
  # each pin counts once.
  set top_pins [dict create]
  foreach clock $clocks {
    foreach pin [register_pins $clock] {
      dict set top_pins [get_full_name $pin] $pin
    }
  }
  set top_late {}
  set top_early {}
  foreach pin [dict values $top_pins] {
    lappend top_late [get_property $pin arrival_max_rise]
    lappend top_early [get_property $pin arrival_min_rise]
  }
  if {![llength $top_late]} {
    error "clock: [join $clocks { and }] reach no register of the top"
  }

  set late [concat $tile_late $top_late]
  set insertion [tcl::mathfunc::max {*}$tile_late]
  set skew [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
  set top_mean [expr {[tcl::mathop::+ {*}$top_late] / [llength $top_late]}]
  puts [format "clock: %s at the %s corner with derates, wires by %s" [join $clocks " and "] $corner $wires]
  puts [join $rows \n]
  puts [format "clock:   top registers %d, late %.1f to %.1f ps (mean %.1f), earliest early %.1f ps" \
    [llength $top_late] [tcl::mathfunc::min {*}$top_late] [tcl::mathfunc::max {*}$top_late] $top_mean \
    [tcl::mathfunc::min {*}$top_early]]
  puts [format "clock:   insertion to tile registers %.1f ps, limit %s ps" $insertion $insertion_limit]
  puts [format "clock:   skew across the hierarchy %.1f ps between late arrivals, limit %s ps" $skew $skew_limit]
  if {$insertion > $insertion_limit} {
    puts "clock: FAIL $tile_pin insertion over its limit"
    set failed 1
  }
  if {$skew > $skew_limit} {
    puts "clock: FAIL $tile_pin skew over its limit"
    set failed 1
  }
}

if {$failed} {
  exit 1
}
puts "clock: PASS"
