{
  "top": "cpnc_bank",
  "files": [
    "rtl/cpnc_pkg.sv",
    "rtl/cpnc_sync.sv",
    "rtl/cpnc_sync_falling.sv",
    "rtl/cpnc_reset_sync.sv",
    "rtl/cpnc_clock_gate.sv",
    "rtl/cpnc_capture.sv",
    "rtl/cpnc_cordic.sv",
    "rtl/cpnc_estimator.sv",
    "rtl/cpnc_corrector_lane.sv",
    "rtl/cpnc_corrector.sv",
    "rtl/cpnc_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "bank_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "core_gclk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "bank_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cpnc_tb",
    "files": [
      "rtl/cpnc_clock_root.sv",
      "rtl/cpnc_config.sv",
      "rtl/cpnc_config_parser.sv",
      "rtl/cpnc_crc32.sv",
      "rtl/cpnc_deskew.sv",
      "rtl/cpnc_interpolator.sv",
      "rtl/cpnc_neighbors.sv",
      "rtl/cpnc_output.sv",
      "rtl/cpnc_register_file.sv",
      "rtl/cpnc_skid_input.sv",
      "rtl/cpnc_skid_output.sv",
      "rtl/cpnc_sram.sv",
      "rtl/cpnc_training.sv",
      "rtl/cpnc.sv",
      "tb/cpnc_tb_pkg.sv",
      "tb/cpnc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=deskew",
      "+test=deskew +phase0=600 +phase1=150 +phase2=820 +phase3=444",
      "+test=resets",
      "+test=dark",
      "+test=config",
      "+test=delay",
      "+test=wrap",
      "+test=skew",
      "+test=window"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cpnc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/cpnc_bank/setup.tcl",
    "sdc": [
      "constraints/cpnc_bank.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
