# hbm_strip: eight hbm_tile instances in one row under the top logic; half of the base die's channels
kind = "block"
kit = "asap7"
cells = 24000                      # ceiling: twice the planned 12,000 cells of top logic

[limits]
ir_drop_pct = 1.9                  # the top's share of 3% at 1.25 x peak load: 2.4% at the workload, 1.9 here, 0.5 in hbm_tile

[timing]
max_delay_ns = 0.941176            # a crossing or an asynchronous input is bounded by one clk_core period

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.941176               # 1.0625 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_phy"
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 1.882353               # 531.25 MHz, divided from clk_core
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["phy_*"]
modes = ["func"]
input_ns = [0.0, 0.376]            # PHY data and commands on clk_phy
output_ns = [0.0, 0.376]

[[timing.port]]
name = ["tsv_*"]
modes = ["func"]
input_ns = [0.0, 0.423]            # TSV lanes on clk_core
output_ns = [0.0, 0.423]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 0.941]            # AXI4-Lite on clk_cfg
output_ns = [0.0, 0.941]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]            # scan, cfg_phase and other ports, half of their clock's period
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

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_cycles_per_100_bursts"    # one BL8 burst per pseudo-channel every two cycles
max = 200

[[goal]]
figure = "bench_max_read_latency_cycles"  # TSV capture flop to registered PHY-side output
max = 8

[[goal]]
figure = "die_area_um2"                   # eight tiles in one row with channels of at most 10 um, fixed at RTL freeze
max = 115814
