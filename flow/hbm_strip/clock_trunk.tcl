set cfg_gates [get_cells -hierarchical *u_cfg_gate?u_icg]
unset_dont_touch $cfg_gates
set trunk_cell BUFx16f_ASAP7_75t_SL
set tap_cell BUFx12f_ASAP7_75t_SL
set trunk_repeat_um 170.0

proc trunk_buffer {name master x y} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell $name]
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc trunk_net {name driver} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  return $net
}

proc trunk_load {net inst} {
  set input [$inst findITerm A]
  $input disconnect
  $input connect $net
}

proc build_trunk {clock y tap_y} {
  set block [ord::get_db_block]
  set port [$block findBTerm $clock]
  set source [$port getNet]

  # taps at the tiles' clock pins
  set tap_x {}
  foreach tile [strip_tiles] {
    regexp {(\d+)$} [$tile getName] -> channel
    set pin [[$tile findITerm $clock] getBBox]
    dict set tap_x $channel [expr {[strip_um [$pin xMin]] - 2.0}]
  }
  set xs [lmap channel [lsort -integer [dict keys $tap_x]] { dict get $tap_x $channel }]

  # sinks by the nearest tap
  set sinks {}
  foreach iterm [$source getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      regexp {(\d+)$} [$inst getName] -> zone
    } elseif {[regexp {g_slice\\?\[(\d+)\\?\]\.u_slice\.u_cfg_gate} [$inst getName] -> zone]} {
    } else {
      set x [strip_um [lindex [$inst getLocation] 0]]
      set zone 0
      for {set channel 1} {$channel < 8} {incr channel} {
        if {$x > ([lindex $xs $channel] + [lindex $xs [expr {$channel - 1}]]) / 2.0} { set zone $channel }
      }
    }
    dict lappend sinks $zone $iterm
  }

  # root and repeaters to the middle
  set middle [expr {([lindex $xs 3] + [lindex $xs 4]) / 2.0}]
  set root [trunk_buffer trunk_${clock}_root $::trunk_cell 1.0 $y]
  trunk_load $source $root
  set driver $root
  set steps [expr {int(ceil(($middle - 1.0) / $::trunk_repeat_um))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {1.0 + ($middle - 1.0) * $step / $steps}]
    set repeater [trunk_buffer trunk_${clock}_r$step $::trunk_cell $x $y]
    trunk_load [trunk_net trunk_${clock}_r$step $driver] $repeater
    set driver $repeater
  }

  # Three splits in halves down to one tap a tile give every tap the same
  # cells and the same length of wire.
  set nodes [list [list $driver 0 8]]
  set taps {}
  while {[llength $nodes]} {
    set next {}
    foreach node $nodes {
      lassign $node driver first count
      set net [trunk_net trunk_${clock}_${first}_$count $driver]
      set half [expr {$count / 2}]
      foreach start [list $first [expr {$first + $half}]] {
        set span [lrange $xs $start [expr {$start + $half - 1}]]
        set x [expr {([lindex $span 0] + [lindex $span end]) / 2.0}]
        if {$half == 1} {
          set inst [trunk_buffer ${clock}_tap$start $::tap_cell $x $tap_y]
          lappend taps $start $inst
        } else {
          set inst [trunk_buffer trunk_${clock}_${start}_$half $::trunk_cell $x $y]
          lappend next [list $inst $start $half]
        }
        trunk_load $net $inst
      }
    }
    set nodes $next
  }

  # each tap drives its tile, its slice's clock gate and the registers near it
  set tap_nets {}
  foreach {channel tap} $taps {
    set net [trunk_net ${clock}_tap$channel $tap]
    foreach iterm [dict get $sinks $channel] {
      $iterm disconnect
      $iterm connect $net
      set inst [$iterm getInst]
      if {[string match *u_cfg_gate* [$inst getName]]} {
        $inst setLocation {*}[$tap getLocation]
      }
    }
    lappend tap_nets $net
  }
  return $tap_nets
}

set tap_nets [concat [build_trunk clk_core 10.26 11.88] [build_trunk clk_phy 9.18 11.34]]
set gate_nets {}
foreach inst [$block getInsts] {
  if {[string match *u_cfg_gate*u_icg [$inst getName]]} {
    lappend gate_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
global_connect
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^(trunk_|clk_(core|phy)_tap)} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
set_dont_touch [get_cells {trunk_* clk_core_tap* clk_phy_tap*}]

# trees below the taps
# The trees behind the clk_cfg gates come first, so that each tap's tree
# sees their delay and balances them with the tile registers.
clock_tree_synthesis -clk_nets $gate_nets -buf_list $clock_buffers \
  -root_buf BUFx12f_ASAP7_75t_SL -max_skew 50 -sink_clustering_size 24 -sink_clustering_max_diameter 30
clock_tree_synthesis -clk_nets [lmap net $tap_nets { $net getName }] -buf_list $clock_buffers \
  -root_buf BUFx12f_ASAP7_75t_SL -max_skew 50 -sink_clustering_size 24 -sink_clustering_max_diameter 30

# clk_cfg gates
# The tap's tree balances a gate's clock pin with the registers, and the tree
# behind the gate then comes on top of that. Each gate is therefore fed from
# its tap through delay cells, so that its registers meet the tile registers.
proc clock_sinks {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $pins
}

proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

set delay_cell BUFx4_ASAP7_75t_SL
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {![string match *u_cfg_gate*u_icg [$inst getName]]} continue
  set zone 0
  regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> zone
  set clock_pin [get_pins "[$inst getName]/CLK"]
  set target [late_arrival $clock_pin]
  set registers [clock_sinks [[$inst findITerm GCLK] getNet]]
  set behind [expr {[tcl::mathop::+ {*}[lmap pin $registers { late_arrival $pin }]] / [llength $registers] - $target}]

  set input [$inst findITerm CLK]
  $input disconnect
  $input connect [$block findNet clk_core_tap$zone]
  $inst setLocation {*}[[$block findInst clk_core_tap$zone] getLocation]
  estimate_parasitics -placement
  set cells 0
  while {[late_arrival $clock_pin] < $target - $behind - 6.0 && $cells < 20} {
    insert_buffer -buffer_cell $delay_cell -load_pins [list $clock_pin] -buffer_name cfg_delay$zone
    estimate_parasitics -placement
    incr cells
  }
  puts [format "cts: clk_cfg gate of slice %d, %d registers %.1f ps behind it, %d delay cells, clock pin at %.1f ps for %.1f" \
    $zone [llength $registers] $behind $cells [late_arrival $clock_pin] [expr {$target - $behind}]]
}
global_connect
detailed_placement
set_dont_touch $cfg_gates
