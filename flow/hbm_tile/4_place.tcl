source [file join [file dirname [info script]] settings.tcl]

read_platform_lefs
read_platform_libraries {slow fast}
read_db $build_dir/scan/3_scan.odb
# scan_en stays free, so that shift paths are repaired with the rest
set ::sdc_mode layout
read_sdc $sdc_file
set_platform_rc
set_platform_dont_use
set_tile_optimization
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build_dir/place
set block [ord::get_db_block]

# Left alone, the placer draws the PHY and TSV registers up to 90 um away
# from their pins. For global placement they are held in bands along their
# edges, sized for them alone because the placer keeps every other cell out
# of a band, and the bands are removed once they are placed. Bands for the
# FIFOs and steering as well cost a third more wire and overflowed global
# routing over a tenth of the tile, so the placer keeps those free.
proc port_registers {edge} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set registers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_y [[[lindex [$bterm getBPins] 0] getBBox] yMin]
    set pin_edge [expr {$pin_y <= [$die yMin] ? "south" : ($pin_y >= [$die yMax] - 1000 ? "north" : "")}]
    if {$pin_edge ne $edge} {
      continue
    }

    # through buffers and inverters to the first register
    set upstream [expr {[$bterm getIoType] eq "OUTPUT"}]
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending] > 0} {
      set pending [lassign $pending net]
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] != $upstream} {
          continue
        }
        set cell [$iterm getInst]
        if {[scan_is_flop $cell]} {
          lappend registers $cell
          continue
        }
        set inputs {}
        set outputs {}
        foreach pin [$cell getITerms] {
          if {[$pin isInputSignal]} {lappend inputs $pin}
          if {[$pin isOutputSignal]} {lappend outputs $pin}
        }
        if {[llength $inputs] == 1 && [llength $outputs] == 1} {
          set next [[lindex [expr {$upstream ? $inputs : $outputs}] 0] getNet]
          if {$next ne "NULL"} {
            lappend pending $next
          }
        }
      }
    }
  }
  return [lsort -unique $registers]
}

set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set groups {}
foreach edge {south north} {
  set registers [port_registers $edge]
  set area 0
  foreach inst $registers {
    set master [$inst getMaster]
    incr area [expr {[$master getWidth] * [$master getHeight]}]
  }
  set height [expr {int(ceil(double($area) / $band_fill / [$core dx] / $row_height)) * $row_height}]
  if {$edge eq "south"} {
    set low [$core yMin]
  } else {
    set low [expr {[$core yMax] - $height}]
  }
  set region [odb::dbRegion_create $block ${edge}_band]
  odb::dbBox_create $region [$core xMin] $low [$core xMax] [expr {$low + $height}]
  set group [odb::dbGroup_create $region ${edge}_band]
  foreach inst $registers {
    $group addInst $inst
  }
  lappend groups $group
  puts [format "place: %d port registers in a band %.1f um high along the %s edge" \
    [llength $registers] [$block dbuToMicrons $height] $edge]
}

# global placement, then chains by location
global_placement -timing_driven -density $place_density
foreach group $groups {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
scan_stitch $scan_chains $build_dir/place/scan_chains.txt

# placement repair
estimate_parasitics -placement
repair_design
repair_timing -setup

detailed_placement
improve_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
set report $build_dir/place/4_place.rpt
report_design_area > $report
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay min -corner slow -group_path_count 1 -format end >> $report
report_checks -path_delay min -corner fast -group_path_count 1 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set threshold_counts [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> threshold]} {
    dict incr threshold_counts $threshold
  }
}
set out [open $report a]
puts $out "cells by threshold voltage: $threshold_counts"
close $out

report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -format full_clock_expanded >> $report
report_checks -path_delay min -corner fast -group_path_count 5 >> $report
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $build_dir/place/$design.odb
write_def $build_dir/place/$design.def
write_verilog $build_dir/place/$design.v
