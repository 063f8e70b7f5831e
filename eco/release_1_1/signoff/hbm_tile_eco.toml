include = ["signoff/hbm_tile.limits.toml", "signoff/hbm_tile.common.toml"]
design = "designs/hbm_tile_eco.json"

[files]
synth = "build/eco/hbm_tile/synth/hbm_tile.v"
def = "build/eco/hbm_tile/final/hbm_tile.def"
gds = "build/eco/hbm_tile/final/hbm_tile.gds"

[frozen]
start = "build/hbm_tile/final/hbm_tile.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the ECO adds cells only, and the fill that gives way to them is put back around them, so nothing of the released tile moves"

[[goal]]
figure = "cells_added"
max = 1310
