source [file join [file dirname [file dirname [file normalize [info script]]]] flow/common/strip_setup.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc figure {text} {
  puts "clock-structure: $text"
}

set corner [setting CLOCK_CORNER slow]
if {![dict exists {slow SS fast FF typical TT} $corner]} {
  error "clock-structure: unknown corner $corner"
}
set database [setting CLOCK_DB $strip_build/final/hbm_strip.odb]
if {[setting CLOCK_PARASITICS ""] eq ""} {
  error "clock-structure: CLOCK_PARASITICS names no folder"
}
set spef [file join $::env(CLOCK_PARASITICS) [dict get {slow SS fast FF typical TT} $corner].spef]
set path_count [setting CLOCK_HOLD_PATHS 3]
foreach file [list $database $spef $::env(TILE_LEF) $::env(STRIP_SDC)] {
  if {![file isfile $file]} {
    error "clock-structure: missing input $file"
  }
}

strip_read_lefs
strip_read_corners $corner
read_db $database
set ::sdc_mode func
set ::clock_tree_built 1
read_sdc $::env(STRIP_SDC)
set_propagated_clock [all_clocks]
read_spef $spef
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[llength $name] == 1 && [llength [get_pins -quiet $name]] && [sta::is_clock [get_pins $name]]} {
    error "clock-structure: clock driver $name has no parasitics in $spef"
  }
}
set block [ord::get_db_block]
set tiles [lsort [lmap inst [strip_tiles] {$inst getName}]]
if {[llength $tiles] != 8} {
  error "clock-structure: [llength $tiles] tiles in $database, 8 expected"
}

source [file join [file dirname [info script]] tile_view_paths.tcl]

# insertion inside a tile behind its clock pin, late or early
proc tile_inside {pin kind} {
  set tile_pin [get_property $pin lib_pin_name]
  if {![dict exists $::tree_paths $tile_pin]} {
    dict set ::tree_paths $tile_pin [liberty_tree_paths $::liberty $tile_pin]
  }
  set slew [get_property $pin [dict get {max slew_max_rise min slew_min_rise} $kind]]
  return [table_lookup [dict get $::tree_paths $tile_pin $kind] $slew]
}

proc is_tile_pin {pin} {
  return [expr {[get_property [$pin instance] ref_name] eq $::tile_master}]
}

