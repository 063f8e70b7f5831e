# clock tree
# Clock buffers are SLVT, about a fifth faster than RVT, to keep the tile's
# share of the clk_core insertion budget.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root BUFx16f_ASAP7_75t_SL

# Left unbounded, the tree builder spends skew on timing.
set clock_skew 40

# repair
# Hold is repaired to the specification's margin alone, which the SDC's hold
# uncertainty holds. The estimate's error is taken up by a second repair on
# extracted wires after detailed routing, not by a margin. There the repair
# aims 3 ps further, because sign-off read the cfg_ inputs up to 2.7 ps
# worse than the router's extraction, with its own reference register.
set hold_margin 0
set routed_hold_margin 3

proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin
}
set hold_hook [file join $root_dir tools/hooks/tile_hold.tcl]
if {[file exists $hold_hook]} {
  source $hold_hook
}

# routing
set route_adjustment 0.25

# Detailed routing takes most of the run, so it starts only when the
# global routes nearly meet timing. Routed wires have come out better than
# the global estimate on this kit, which the floor allows for.
set route_slack_floor -20

# fill
# Plain fillers only, because the decap cells carry M1 obstructions that
# would meet the routed pin stubs. Each threshold voltage needs its own,
# so that a gap takes the implant of its neighbours.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# timing, area and limits of a stage, into one file
proc report_stage {report} {
  report_design_area > $report
  report_worst_slack -max -digits 1 >> $report
  report_tns -max -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  report_tns -min -digits 1 >> $report
  foreach corner {slow fast} {
    report_check_types -corner $corner -max_delay -min_delay -digits 1 >> $report
  }
  report_clock_skew -digits 1 >> $report
  report_clock_skew -hold -digits 1 >> $report
  report_clock_latency -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -format full_clock_expanded >> $report
  report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded >> $report
}
