# Hold is repaired again on extracted wires, because detailed routing moves
# the clock arrivals of neighbouring slices by a few picoseconds.
repair_routed_timing -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
