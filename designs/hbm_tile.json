{
  "top": "hbm_tile",
  "files": [
    "rtl/hbm_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/event_sync.sv",
    "rtl/fifo_writer.sv",
    "rtl/fifo_reader.sv",
    "rtl/retiming_fifo.sv",
    "rtl/command_decode.sv",
    "rtl/write_steering.sv",
    "rtl/read_steering.sv",
    "rtl/pseudo_channel.sv",
    "rtl/hbm_tile.sv"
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
  "macros": [],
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
    }
  ],
  "bench": {
    "top": "hbm_strip_tb",
    "files": [
      "rtl/error_counter.sv",
      "rtl/register_bus_stage.sv",
      "rtl/channel_registers.sv",
      "rtl/channel_slice.sv",
      "rtl/cfg_clock_divider.sv",
      "rtl/axil_slave.sv",
      "rtl/hbm_strip.sv",
      "tb/hbm_ref_pkg.sv",
      "tb/hbm_bench_pkg.sv",
      "tb/axil_master.sv",
      "tb/hbm_strip_tb.sv"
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
    "instance": "dut.u_tile0",
    "timescale": "1ns/1ps"
  },
  "flow": {
    "config": "flow/hbm_tile/stages.mk",
    "sdc": [
      "constraints/hbm_tile.sdc"
    ]
  }
}
