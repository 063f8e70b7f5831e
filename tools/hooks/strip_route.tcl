# Hold is repaired again on extracted wires, because detailed routing moves
# the clock arrivals of neighbouring slices by a few picoseconds. As at the
# earlier stages, ends that meet the margin get no padding.
repair_routed_timing -hold_margin $routed_hold_margin -hold_args {-hold_missed_only} \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
