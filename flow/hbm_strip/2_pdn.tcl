source [file join [file dirname [info script]] ../common/strip_setup.tcl]
strip_stage_begin pdn

read_db $strip_build/floorplan/1_floorplan.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [strip_um [$core xMin]]
set core_y0 [strip_um [$core yMin]]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# VDD and VSS bumps alternate on a 50 um grid, centred on the die
set bump_pitch 50.0
set pad_size 16.0
set die_width [strip_um [$die xMax]]
set die_height [strip_um [$die yMax]]
set columns [expr {int(($die_width - $pad_size) / $bump_pitch) + 1}]
set rows [expr {int(($die_height - $pad_size) / $bump_pitch) + 1}]
set bump_x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

# M9 straps repeat five times a bump pitch, VDD 2.5 um west and VSS 2.5 um
# east of every bump column, so every pad covers two straps of its own net.
# Strap offsets count to the centre line.
set m9_width 1.6
set m9_pitch [expr {$bump_pitch / 5}]
set m9_offset [expr {fmod($bump_x0 - $m9_pitch / 4 - $core_x0 + 10 * $m9_pitch, $m9_pitch)}]

# One M6 strap pair is put in the north row, whose rows are too few for the
# usual strap pitch to reach; the south band and the west end get several.
set north_row_low 0
foreach tile [strip_tiles] {
  set north_row_low [expr {max($north_row_low, [strip_um [[$tile getBBox] yMax]])}]
}
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set north_row_middle [expr {($north_row_low + [strip_um [$core yMax]]) / 2}]
set m6_offset [expr {fmod($north_row_middle - ($m6_width + $m6_spacing) / 2 - $core_y0, $m6_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
  -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 8.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset

# Cuts of the pdngen default arrays stand too close on V6 and V8, so both
# connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles join on their own M6 supply pins
define_pdn_grid -name tile -macro -cells $tile_master -voltage_domains CORE -halo 1.08
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# every tile reached on both nets by vias from its M6 pins up to M7
set m6 [[ord::get_db_tech] findLayer M6]
set tile_vias [dict create]
foreach tile [strip_tiles] {
  set box [$tile getBBox]
  foreach net {VDD VSS} {
    set vias 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} continue
        set via [$shape getBlockVia]
        if {$via eq "NULL" || [$via getBottomLayer] ne $m6} continue
        if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax]
            && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
          incr vias
        }
      }
    }
    if {$vias == 0} {
      error "[$tile getName] has no via on its $net pins"
    }
    dict lappend tile_vias $net $vias
  }
}
puts "M6 to M7 vias on each tile: VDD [lsort -integer -unique [dict get $tile_vias VDD]], VSS [lsort -integer -unique [dict get $tile_vias VSS]]"

# source points on the M9 straps under each pad, for the IR analysis
set m9 [[ord::get_db_tech] findLayer M9]
array set strap_x {VDD {} VSS {}}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $m9} continue
      lappend strap_x($net) [strip_um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
    }
  }
  set strap_x($net) [lsort -real -unique $strap_x($net)]
}

set out_dir $strip_build/pdn
file mkdir $out_dir
set bump_lines [list "# bumps on a $bump_pitch um grid, $pad_size um pads, VDD where column plus row is even"]
array set points {VDD {} VSS {}}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {$bump_x0 + $column * $bump_pitch}]
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    lappend bump_lines [format "# %s %.3f %.3f" $net $x $y]
    set covered 0
    foreach strap $strap_x($net) {
      if {abs($strap - $x) <= $pad_size / 2} {
        lappend points($net) [format {["M9", %.3f, %.3f]} $strap $y]
        incr covered
      }
    }
    if {$covered == 0} {
      error [format "bump %s at %.3f %.3f covers no M9 strap of its net" $net $x $y]
    }
  }
}
lappend bump_lines "\[power\]"
foreach net {VDD VSS} {
  lappend bump_lines "sources.$net = \[\n  [join $points($net) ",\n  "],\n\]"
}
set bump_file [open $out_dir/bumps.toml w]
puts $bump_file [join $bump_lines \n]
close $bump_file
puts "bumps: $columns x $rows, [llength $points(VDD)] VDD and [llength $points(VSS)] VSS source points in $out_dir/bumps.toml"

write_db $out_dir/2_pdn.odb
write_def $out_dir/2_pdn.def
strip_stage_end
