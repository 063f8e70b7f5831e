include = "signoff/hbm_strip.limits.toml"
design = "designs/hbm_strip.json"

[files]
synth = "build/hbm_strip/synth/hbm_strip.v"
def = "build/hbm_strip/final/hbm_strip.def"
gds = "build/hbm_strip/final/hbm_strip.gds"

[[mode]]
name = "func"
sdc = ["constraints/hbm_strip.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hbm_strip_shift.sdc"]

[[macro]]
name = "hbm_tile"
lef = "build/hbm_tile/views/hbm_tile.lef"
gds = "build/hbm_tile/final/hbm_tile.gds"
lib = { slow = "build/hbm_tile/views/hbm_tile_slow.lib", fast = "build/hbm_tile/views/hbm_tile_fast.lib", typical = "build/hbm_tile/views/hbm_tile_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops are swapped for scan flops and stitched into chains 4 and 5 after global placement"
