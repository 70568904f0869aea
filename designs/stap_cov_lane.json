{
  "top": "stap_cov_lane",
  "files": [
    "rtl/stap_pkg.sv",
    "rtl/stap_cov_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.017,
      "target_ns": 1.017
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "stap_tb",
    "files": [
      "rtl/stap_pkg.sv",
      "rtl/stap.sv",
      "rtl/stap_axil_regs.sv",
      "rtl/stap_axis_out.sv",
      "rtl/stap_cfg_bank.sv",
      "rtl/stap_clock_gate.sv",
      "rtl/stap_fma.sv",
      "rtl/stap_input_wake.sv",
      "rtl/stap_loader.sv",
      "rtl/stap_mat_mem.sv",
      "rtl/stap_reset_sync.sv",
      "rtl/stap_rsqrt.sv",
      "rtl/stap_seq.sv",
      "rtl/stap_snap_mem.sv",
      "rtl/stap_solve.sv",
      "rtl/stap_sram_256x64.sv",
      "rtl/stap_sram_64x64.sv",
      "rtl/stap_train.sv",
      "rtl/stap_wapply.sv",
      "tests/models/fakeram_256x64.v",
      "tests/models/fakeregfile_64x64.v",
      "tb/stap_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_lane0",
    "seconds": 1,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=numeric +seed=10",
      "+test=resets +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=stream +seed=11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/stap_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/stap_cov_lane.cfg.tcl",
    "sdc": [
      "constraints/stap_cov_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_problem",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
