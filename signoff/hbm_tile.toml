include = "signoff/hbm_tile.limits.toml"
design = "designs/hbm_tile.json"

[files]
synth = "build/hbm_tile/synth/hbm_tile.v"
def = "build/hbm_tile/final/hbm_tile.def"
gds = "build/hbm_tile/final/hbm_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/hbm_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hbm_tile_shift.sdc"]

# port budgets: the strip's figures plus its 60 ps share
[[timing.port]]
name = ["phy_*"]
modes = ["func"]
input_ns = [0.0, 0.436]
output_ns = [0.0, 0.436]

[[timing.port]]
name = ["tsv_*"]
modes = ["func"]
input_ns = [0.0, 0.483]
output_ns = [0.0, 0.483]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.565]
output_ns = [0.0, 0.565]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