# register clock pins of the top, clock gates and tiles aside
proc register_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set gate 0
    foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {!$gate && ![is_tile_pin $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc late {pin} {
  return [get_property $pin arrival_max_rise]
}

proc early {pin} {
  return [get_property $pin arrival_min_rise]
}

set liberty $::env(TILE_LIB_[string toupper $corner])
set tree_paths [dict create]

if {$corner ne "typical"} {
  # insertion and skew
  # clk_cfg registers talk to the tiles' clk_core registers, so they count with clk_core.
  foreach {tile_pin clocks} {clk_core {clk_core clk_cfg} clk_phy {clk_phy}} {
    set tile_late {}
    foreach tile $tiles {
      set pin [get_pins $tile/$tile_pin]
      set inside_late [tile_inside $pin max]
      set inside_early [tile_inside $pin min]
      lappend tile_late [expr {[late $pin] + $inside_late}]
      figure [format "%s %s %s pin late %.1f early %.1f ps, inside late %.1f early %.1f ps, registers late %.1f early %.1f ps" \
        $corner $tile_pin $tile [late $pin] [early $pin] $inside_late $inside_early \
        [expr {[late $pin] + $inside_late}] [expr {[early $pin] + $inside_early}]]
    }

    # A clk_cfg register is also reached by clk_core through its gate, so each pin counts
    # once, with clk_cfg.
    set top_pins [dict create]
    foreach clock [lreverse $clocks] {
      set pins {}
      foreach pin [register_pins $clock] {
        if {![dict exists $top_pins [get_full_name $pin]]} {
          lappend pins $pin
        }
      }
      if {![llength $pins]} {
        error "clock-structure: $clock reaches no register of the top"
      }
      set clock_late [lmap pin $pins {late $pin}]
      set clock_early [lmap pin $pins {early $pin}]
      figure [format "%s %s top registers %d late %.1f to %.1f ps mean %.1f ps, early from %.1f ps" \
        $corner $clock [llength $pins] [tcl::mathfunc::min {*}$clock_late] [tcl::mathfunc::max {*}$clock_late] \
        [expr {[tcl::mathop::+ {*}$clock_late] / [llength $clock_late]}] [tcl::mathfunc::min {*}$clock_early]]
      foreach pin $pins {
        dict set top_pins [get_full_name $pin] [late $pin]
      }
    }

    set all_late [concat $tile_late [dict values $top_pins]]
    figure [format "%s %s insertion to tile registers %.1f ps, skew across the hierarchy %.1f ps" \
      $corner [join $clocks +] [tcl::mathfunc::max {*}$tile_late] \
      [expr {[tcl::mathfunc::max {*}$all_late] - [tcl::mathfunc::min {*}$all_late]}]]
  }

  # shared clock path of the cfg_ hold paths
  # Each path list runs from the end back to the clock port. The parting point is the last
  # pin that the launch and capture clock paths have in common.
  set ends {}
  foreach direction {input output} {
    set found {}
    foreach end [find_timing_paths -path_delay min -through [get_pins u_tile*/cfg_* -filter "direction == $direction"] \
      -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
      lappend found [list [get_property $end slack] $end]
    }
    if {![llength $found]} {
      error "clock-structure: no hold path through a tile's cfg_ ${direction}s"
    }
    lappend ends {*}[lrange [lsort -real -index 0 $found] 0 [expr {$path_count - 1}]]
  }
  foreach item $ends {
    set end [lindex $item 1]
    set launch {}
    foreach pin [lreverse [[$end path] pins]] {
      if {![sta::is_clock $pin]} break
      lappend launch $pin
    }
    set capture [lreverse [[$end target_clk_path] pins]]
    set common -1
    foreach launch_pin $launch capture_pin $capture {
      if {$launch_pin ne $capture_pin} break
      incr common
    }
    if {$common < 0} {
      error "clock-structure: launch and capture clock paths share no pin for [get_full_name [get_property $end endpoint]]"
    }
    set part [lindex $capture $common]
    set launch_pin [lindex $launch end]
    set capture_pin [lindex $capture end]
    set launch_branch [expr {[early $launch_pin] - [early $part]}]
    set capture_branch [expr {[late $capture_pin] - [late $part]}]
    set inside 0.0
    if {[is_tile_pin $launch_pin]} {
      set inside [tile_inside $launch_pin min]
    }
    if {[is_tile_pin $capture_pin]} {
      set inside [tile_inside $capture_pin max]
    }
    set credit [expr {abs([$end crpr]) * 1e12}]
    if {abs($credit - ([late $part] - [early $part])) > 0.5} {
      error "clock-structure: pessimism credit $credit ps is not the spread at [get_full_name $part]"
    }
    figure [format "%s hold %s -> %s slack %.1f ps, parting at %s late %.1f early %.1f ps, credit %.1f ps, unshared launch %.1f capture %.1f ps, tile inside %.1f ps" \
      $corner [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
      [get_property $end slack] [get_full_name $part] [late $part] [early $part] $credit \
      $launch_branch $capture_branch $inside]
  }
  exit 0
}

# cells and wires of the tree
# A clock net belongs to its port, else to the clocks at its driver, with clk_cfg
# ahead of clk_core because its gates pass both.
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
figure "hold buffers $hold_buffers"

set clocks {clk_core clk_cfg clk_phy}
set totals [dict create]
foreach clock $clocks {
  foreach key {nets wire buffers gates trunk_nets trunk_wire} {
    dict set totals $clock $key 0
  }
}

# The trunks are the nets named trunk_ where there are any, else the upper levels, which the
# tree builder draws with a non-default rule of double width and spacing.
set named_trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [string match trunk_* [$net getName]]} {
    incr named_trunks
  }
}
set units [$block getDbUnitsPerMicron]
set rules {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    set clock [$net getName]
  } else {
    set names [lmap clock [get_property [get_pins [$driver getName]] clocks] {get_name $clock}]
    set clock [lindex [lsort -decreasing $names] 0]
  }
  if {$clock ni $clocks} {
    error "clock-structure: clock net [$net getName] belongs to no clock"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "clock-structure: clock net [$net getName] has no routed wire"
  }
  set length [expr {[$wire getLength] / double($units)}]
  dict set totals $clock nets [expr {[dict get $totals $clock nets] + 1}]
  dict set totals $clock wire [expr {[dict get $totals $clock wire] + $length}]
  if {$driver ne ""} {
    set kind [expr {[string match ICG* [[[$driver getInst] getMaster] getName]] ? "gates" : "buffers"}]
    dict set totals $clock $kind [expr {[dict get $totals $clock $kind] + 1}]
  }
  set rule [$net getNonDefaultRule]
  if {$named_trunks ? [string match trunk_* [$net getName]] : $rule ne "NULL"} {
    dict set totals $clock trunk_nets [expr {[dict get $totals $clock trunk_nets] + 1}]
    dict set totals $clock trunk_wire [expr {[dict get $totals $clock trunk_wire] + $length}]
    if {!$named_trunks && [$rule getName] ni $rules} {
      lappend rules [$rule getName]
    }
  }
}
set trunk_kind [expr {$named_trunks ? "named trunk_" : "rule [join $rules ,]"}]
foreach clock $clocks {
  dict with totals $clock {
    figure [format "%s tree cells %d buffers %d gates, nets %d wire %.1f um, trunk (%s) nets %d wire %.1f um" \
      $clock $buffers $gates $nets $wire $trunk_kind $trunk_nets $trunk_wire]
  }
}

# clock power
# Clocks toggle at their defined rate and every other input at the tool's default activity,
# set here explicitly; no simulation activity is read.
set activity 0.1
set_power_activity -input -activity $activity
with_output_to_variable text {report_power -corner typical -digits 4}
set clock_row {}
set total_row {}
foreach line [split $text \n] {
  if {[regexp {^\s*Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} {
    set clock_row [list $internal $switching $leakage $total]
  }
  if {[regexp {^\s*Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} {
    set total_row [list $internal $switching $leakage $total]
  }
}
if {![llength $clock_row] || ![llength $total_row] || ![string is double [lindex $clock_row 3]]} {
  puts $text
  error "clock-structure: no clock group in the power report"
}
lassign $clock_row internal switching leakage total
figure [format "typical power clock group %.3f mW (internal %.3f, switching %.3f, leakage %.4f), design %.3f mW, input activity %s" \
  [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] \
  [expr {[lindex $total_row 3] * 1e3}] $activity]
