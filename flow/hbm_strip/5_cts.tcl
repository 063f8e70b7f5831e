source [file join [file dirname [info script]] ../common/strip_setup.tcl]
strip_stage_begin cts

strip_read_corners {slow fast}
read_db $strip_build/place/hbm_strip.odb
set block [ord::get_db_block]
set ::sdc_mode layout
read_sdc $::env(STRIP_SDC)
set_platform_rc
set_platform_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

set out_dir $strip_build/cts
file mkdir $out_dir

# clock tree
# The tiles are sinks with the insertion delay of their timing views, so the
# top's registers are balanced to the tile registers, not to the tile pins.
# Clock buffers are SLVT to keep the trunk within its share of the budget.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

# The clock pin of the larger clock gates is in many pieces of M1, and a
# route that meets two of them closes a loop through the pin. The clk_cfg
# gates keep their size, since each drives only the root of its tree.
set_dont_touch [get_cells -hierarchical *u_cfg_gate?u_icg]

# The tree builder's own trunks are kept. The hand-built trunks with one tap
# a tile (STRIP_CLOCK_STRUCTURE=trunk) came out later, with more skew, hold
# buffers and clock power.
set clock_structure tree
if {[info exists ::env(STRIP_CLOCK_STRUCTURE)] && $::env(STRIP_CLOCK_STRUCTURE) ne ""} {
  set clock_structure $::env(STRIP_CLOCK_STRUCTURE)
}
if {$clock_structure eq "trunk"} {
  source [file join [file dirname [info script]] clock_trunk.tcl]
} elseif {$clock_structure ne "tree"} {
  error "cts: no clock structure $clock_structure, only tree or trunk"
} else {
  clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL -max_skew 50 \
    -sink_clustering_size 24 -sink_clustering_max_diameter 30
}

# The tree puts double spacing on its upper levels. Those nets get double
# width as well, to keep the long trunks along the south band fast.
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {[$net getSigType] eq "CLOCK" && ([string match trunk_* [$net getName]] || ($rule ne "NULL" && [$rule getName] ne "clock_trunk"))} {
    $net setNonDefaultRule $trunk_rule
    incr trunk_nets
  }
}
puts "cts: $trunk_nets clock nets at double width and spacing"

# Port budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(STRIP_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_latency -include_internal_latency
report_clock_skew -include_internal_latency
puts [format "cts: before repair setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# repair after the tree, setup at the slow corner and hold at the fast one
# Hold is repaired to the specification's margin alone, which the SDC's hold
# uncertainty holds. The estimate's error is taken up by the repair on
# extracted wires after detailed routing.
set hold_margin 0
repair_design
repair_timing -setup
with_hold_cells {repair_hold $hold_margin}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_latency -include_internal_latency
report_clock_skew -include_internal_latency
puts [format "cts: after repair setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
report_checks -path_delay max -group_path_count 20 -sort_by_slack > $out_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack > $out_dir/hold_paths.rpt

write_db $out_dir/hbm_strip.odb
strip_stage_end
