include = ["signoff/hbm_strip.limits.toml", "signoff/hbm_strip.common.toml"]
design = "designs/hbm_strip_eco.json"
patience = 2

# The strip's own layout is that of Release 1.0. Only the tile's GDS and views change.
[vars]
tile_build = "build/eco/hbm_tile"
tile_views = "build/eco/hbm_tile/views_routed"

[files]
synth = "build/hbm_strip/synth/hbm_strip.v"
def = "build/eco/hbm_strip/final/hbm_strip.def"
gds = "build/eco/hbm_strip/final/hbm_strip.gds"

# The frozen check takes no start equal to the final layout, and the strip's
# DEF is its released one, so the start is the released netlist.
[frozen]
start = "build/hbm_strip/final/hbm_strip.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "the strip's own cells and connections stay as released, and only the tile inside it changes"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
