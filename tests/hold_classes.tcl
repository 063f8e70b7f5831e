set root [file dirname [file dirname [file normalize [info script]]]]

proc fail {text} {
  puts "HOLD CLASSES FAIL: $text"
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

set out_dir [setting HOLD_OUT]
set modes {func shift}
set classes {scan port sync functional}
set class_names {scan "scan links" port "PHY and TSV inputs" sync "synchronizer stages" \
  functional "other functional"}

# Each mode is timed in a session of its own, because the port budgets of one mode's
# constraints cannot be replaced by another's. This session then merges the two.
if {![info exists ::env(HOLD_MODE)]} {
  file mkdir $out_dir
  foreach mode $modes {
    set ::env(HOLD_MODE) $mode
    set log $out_dir/$mode.log
    if {[catch {exec [info nameofexecutable] -no_init -exit -threads 4 [info script] >& $log}]} {
      puts [exec tail -n 5 $log]
      fail "the $mode session failed, see $log"
    }
  }
  unset ::env(HOLD_MODE)
} else {
  set mode $::env(HOLD_MODE)
  set sdc [dict get {func hbm_tile.sdc shift hbm_tile_shift.sdc} $mode]
  set sdc [need [file join [setting HOLD_CONSTRAINTS $root/constraints] $sdc]]
  set netlist [need [setting HOLD_NETLIST]]
  set spef [need [setting HOLD_SPEF]]
  setting FLOW_HOME
  source [file join $root flow/common/platform.tcl]

  # The kit's clock gates have a falling arc alone under the condition that scan_en makes
  # true, so in shift mode no register behind a gate would launch. The condition is taken
  # off in copies of the sequential libraries, which leaves the gates' delays as they are.
  file mkdir $out_dir/liberty
  foreach lib [corner_libraries fast] {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set handle [open $lib]
      set text [read $handle]
      close $handle
      set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
      if {$count == 0} {
        fail "no clock gate condition found in $lib"
      }
      set lib $out_dir/liberty/[file tail $lib]
      set handle [open $lib w]
      puts -nonewline $handle $text
      close $handle
    }
    read_liberty $lib
  }
  read_verilog $netlist
  if {![link_design hbm_tile]} {
    fail "hbm_tile does not link"
  }
  read_spef $spef
  set ::sdc_mode $mode
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  if {[llength [all_registers -cells]] == 0} {
    fail "no registers in $netlist"
  }

  proc passes {cell} {
    set lib_cell [$cell liberty_cell]
    return [expr {$lib_cell ne "NULL" && ([$lib_cell is_buffer] || [$lib_cell is_inverter])}]
  }

  proc loads {driver} {
    set found {}
    set iterator [$driver connected_pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {$pin ne $driver && ([$pin is_top_level_port] || [$pin is_load])} {
        lappend found $pin
      }
    }
    $iterator finish
    return $found
  }

  # endpoints of each hold buffer, through buffers and inverters
  set rows [open $out_dir/$mode.rows w]
  set endpoints {}
  set buffers [get_cells -quiet hold*]
  foreach buffer $buffers {
    set queue [get_pins -of_objects $buffer -filter "direction == output"]
    set reached {}
    while {[llength $queue]} {
      set queue [lassign $queue driver]
      foreach pin [loads $driver] {
        if {![$pin is_top_level_port] && [passes [$pin instance]]} {
          lappend queue {*}[get_pins -of_objects [$pin instance] -filter "direction == output"]
        } else {
          lappend reached [get_full_name $pin]
          dict set endpoints [get_full_name $pin] $pin
        }
      }
    }
    puts $rows [list buffer [get_full_name $buffer] {*}[lsort -unique $reached]]
  }

  # the fastest path to each of those endpoints
  set report $out_dir/$mode.paths
  if {[dict size $endpoints]} {
    report_checks -path_delay min -to [dict values $endpoints] -group_path_count 1000000 \
      -endpoint_path_count 1 -digits 3 -format full > $report
  } else {
    close [open $report w]
  }

  set handle [open $report]
  set start ""
  set arrived 0
  set last ""
  set delay 0.0
  set on_path 0
  set timed {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
      set last ""
      set delay 0.0
      set on_path 0
      set arrived 0
    } elseif {[regexp {^\s+(-?[0-9.]+)\s+-?[0-9.]+ [v^] (\S+) \(} $line -> increment pin]} {
      if {!$arrived} {
        set last $pin
        if {[regexp {^hold[^/]*/Y$} $pin]} {
          set delay [expr {$delay + $increment}]
          incr on_path
        }
      }
    } elseif {[string match "*data arrival time*" $line]} {
      set arrived 1
    } elseif {[regexp {^\s+(-?[0-9.]+)\s+slack} $line -> slack]} {
      if {$last eq ""} {
        fail "no endpoint pin read before a slack line of $report"
      }
      puts $rows [list endpoint $last $slack $delay $on_path $start]
      dict set timed $last 1
    }
  }
  close $handle

  # endpoints with no hold check, such as the first stage of a crossing
  foreach name [dict keys $endpoints] {
    if {![dict exists $timed $name]} {
      puts $rows [list endpoint $name - 0.0 0 -]
    }
  }
  close $rows
  puts "mode $mode: [llength $buffers] hold buffers, [dict size $endpoints] endpoints, [dict size $timed] timed"
  exit 0
}

