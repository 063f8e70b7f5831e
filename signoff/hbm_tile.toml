include = ["signoff/hbm_tile.limits.toml", "signoff/hbm_tile.common.toml"]
design = "designs/hbm_tile.json"

[files]
synth = "build/hbm_tile/synth/hbm_tile.v"
def = "build/hbm_tile/final/hbm_tile.def"
gds = "build/hbm_tile/final/hbm_tile.gds"

# Release 1.2, from the Specification's expected figures plus their error
[[goal]]
figure = "power_mw"
max = 20.0

[[goal]]
figure = "cell_area_um2"
max = 6550
