include = ["signoff/hbm_strip.limits.toml", "signoff/hbm_strip.common.toml"]
design = "designs/hbm_strip.json"
patience = 2

# The tile's views come from its routed database. Before it is routed, the views
# of the placed tile stand in with -D tile_views=build/hbm_tile/views.
[vars]
tile_build = "build/hbm_tile"
tile_views = "build/hbm_tile/views_routed"

[files]
synth = "build/hbm_strip/synth/hbm_strip.v"
def = "build/hbm_strip/final/hbm_strip.def"
gds = "build/hbm_strip/final/hbm_strip.gds"

# Release 1.2, from the Specification's expected figures plus their error
[[goal]]
figure = "power_mw"
max = 170.4

[[goal]]
figure = "cell_area_um2"
max = 3050
