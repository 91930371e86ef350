{
  "top": "glv_datapath",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_64x64.sv",
    "rtl/register_port.sv",
    "rtl/control_registers.sv",
    "rtl/raster_formatter.sv",
    "rtl/corner_turn.sv",
    "rtl/column_reader.sv",
    "rtl/gain_memory.sv",
    "rtl/calibration_lane.sv",
    "rtl/frame_scheduler.sv",
    "rtl/glv_datapath.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "glv_datapath_tb",
    "files": [
      "tb/glv_bench_pkg.sv",
      "tb/glv_datapath_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=underrun +seed=2",
      "+test=early +seed=3",
      "+test=framing +seed=4",
      "+test=enable +seed=5",
      "+test=tables +seed=6",
      "+test=core_reset +seed=7",
      "+test=reg_reset +seed=8",
      "+test=both_resets +seed=9",
      "+test=registers +seed=10"
    ],
    "timescale": "1ns/1ps"
  },
  "defines": [
    "FUNCTIONAL"
  ],
  "spec": "doc/plan.rst",
  "model": "model/glv.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": 9
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
