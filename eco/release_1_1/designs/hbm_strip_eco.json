{
  "top": "hbm_strip",
  "files": [
    "build/eco/src/rtl/hbm_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sync_bit.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/event_sync.sv",
    "build/eco/src/rtl/fifo_writer.sv",
    "build/eco/src/rtl/fifo_reader.sv",
    "build/eco/src/rtl/retiming_fifo.sv",
    "build/eco/src/rtl/command_decode.sv",
    "build/eco/src/rtl/write_steering.sv",
    "build/eco/src/rtl/read_steering.sv",
    "build/eco/src/rtl/pseudo_channel.sv",
    "build/eco/src/rtl/hbm_tile.sv",
    "build/eco/src/rtl/error_counter.sv",
    "build/eco/src/rtl/register_bus_stage.sv",
    "build/eco/src/rtl/channel_registers.sv",
    "build/eco/src/rtl/channel_slice.sv",
    "build/eco/src/rtl/cfg_clock_divider.sv",
    "build/eco/src/rtl/axil_slave.sv",
    "build/eco/src/rtl/hbm_strip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "clk_phy",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "spec": "doc/specification.rst",
  "model": "tb/hbm_ref_pkg.sv",
  "macros": [
    "hbm_tile"
  ],
  "platform": "asap7",
  "goal": {
    "figure": "bench_cycles_per_100_bursts",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "rst_phy_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hbm_strip_tb",
    "files": [
      "build/eco/src/tb/hbm_ref_pkg.sv",
      "build/eco/src/tb/hbm_bench_pkg.sv",
      "build/eco/src/tb/axil_master.sv",
      "build/eco/src/tb/hbm_strip_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reset_core +seed=2",
      "+test=reset_phy +seed=3",
      "+test=reset_cfg +seed=4",
      "+test=repair +seed=5",
      "+test=parity +seed=6",
      "+test=counters +seed=7",
      "+test=axi +seed=8",
      "+test=phase +seed=9",
      "+test=slip +seed=10",
      "+test=enable +seed=11"
    ],
    "timescale": "1ns/1ps"
  },
  "flow": {
    "config": "flow/hbm_strip/stages.mk",
    "sdc": [
      "constraints/hbm_strip.sdc"
    ]
  }
}
