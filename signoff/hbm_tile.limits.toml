# hbm_tile: one channel of two pseudo-channels, hardened and placed eight times in hbm_strip
kind = "block"
kit = "asap7"
cells = 50000                      # ceiling: twice the planned 25,000

[limits]
ir_drop_pct = 0.5                  # the tile's share of 3% at 1.25 x peak load: 2.4% at the workload, 0.5 here, 1.9 in hbm_strip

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
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]
figure = "bench_cycles_per_100_bursts"    # one BL8 burst per pseudo-channel every two cycles
max = 200

[[goal]]
figure = "bench_max_read_latency_cycles"  # TSV capture flop to registered PHY-side output
max = 8

[[goal]]
figure = "die_area_um2"                   # outline at 54% utilization, 1:1.7, fixed at RTL freeze
max = 11140
