source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]

set eco_dir [setting_from_env ECO_TILE_BUILD $root_dir/build/eco/hbm_tile]

# cells of the change
# They are LVT, because the enable register lies 95 um from the TSV edge.
set lane_gate AND2x2_ASAP7_75t_L
set tree_root BUFx6f_ASAP7_75t_L
set tree_leaf BUFx4f_ASAP7_75t_L
set enable_drive INVx8_ASAP7_75t_L
set shift_drive INVx2_ASAP7_75t_L

# Each leaf drives 16 lane gates, about 4 um of the TSV edge.
set leaf_loads 16

read_platform_lefs
read_platform_libraries {slow fast}
read_db $build_dir/final/$design.odb
set ::sdc_mode layout
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_platform_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $eco_dir/final

set block [ord::get_db_block]

# The fill is taken out first and put back once the new cells are legal.
remove_fillers
set start_count [llength [$block getInsts]]
global_route -start_incremental

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: net [$net getName] has no driving cell"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_inst {master_name name x y} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

set db [ord::get_db]
set touched_nets {}

# A leaf buffer for each run of gates along the edge, from one root.
# Each gate is given as {name x y}.
proc add_tree {source prefix gates} {
  set x [expr {round([::tcl::mathop::+ {*}[lmap gate $gates {lindex $gate 1}]] / double([llength $gates]))}]
  set y [expr {round([::tcl::mathop::+ {*}[lmap gate $gates {lindex $gate 2}]] / double([llength $gates]))}]
  set root [add_inst $::tree_root ${prefix}_root $x $y]
  set trunk [add_net ${prefix}_trunk]
  connect $root A $source
  connect $root Y $trunk

  set gates [lsort -integer -index 1 $gates]
  set leaf_count [expr {([llength $gates] + $::leaf_loads - 1) / $::leaf_loads}]
  for {set leaf 0} {$leaf < $leaf_count} {incr leaf} {
    set group [lrange $gates [expr {$leaf * $::leaf_loads}] [expr {($leaf + 1) * $::leaf_loads - 1}]]
    set x [expr {round([::tcl::mathop::+ {*}[lmap gate $group {lindex $gate 1}]] / double([llength $group]))}]
    set y [expr {round([::tcl::mathop::+ {*}[lmap gate $group {lindex $gate 2}]] / double([llength $group]))}]
    set buffer [add_inst $::tree_leaf ${prefix}_leaf$leaf $x $y]
    set branch [add_net ${prefix}_branch$leaf]
    connect $buffer A $trunk
    connect $buffer Y $branch
    foreach gate $group {
      connect [lindex $gate 0] B $branch
    }
  }
}

# gate NET into PIN of INST: the pin moves to a new net behind an AND2
proc insert_gate {net inst pin name gated_name x y} {
  set gate [add_inst $::lane_gate $name $x $y]
  set gated [add_net $gated_name]
  [$inst findITerm $pin] disconnect
  connect $inst $pin $gated
  connect $gate A $net
  connect $gate Y $gated
  return $gate
}

# enable register
# It has only an inverted output, which one inverter turns into the enable
# of both pseudo-channels.
set enable_reg [find_inst {enable$_DFF_P_}]
set enable_n [pin_net $enable_reg QN]
lappend touched_nets $enable_n
lassign [center $enable_reg] x y
set drive [add_inst $enable_drive lane_enable_drive $x $y]
set enable_net [add_net lane_enable]
connect $drive A $enable_n
connect $drive Y $enable_net

