source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]

read_platform_lefs
read_platform_libraries {slow fast}
read_db $build_dir/cts/$design.odb
set ::sdc_mode layout
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_platform_rc
set_platform_dont_use
set_tile_optimization
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build_dir/route

# global route
# Without -allow_congestion an overflow stops the stage here.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build_dir/route/congestion.rpt -verbose

# repair on global routes
estimate_parasitics -global_routing
puts [format "route: global route setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
global_route -start_incremental
repair_design
repair_timing -setup
with_hold_cells {repair_hold $hold_margin}
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route/congestion_repaired.rpt

estimate_parasitics -global_routing
report_stage $build_dir/route/7_global_route.rpt
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "route: after repair setup %.1f ps (total %.1f), hold %.1f ps" \
  $setup_slack [total_negative_slack -max] $hold_slack]

if {$setup_slack < $route_slack_floor || $hold_slack < 0} {
  write_db $build_dir/route/${design}_global.odb
  error "route: timing on global routes is too far off to route in detail"
}

# detailed route
detailed_route -output_drc $build_dir/route/drc.rpt -verbose 1

# repair on extracted wires
with_hold_cells {source [file join $root_dir tools/hooks/tile_route.tcl]}

write_db $build_dir/route/$design.odb
