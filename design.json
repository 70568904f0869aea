{
  "top": "stap",
  "files": [
    "rtl/stap_pkg.sv",
    "rtl/stap.sv",
    "rtl/stap_axil_regs.sv",
    "rtl/stap_axis_out.sv",
    "rtl/stap_cfg_bank.sv",
    "rtl/stap_clock_gate.sv",
    "rtl/stap_cov_lane.sv",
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
    "rtl/stap_wapply.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.017,
      "target_ns": 1.017
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.034,
      "target_ns": 2.034
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stap_tb",
    "files": [
      "tb/stap_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=quarter +seed=2",
      "+test=idle +seed=3",
      "+test=frames +seed=4",
      "+test=config +seed=5",
      "+test=resets +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=resets +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=bursts +seed=9",
      "+test=numeric +seed=10",
      "+test=stream +seed=11",
      "+test=stream +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/stap_model.py",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": "tests/models/fakeram_256x64.v"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "tests/models/fakeregfile_64x64.v"
    },
    {
      "name": "stap_cov_lane",
      "model": "rtl/stap_cov_lane.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/stap.cfg.tcl",
    "sdc": [
      "constraints/stap_func.sdc"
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
