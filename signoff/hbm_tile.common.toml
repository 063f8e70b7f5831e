[[mode]]
name = "func"
sdc = ["constraints/hbm_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hbm_tile_shift.sdc"]

# port budgets: the strip's figures plus its 60 ps share, and inputs from
# the strip's ports up to 15 ps early
[[timing.port]]
name = ["phy_*"]
modes = ["func"]
input_ns = [-0.015, 0.436]
output_ns = [0.0, 0.436]

[[timing.port]]
name = ["tsv_*"]
modes = ["func"]
input_ns = [-0.015, 0.483]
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

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_pc0.u_write_fifo.u_writer.pointer", "u_pc0.u_read_fifo.u_writer.pointer",
        "u_pc1.u_write_fifo.u_writer.pointer", "u_pc1.u_read_fifo.u_writer.pointer"]
reason = "FIFO write pointers count in a Johnson code, one bit changing per step, and each bit crosses through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_pc0.u_write_fifo.g_entry[*].word", "u_pc0.u_read_fifo.g_entry[*].word",
        "u_pc1.u_write_fifo.g_entry[*].word", "u_pc1.u_read_fifo.g_entry[*].word"]
reason = "a FIFO slot is selected by the read pointer, which follows the synchronized write pointer, so a word is read only after its slot's pointer step has crossed"

[[crossing]]
scheme = "synchroniser"
from = ["enable", "parity_check", "core_ready"]
reason = "the enable, the parity-check mode and the core-side ready are static or slow levels, each taken into clk_phy by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_pc0.u_rd_slip.toggle", "u_pc1.u_rd_slip.toggle"]
reason = "a read slip event flips a toggle in clk_phy, which crosses through a two-flop synchronizer and is turned back into a one-cycle event in clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_phy_n"]
to = ["u_core_pin_core.u_sync.stage", "u_core_pin_phy.u_sync.stage",
      "u_phy_pin_core.u_sync.stage", "u_phy_pin_phy.u_sync.stage"]
modes = ["func"]
reason = "each reset pin is asynchronous and is synchronized separately into both clocks by two-flop reset synchronizers"
