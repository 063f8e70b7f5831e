# laypnr pads ends that already meet the hold margin, as a reserve against
# crosstalk that no limit of the tile asks for, so only ends that miss it are repaired
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
