{
  "top": "csu_top",
  "files": [
    "build/reserve8/rtl/csu_pkg.sv",
    "build/reserve8/rtl/csu_sram_64x256.sv",
    "build/reserve8/rtl/csu_sram_128x64.sv",
    "build/reserve8/rtl/csu_clock_gate.sv",
    "build/reserve8/rtl/csu_call_intake.sv",
    "build/reserve8/rtl/csu_frame_alloc.sv",
    "build/reserve8/rtl/csu_frame_store.sv",
    "build/reserve8/rtl/csu_grouper.sv",
    "build/reserve8/rtl/csu_issue.sv",
    "build/reserve8/rtl/csu_lane_depth.sv",
    "build/reserve8/rtl/csu_stack.sv",
    "build/reserve8/rtl/csu_frame_out.sv",
    "build/reserve8/rtl/csu_slice_csr.sv",
    "build/reserve8/rtl/csu_slice.sv",
    "build/reserve8/rtl/csu_sram_256x128.sv",
    "build/reserve8/rtl/csu_sync.sv",
    "build/reserve8/rtl/csu_reset_sync.sv",
    "build/reserve8/rtl/csu_record_store.sv",
    "build/reserve8/rtl/csu_bank_arbiter.sv",
    "build/reserve8/rtl/csu_fill.sv",
    "build/reserve8/rtl/csu_reg_port.sv",
    "build/reserve8/rtl/csu_csr_bus.sv",
    "build/reserve8/rtl/csu_top.sv"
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
      "build/reserve8/tb/csu_tb_pkg.sv",
      "build/reserve8/tb/csu_model_slice.sv",
      "build/reserve8/tb/csu_model.sv",
      "build/reserve8/tb/csu_tb.sv"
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
      "+test=reg_reset_both,reg_reset_read,reg_reset",
      "+test=reserve",
      "+test=reserve_reset",
      "+test=reserve_r7"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/reserve8/tb/csu_model.sv",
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
