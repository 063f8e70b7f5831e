[[mode]]
name = "func"
sdc = ["constraints/hbm_strip.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hbm_strip_shift.sdc"]

[[macro]]
name = "hbm_tile"
lef = "$tile_views/hbm_tile.lef"
gds = "$tile_build/final/hbm_tile.gds"
lib = { slow = "$tile_views/hbm_tile_slow.lib", fast = "$tile_views/hbm_tile_fast.lib", typical = "$tile_views/hbm_tile_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops are swapped for scan flops and stitched into chains 4 and 5 after global placement"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers only OKAY and SLVERR, so bit 0 of every response is 0"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "every register is a 32-bit word, so the byte offset of an address selects nothing"

# reset synchronizers of the top, beside those inside every tile
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
to = ["u_core_reset.u_sync.stage", "u_cfg_reset.u_sync.stage"]
modes = ["func"]
reason = "each reset pin is asynchronous and is synchronized into clk_core by a two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_phy_n"]
to = ["u_tile*.rst_core_n", "u_tile*.rst_phy_n"]
modes = ["func"]
reason = "both reset pins reach the tiles raw, and every tile synchronizes each of them into both of its clocks, which the tile's own crossings check proves"

# The bumps alternate VDD and VSS on a 50 um grid, and each 16 um pad feeds the M9 straps of its net beneath it.
[power]
sources.VDD = [
  ["M9", 17.913, 28.165],
  ["M9", 27.913, 28.165],
  ["M9", 117.913, 28.165],
  ["M9", 127.913, 28.165],
  ["M9", 217.913, 28.165],
  ["M9", 227.913, 28.165],
  ["M9", 317.913, 28.165],
  ["M9", 327.913, 28.165],
  ["M9", 417.913, 28.165],
  ["M9", 427.913, 28.165],
  ["M9", 517.913, 28.165],
  ["M9", 527.913, 28.165],
  ["M9", 617.913, 28.165],
  ["M9", 627.913, 28.165],
  ["M9", 717.913, 28.165],
  ["M9", 727.913, 28.165],
  ["M9", 67.913, 78.165],
  ["M9", 77.913, 78.165],
  ["M9", 167.913, 78.165],
  ["M9", 177.913, 78.165],
  ["M9", 267.913, 78.165],
  ["M9", 277.913, 78.165],
  ["M9", 367.913, 78.165],
  ["M9", 377.913, 78.165],
  ["M9", 467.913, 78.165],
  ["M9", 477.913, 78.165],
  ["M9", 567.913, 78.165],
  ["M9", 577.913, 78.165],
  ["M9", 667.913, 78.165],
  ["M9", 677.913, 78.165],
  ["M9", 17.913, 128.165],
  ["M9", 27.913, 128.165],
  ["M9", 117.913, 128.165],
  ["M9", 127.913, 128.165],
  ["M9", 217.913, 128.165],
  ["M9", 227.913, 128.165],
  ["M9", 317.913, 128.165],
  ["M9", 327.913, 128.165],
  ["M9", 417.913, 128.165],
  ["M9", 427.913, 128.165],
  ["M9", 517.913, 128.165],
  ["M9", 527.913, 128.165],
  ["M9", 617.913, 128.165],
  ["M9", 627.913, 128.165],
  ["M9", 717.913, 128.165],
  ["M9", 727.913, 128.165],
]
sources.VSS = [
  ["M9", 62.913, 28.165],
  ["M9", 72.913, 28.165],
  ["M9", 162.913, 28.165],
  ["M9", 172.913, 28.165],
  ["M9", 262.913, 28.165],
  ["M9", 272.913, 28.165],
  ["M9", 362.913, 28.165],
  ["M9", 372.913, 28.165],
  ["M9", 462.913, 28.165],
  ["M9", 472.913, 28.165],
  ["M9", 562.913, 28.165],
  ["M9", 572.913, 28.165],
  ["M9", 662.913, 28.165],
  ["M9", 672.913, 28.165],
  ["M9", 12.913, 78.165],
  ["M9", 22.913, 78.165],
  ["M9", 112.913, 78.165],
  ["M9", 122.913, 78.165],
  ["M9", 212.913, 78.165],
  ["M9", 222.913, 78.165],
  ["M9", 312.913, 78.165],
  ["M9", 322.913, 78.165],
  ["M9", 412.913, 78.165],
  ["M9", 422.913, 78.165],
  ["M9", 512.913, 78.165],
  ["M9", 522.913, 78.165],
  ["M9", 612.913, 78.165],
  ["M9", 622.913, 78.165],
  ["M9", 712.913, 78.165],
  ["M9", 722.913, 78.165],
  ["M9", 62.913, 128.165],
  ["M9", 72.913, 128.165],
  ["M9", 162.913, 128.165],
  ["M9", 172.913, 128.165],
  ["M9", 262.913, 128.165],
  ["M9", 272.913, 128.165],
  ["M9", 362.913, 128.165],
  ["M9", 372.913, 128.165],
  ["M9", 462.913, 128.165],
  ["M9", 472.913, 128.165],
  ["M9", 562.913, 128.165],
  ["M9", 572.913, 128.165],
  ["M9", 662.913, 128.165],
  ["M9", 672.913, 128.165],
]
