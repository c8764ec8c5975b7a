{
  "top": "csu_top",
  "files": [
    "rtl/csu_pkg.sv",
    "rtl/csu_sram_64x256.sv",
    "rtl/csu_sram_128x64.sv",
    "rtl/csu_clock_gate.sv",
    "rtl/csu_call_intake.sv",
    "rtl/csu_frame_alloc.sv",
    "rtl/csu_frame_store.sv",
    "rtl/csu_grouper.sv",
    "rtl/csu_issue.sv",
    "rtl/csu_lane_depth.sv",
    "rtl/csu_stack.sv",
    "rtl/csu_frame_out.sv",
    "rtl/csu_slice_csr.sv",
    "rtl/csu_slice.sv",
    "rtl/csu_sram_256x128.sv",
    "rtl/csu_sync.sv",
    "rtl/csu_reset_sync.sv",
    "rtl/csu_record_store.sv",
    "rtl/csu_bank_arbiter.sv",
    "rtl/csu_fill.sv",
    "rtl/csu_reg_port.sv",
    "rtl/csu_csr_bus.sv",
    "rtl/csu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "csu_tb",
    "files": [
      "tb/csu_tb_pkg.sv",
      "tb/csu_model_slice.sv",
      "tb/csu_model.sv",
      "tb/csu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=stress +seed=2",
      "+test=groups",
      "+test=stack",
      "+test=lanes",
      "+test=counters",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=reg_reset_read",
      "+test=reg_reset_both"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/csu_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram_256x128",
    "csu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/csu_top/config.mk",
    "sdc": [
      "constraints/csu_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_call_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
