# laypnr repairs on extracted wires, routes the changes and extracts again,
# with ends that meet the hold margin left as they are. Its first round gives
# setup slack above 1% of the period back for area and power, which takes
# back the faster cells that the repairs before routing left on paths with
# slack to spare.
repair_routed_timing -recover -hold_margin $routed_hold_margin -hold_args {-hold_missed_only} \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