foreach pc {0 1} {
  set valid_reg [find_inst "u_pc$pc.tsv_wr_valid\$_DFF_P_"]

  # The valid register's scan enable is a branch of the scan_en tree, which
  # repair has built of buffers and inverter pairs.
  set shift [pin_net $valid_reg SE]
  set net $shift
  set inversions 0
  while {[$net getBTerms] eq ""} {
    set cell [driver $net]
    set master [[$cell getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      error "eco: [$shift getName] reaches [$cell getName] before the scan_en port"
    }
    set net [pin_net $cell A]
  }
  if {[[lindex [$net getBTerms] 0] getName] ne $scan_enable || $inversions % 2} {
    error "eco: [$shift getName] is not a copy of $scan_enable"
  }
  lappend touched_nets $shift

  # lane registers, their inverters and the port buffers
  set holds {}
  set gates {}
  for {set bit 0} {$bit < 152} {incr bit} {
    set port [$block findBTerm "tsv_pc${pc}_wr_lane\[$bit\]"]
    if {$port eq "NULL"} {
      error "eco: no port tsv_pc${pc}_wr_lane\[$bit\]"
    }
    set port_buffer [driver [$port getNet]]
    set lane_net [pin_net $port_buffer A]
    set inverter [driver $lane_net]
    set register [driver [pin_net $inverter A]]
    set expected "u_pc$pc.u_write_steering.lanes\[$bit\]\$_DFF_P_"
    if {![string match BUF* [[$port_buffer getMaster] getName]] ||
        ![string match INV* [[$inverter getMaster] getName]] ||
        [string map {\\ {}} [$register getName]] ne $expected} {
      error "eco: tsv_pc${pc}_wr_lane\[$bit\] is not driven by $expected through an inverter and a buffer"
    }
    set steered [pin_net $register D]
    foreach net [list $lane_net $steered] {
      if {[llength [$net getITerms]] != 2} {
        error "eco: [$net getName] has more than one load"
      }
    }

    # the hold gate before the register's data pin
    lassign [center $register] x y
    set gate [insert_gate $steered $register D lane_hold_pc${pc}_$bit lane_held_pc${pc}_$bit $x $y]
    lappend holds [list $gate $x $y]

    # the shift gate between the inverter and the port buffer
    lassign [center $inverter] x0 y0
    lassign [center $port_buffer] x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set gate [insert_gate $lane_net $port_buffer A lane_gate_pc${pc}_$bit lane_gated_pc${pc}_$bit $x $y]
    lappend gates [list $gate $x $y]
    lappend touched_nets $lane_net $steered
  }
  add_tree $enable_net lane_enable_pc$pc $holds

  # the inverted scan enable, from the branch that serves the valid register
  lassign [center $valid_reg] x y
  set invert [add_inst $shift_drive lane_shift_pc$pc $x $y]
  set shift_n [add_net lane_shift_pc${pc}_n]
  connect $invert A $shift
  connect $invert Y $shift_n
  add_tree $shift_n lane_shift_pc$pc $gates
}
set added [expr {[llength [$block getInsts]] - $start_count}]
puts "eco: $added cells added"

# placement
# Only the added cells may move.
set statuses {}
foreach inst [$block getInsts] {
  if {[string match lane_* [$inst getName]]} {
    continue
  }
  lappend statuses $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
global_connect
detailed_placement
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement -verbose

# routing
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $eco_dir/final/congestion.rpt
detailed_route -output_drc $eco_dir/final/route_drc.rpt -verbose 1

filler_placement $fillers
global_connect
check_placement -verbose

# outputs, before extraction, which drops the router's patches
write_db $eco_dir/final/$design.odb
write_def $eco_dir/final/$design.def
write_verilog -remove_cells $fillers $eco_dir/final/$design.v

drt::check_drc -output_file $eco_dir/final/drc.rpt
set markers 0
set drc_report [open $eco_dir/final/drc.rpt]
while {[gets $drc_report line] >= 0} {
  if {[string match {violation type:*} $line]} {
    incr markers
  }
}
close $drc_report
puts "eco: $markers router rule violations"

set wiring_faults 0
set hook [file join $root_dir tools/hooks/tile_finish.tcl]
if {[file exists $hook]} {
  source $hook
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/final/$design.spef
read_spef $eco_dir/final/$design.spef

# The layout mode leaves scan_en free, which times it into every lane. The
# report is of the functional mode, in which it is held low.
set_case_analysis 0 [get_ports $scan_enable]
report_stage $eco_dir/final/10_eco.rpt
puts [format "eco: setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
report_checks -path_delay max -corner slow -through [get_pins lane_gate_pc*/Y] -group_path_count 3 \
  -format full_clock_expanded > $eco_dir/final/lane_paths.rpt
report_checks -path_delay min -corner fast -through [get_pins lane_gate_pc*/Y] -group_path_count 3 \
  -format full_clock_expanded >> $eco_dir/final/lane_paths.rpt
report_checks -path_delay max -corner slow -through [get_pins lane_hold_pc*/Y] -group_path_count 3 \
  -format full_clock_expanded >> $eco_dir/final/lane_paths.rpt
report_checks -path_delay min -corner fast -through [get_pins lane_hold_pc*/Y] -group_path_count 3 \
  -format full_clock_expanded >> $eco_dir/final/lane_paths.rpt

if {$markers > 0 || $wiring_faults > 0} {
  error "eco: the routed layout breaks rules, see $eco_dir/final/drc.rpt"
}
