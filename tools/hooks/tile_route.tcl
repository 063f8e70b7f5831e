# laypnr repairs on extracted wires, routes the changes and extracts again,
# with ends that meet the hold margin left as they are
repair_routed_timing -hold_margin $routed_hold_margin -hold_args {-hold_missed_only} \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
