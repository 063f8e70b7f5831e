name,figure,value
hbm_strip,bench_cycles_per_100_bursts,200
hbm_strip,bench_read_latency_cycles,6
hbm_strip,cell_area_um2,3030.51
hbm_strip,core_area_um2,114846
hbm_strip,die_area_um2,115813
hbm_strip,excepted_endpoints,72
hbm_strip,exceptions,4
hbm_strip,hold_slack_ns,0.006612
hbm_strip,max_delays_ns,0.941176
hbm_strip,period_ns,0.941176
hbm_strip,power_mw,166.753
hbm_strip,setup_slack_ns,0.101514
hbm_strip,synth_cells,12854
hbm_strip,timed_endpoints,37062
hbm_strip,wire_length_um,261743
hbm_tile,bench_cycles_per_100_bursts,200
hbm_tile,bench_read_latency_cycles,6
hbm_tile,cell_area_um2,6313.77
hbm_tile,core_area_um2,10673
hbm_tile,die_area_um2,11139.8
hbm_tile,excepted_endpoints,2796
hbm_tile,exceptions,8
hbm_tile,hold_slack_ns,0.00325
hbm_tile,max_delays_ns,0.941176
hbm_tile,period_ns,0.941176
hbm_tile,power_mw,19.5707
hbm_tile,setup_slack_ns,0.059412
hbm_tile,synth_cells,24646
hbm_tile,timed_endpoints,50786
hbm_tile,wire_length_um,229815
