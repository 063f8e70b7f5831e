package require json
set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root flow/common/platform.tcl]

proc fail {text} {
  puts "POWER GROUPS FAIL: $text"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc need {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing or empty: $path"
  }
  return $path
}

# the sign-off run and its figures
set run [setting POWER_RUN]
set handle [open [need $run/report.json]]
set report [json::json2dict [read $handle]]
close $handle
set top [dict get $report top]
set figures [dict get $report figures]
foreach figure {power_mw macro_power_mw} {
  if {![dict exists $figures $figure]} {
    fail "$run/report.json holds no $figure"
  }
}
set signoff_mw [dict get $figures power_mw]
set macro_mw [dict get $figures macro_power_mw]

# design at the typical corner, with the run's own netlist and parasitics
foreach lib [corner_libraries typical] {
  read_liberty $lib
}
# Activity does not pass a macro's clock-to-output arcs, so every net that a tile drives
# would be left without its annotation. The tile's model is read without its timing
# groups, which keeps its pin capacitances and leaves its outputs as starting points.
set macro_lib [setting POWER_MACRO_LIB none]
if {$macro_lib ne "none"} {
  set source [open [need $macro_lib]]
  set copy [file tempfile macro_copy macro.lib]
  set depth 0
  set dropped 0
  while {[gets $source line] >= 0} {
    if {$depth == 0 && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      set depth 1
      incr dropped
      continue
    }
    if {$depth > 0} {
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      continue
    }
    puts $copy $line
  }
  close $source
  close $copy
  if {$dropped == 0} {
    fail "no timing group in $macro_lib"
  }
  read_liberty $macro_copy
  file delete $macro_copy
}
read_verilog [need $run/layout/final.v]
if {![link_design $top]} {
  fail "$top does not link"
}
read_spef [need $run/parasitics/TT.spef]

set ::sdc_mode func
set ::clock_tree_built 1
read_sdc [need [setting POWER_SDC $root/constraints/$top.sdc]]
set_propagated_clock [all_clocks]

# activity of the run's simulation
# Its names drop the escapes and join instance and pin with a dot.
namespace eval ::so {}
source [need $run/activity/activity.tcl]
if {![array exists ::so::activity]} {
  fail "no activity in $run/activity/activity.tcl"
}
proc activity_of {object} {
  set name [string map {\\ {} / .} [get_full_name $object]]
  if {[info exists ::so::activity($name)]} {
    return $::so::activity($name)
  }
  return ""
}

set annotated 0
foreach pin [get_pins -hierarchical *] {
  set activity [activity_of $pin]
  if {$activity ne ""} {
    lassign $activity density duty
    sta::set_power_pin_activity $pin $density $duty
    incr annotated
  }
}
foreach port [all_inputs] {
  set activity [activity_of $port]
  if {$activity ne ""} {
    lassign $activity density duty
    sta::set_power_input_port_activity $port $density $duty
    incr annotated
  }
}
if {$annotated == 0} {
  fail "no pin of $top matches the activity"
}

# port buffers
# Each is the only cell on its port's net. Hold repair can put its own buffer between
# the port and the port buffer, so the names of the port buffering stages count too.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
proc port_loads {port} {
  set port_pin [sta::get_port_pin $port]
  set pins {}
  set iterator [$port_pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {$pin ne $port_pin} {
      lappend pins $pin
    }
  }
  $iterator finish
  return $pins
}

set port_buffers {}
foreach port [get_ports *] {
  if {[get_full_name $port] in $clock_ports} continue
  set pins [port_loads $port]
  if {[llength $pins] != 1} continue
  set cell [[lindex $pins 0] instance]
  set lib_cell [$cell liberty_cell]
  if {$lib_cell ne "NULL" && [$lib_cell is_buffer]} {
    dict set port_buffers [get_full_name $cell] 1
  }
}
foreach cell [get_cells -quiet -regexp {(input|output)[0-9]+|.*_port_buffer[0-9]*}] {
  dict set port_buffers [get_full_name $cell] 1
}

set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

proc drives_clock {cell} {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

proc power_group {cell} {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $master]} {
    return macro
  }
  if {[string match hold* $name]} {
    return hold
  }
  if {[dict exists $::port_buffers $name]} {
    return port
  }
  if {[string match clkbuf* $name] || [string match ICG* $master] || [drives_clock $cell]} {
    return clock
  }
  if {[dict exists $::registers $name]} {
    return register
  }
  return other
}

# power by group
set groups {hold port clock register other macro}
set labels {hold "hold buffers" port "port buffers" clock "clock tree" register registers \
  other "other logic" macro "tiles, own runs"}
foreach group $groups {
  dict set watts $group 0.0
  dict set cells $group 0
}
set scene [sta::cmd_scene]
foreach cell [get_cells *] {
  set group [power_group $cell]
  dict incr cells $group
  if {$group eq "macro"} continue
  dict set watts $group [expr {[dict get $watts $group] + [lindex [sta::instance_power $cell $scene] 3]}]
}

# The tiles' power is their own sign-off runs', which the run's report states.
dict set watts macro [expr {$macro_mw * 1e-3}]

set total 0.0
foreach group $groups {
  set total [expr {$total + [dict get $watts $group]}]
}
set total_mw [expr {$total * 1e3}]
if {$total_mw <= 0} {
  fail "no power found for $top"
}

puts "power of $top by group, TT, workload of $run ($annotated pins and ports annotated)"
puts [format "%-16s %8s %9s %7s" group cells mW share]
foreach group $groups {
  if {$group eq "macro" && [dict get $cells macro] == 0} continue
  set mw [expr {[dict get $watts $group] * 1e3}]
  puts [format "%-16s %8d %9.3f %6.1f%%" [dict get $labels $group] [dict get $cells $group] $mw \
    [expr {100.0 * $mw / $total_mw}]]
}
puts [format "%-16s %8s %9.3f" total "" $total_mw]
puts [format "%-16s %8s %9.3f" sign-off "" $signoff_mw]

set error_pct [expr {100.0 * abs($total_mw - $signoff_mw) / $signoff_mw}]
if {$error_pct > 1.0} {
  fail [format "total %.3f mW is %.2f%% off the sign-off figure %.3f mW" $total_mw $error_pct $signoff_mw]
}
puts [format "POWER GROUPS PASS: total within %.2f%% of sign-off" $error_pct]
