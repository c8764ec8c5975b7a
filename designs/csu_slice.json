{
  "top": "csu_slice",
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
    "rtl/csu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "csu_tb",
    "files": [
      "rtl/csu_pkg.sv",
      "rtl/csu_sram_256x128.sv",
      "rtl/csu_sync.sv",
      "rtl/csu_reset_sync.sv",
      "rtl/csu_record_store.sv",
      "rtl/csu_bank_arbiter.sv",
      "rtl/csu_fill.sv",
      "rtl/csu_reg_port.sv",
      "rtl/csu_csr_bus.sv",
      "rtl/csu_top.sv",
      "tb/csu_tb_pkg.sv",
      "tb/csu_model_slice.sv",
      "tb/csu_model.sv",
      "tb/csu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "instance": "dut.u_slice0",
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
  "model": "tb/csu_model_slice.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/csu_slice/config.mk",
    "sdc": [
      "constraints/csu_slice.sdc"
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
