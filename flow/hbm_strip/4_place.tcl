source [file join [file dirname [info script]] ../common/strip_setup.tcl]
strip_stage_begin place

strip_read_libs
read_db $strip_build/scan/3_scan.odb
set block [ord::get_db_block]

# The layout mode leaves scan_en free, so shift paths are repaired too.
set ::sdc_mode layout
read_sdc $::env(STRIP_SDC)
set_platform_rc
set_platform_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

set out_dir $strip_build/place
file mkdir $out_dir

# global placement, then chains 4 and 5 by location
global_placement -timing_driven -density 0.6
strip_scan_stitch {4 core 5 cfg} $out_dir/scan_chains.txt

# Port buffers go in after global placement, because the placer's own repair
# would put inverter pairs in their place.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return ""
  }
  set inst [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

# buffer_ports leaves inputs that drive only the tiles, and inputs under
# case analysis, so these get their buffer one at a time
set clock_ports {clk_core clk_phy}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
  if {[port_buffer $bterm] ne "" || [$bterm getIoType] ne "INPUT"} continue
  set name [$bterm getName]
  set base [regsub -all {\W} $name _]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[$bterm getNet] getName] \
    -buffer_name ${base}_port_buffer -net_name ${base}_port_net
}

# every port but the clocks passes one buffer
proc port_buffers {} {
  set pairs {}
  set unbuffered {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $::clock_ports} continue
    set buffer [port_buffer $bterm]
    if {$buffer eq ""} {
      lappend unbuffered [$bterm getName]
    } else {
      lappend pairs $bterm $buffer
    }
  }
  if {[llength $unbuffered] > 0} {
    error "ports without a buffer: [lrange $unbuffered 0 9]"
  }
  return $pairs
}
set port_buffers [port_buffers]
puts "port buffers: [expr {[llength $port_buffers] / 2}]"

# Repair may size the port buffers, but the nets between them and their
# ports stay as they are, so every port keeps exactly one buffer.
foreach {bterm buffer} $port_buffers {
  [$bterm getNet] setDoNotTouch 1
}

# Each port buffer is moved next to its pin, on the row nearest the edge,
# and then legalized with the rest.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach {bterm buffer} $port_buffers {
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {[$pin yMin] == 0} {
    set y [$core yMin]
  } elseif {[$pin xMin] == 0} {
    set x [$core xMin]
  } else {
    set y [expr {[$core yMax] - $row_height}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
detailed_placement

# repair at the slow corner, with ideal clocks
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

# how far the port buffers ended up from their edges
set port_buffers [port_buffers]
set die [$block getDieArea]
array set farthest {south 0 north 0 west 0}
foreach {bterm buffer} $port_buffers {
  set pin [$bterm getBBox]
  set box [$buffer getBBox]
  if {[$pin yMin] == [$die yMin]} {
    set farthest(south) [expr {max($farthest(south), [$box yMax] - [$die yMin])}]
  } elseif {[$pin xMin] == [$die xMin]} {
    set farthest(west) [expr {max($farthest(west), [$box xMax] - [$die xMin])}]
  } else {
    set farthest(north) [expr {max($farthest(north), [$die yMax] - [$box yMin])}]
  }
}
puts [format "port buffers lie within %.2f um of the south edge, %.2f um of the north edge, %.2f um of the west edge" \
  [strip_um $farthest(south)] [strip_um $farthest(north)] [strip_um $farthest(west)]]

# chains still whole after repair
foreach index {4 5} {
  puts "scan: chain $index passes [strip_scan_walk $index] flops after repair"
}

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -sort_by_slack > $out_dir/setup_paths.rpt

# The layout mode times scan_en against the functional clock, which neither
# sign-off mode does, so the other paths are reported apart.
set starts [all_registers -clock_pins]
foreach port [all_inputs] {
  if {[get_full_name $port] ne "scan_en"} {
    lappend starts $port
  }
}
puts "worst slack by group, paths not from scan_en:"
report_checks -path_delay max -from $starts -format slack_only
report_design_area

# utilization of the bands, cells over rows
proc band_area {x0 y0 x1 y1} {
  set cells 0
  set rows 0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set width [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    if {$width > 0 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      set rows [expr {$rows + double($width) * ([$box yMax] - [$box yMin])}]
    }
  }
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    lassign [$inst getLocation] x y
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return [expr {$rows > 0 ? 100.0 * $cells / $rows : 0}]
}

set tile_low [$core yMax]
set tile_high 0
set tile_west [$core xMax]
foreach tile [strip_tiles] {
  set box [$tile getBBox]
  set tile_low [expr {min($tile_low, [$box yMin])}]
  set tile_high [expr {max($tile_high, [$box yMax])}]
  set tile_west [expr {min($tile_west, [$box xMin])}]
}
set south [band_area [$core xMin] [$core yMin] [$core xMax] $tile_low]
set north [band_area [$core xMin] $tile_high [$core xMax] [$core yMax]]
set west [band_area [$core xMin] $tile_low $tile_west $tile_high]
puts [format "utilization: south band %.1f%%, north row %.1f%%, west end %.1f%%" $south $north $west]

# cells by kind and Vt
set counts [dict create total 0 tap 0 SLVT 0 LVT 0 RVT 0]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} continue
  if {[string match TAPCELL* $name]} {
    dict incr counts tap
    continue
  }
  dict incr counts total
  regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt
  dict incr counts ${vt}VT
}
puts [format "cells: %d without taps (%d taps), SLVT %.1f%%, LVT %.1f%%" \
  [dict get $counts total] [dict get $counts tap] \
  [expr {100.0 * [dict get $counts SLVT] / [dict get $counts total]}] \
  [expr {100.0 * [dict get $counts LVT] / [dict get $counts total]}]]

write_db $out_dir/hbm_strip.odb
write_def $out_dir/hbm_strip.def
write_verilog $out_dir/hbm_strip.v
strip_stage_end