# merge, keeping for each endpoint the mode with the smaller slack
set buffer_ends {}
set worst {}
foreach mode $modes {
  set handle [open [need $out_dir/$mode.rows]]
  while {[gets $handle line] >= 0} {
    set fields [lassign $line kind name]
    if {$kind eq "buffer"} {
      dict set buffer_ends $name $fields
    } elseif {$kind eq "endpoint"} {
      lassign $fields slack delay on_path start
      if {![dict exists $worst $name] || ([lindex [dict get $worst $name] 0] eq "-" && $slack ne "-") ||
          ($slack ne "-" && $slack < [lindex [dict get $worst $name] 0])} {
        dict set worst $name [list $slack $delay $on_path $start $mode]
      }
    } else {
      fail "unread line in $out_dir/$mode.rows: $line"
    }
  }
  close $handle
}
if {[dict size $buffer_ends] == 0} {
  puts "no hold buffers (instances hold*) in the netlist"
}

proc endpoint_class {name start} {
  if {[string match */SI $name]} {
    return scan
  }
  if {[string match phy_* $start] || [string match tsv_* $start]} {
    return port
  }
  if {[string match {*.stage\[*} [regsub {/[^/]*$} $name ""]]} {
    return sync
  }
  return functional
}

# classes of endpoints and buffers
foreach class $classes {
  foreach figure {buffers ends held meeting freed untimed} {
    dict set table $class $figure 0
  }
  dict set worst_without $class ""
}
set listing {}
dict for {name row} $worst {
  lassign $row slack delay on_path start mode
  set class [endpoint_class $name $start]
  dict set endpoint_classes $name $class
  if {$slack eq "-"} {
    dict set table $class untimed [expr {[dict get $table $class untimed] + 1}]
    continue
  }
  if {$on_path == 0} continue
  dict set table $class ends [expr {[dict get $table $class ends] + 1}]
  dict set table $class held [expr {[dict get $table $class held] + $on_path}]
  set without [expr {$slack - $delay}]
  if {[dict get $worst_without $class] eq "" || $without < [dict get $worst_without $class]} {
    dict set worst_without $class $without
  }
  if {$without >= 0} {
    dict set table $class meeting [expr {[dict get $table $class meeting] + 1}]
    dict set table $class freed [expr {[dict get $table $class freed] + $on_path}]
  }
  lappend listing [list $name $class $mode $slack $delay $without $on_path]
}

# A buffer takes the class of the endpoint it reaches with the least slack.
dict for {buffer ends} $buffer_ends {
  set chosen ""
  set least ""
  foreach name $ends {
    if {![dict exists $worst $name]} {
      fail "no timing row for $name, reached from $buffer"
    }
    set slack [lindex [dict get $worst $name] 0]
    if {$chosen eq "" || ($slack ne "-" && ($least eq "-" || $slack < $least))} {
      set chosen $name
      set least $slack
    }
  }
  if {$chosen eq ""} {
    fail "$buffer reaches no register data pin or output port"
  }
  set class [dict get $endpoint_classes $chosen]
  dict set table $class buffers [expr {[dict get $table $class buffers] + 1}]
}

set handle [open $out_dir/endpoints.tsv w]
puts $handle "endpoint\tclass\tmode\tslack_ps\thold_buffer_delay_ps\tslack_without_ps\thold_buffers"
foreach row [lsort -real -index 5 $listing] {
  lassign $row name class mode slack delay without on_path
  puts $handle [join [list $name $class $mode $slack [format %.3f $delay] [format %.3f $without] $on_path] \t]
}
close $handle

puts "# Hold at the fast corner, modes [join $modes { and }], worst mode per endpoint."
puts "# The slack without buffers is the slack of the endpoint's fastest path less the cell"
puts "# delays of the hold buffers on that path. The wires to and from them are kept, and"
puts "# the slews and loads they give their neighbours are not recomputed. It includes the"
puts "# 8 ps hold uncertainty of the constraints, so an endpoint meets hold at 0 ps or more."
set columns {buffers ends held meeting freed untimed}
puts [format "%-22s %8s %10s %9s %9s %8s %9s %12s" class buffers endpoints "on paths" "meet w/o" freed untimed "worst w/o ps"]
set totals {0 0 0 0 0 0}
foreach class $classes {
  set values [lmap figure $columns { dict get $table $class $figure }]
  set worst_text [dict get $worst_without $class]
  if {$worst_text ne ""} {
    set worst_text [format %.1f $worst_text]
  }
  puts [format "%-22s %8d %10d %9d %9d %8d %9d %12s" [dict get $class_names $class] {*}$values $worst_text]
  set totals [lmap total $totals value $values { expr {$total + $value} }]
}
puts [format "%-22s %8d %10d %9d %9d %8d %9d" total {*}$totals]
puts "columns: hold buffers by class, endpoints with hold buffers on their fastest path, the buffers"
puts "on those paths, endpoints that meet hold without them, the buffers on those, endpoints with"
puts "no hold check, and the least slack without buffers"
puts "endpoints, worst first without buffers: $out_dir/endpoints.tsv"
