include = ["signoff/hbm_tile.limits.toml", "signoff/hbm_tile.common.toml"]
design = "designs/hbm_tile.json"

[files]
synth = "build/hbm_tile/synth/hbm_tile.v"
def = "build/hbm_tile/final/hbm_tile.def"
gds = "build/hbm_tile/final/hbm_tile.gds"
