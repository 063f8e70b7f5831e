source [file join [file dirname [info script]] ../common/strip_setup.tcl]
strip_stage_begin route

strip_read_corners {slow fast}
read_db $strip_build/cts/hbm_strip.odb
set ::sdc_mode layout
set ::clock_tree_built 1
read_sdc $::env(STRIP_SDC)
set_propagated_clock [all_clocks]
set_platform_rc
set_platform_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

set out_dir $strip_build/route
file mkdir $out_dir

# global route
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $out_dir/congestion.rpt -verbose

# repair on global routes
set hold_margin 0
estimate_parasitics -global_routing
puts [format "route: global route setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
global_route -start_incremental
repair_design
repair_timing -setup
with_hold_cells {repair_hold $hold_margin}
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repaired.rpt

estimate_parasitics -global_routing
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "route: after repair setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" \
  $setup_slack [total_negative_slack -max] $hold_slack [total_negative_slack -min]]

# Detailed routing starts only when the global routes nearly meet timing.
set slack_floor -20
if {$setup_slack < $slack_floor || $hold_slack < 0} {
  write_db $out_dir/hbm_strip_global.odb
  error "route: timing on global routes is too far off to route in detail"
}

# detailed route
detailed_route -output_drc $out_dir/drc.rpt -verbose 1

# repair on extracted wires
# The repair aims 6 ps beyond the margin, because sign-off read two scan
# links between clk_cfg gate branches 4.1 ps below zero where the router's
# extraction read 1.8 ps.
set routed_hold_margin 6
with_hold_cells {source [file join $common_dir ../../tools/hooks/strip_route.tcl]}

write_db $out_dir/hbm_strip.odb
strip_stage_end
