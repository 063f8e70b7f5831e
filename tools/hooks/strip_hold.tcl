# laypnr pads ends that already meet the hold margin, as a reserve against
# crosstalk that no limit of the strip asks for. At the strip that padding
# came to about 3,400 of its 3,607 hold buffers, so only ends that miss the
# margin are repaired.
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
