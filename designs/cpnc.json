{
  "top": "cpnc",
  "files": [
    "rtl/cpnc_pkg.sv",
    "rtl/cpnc_bank.sv",
    "rtl/cpnc_capture.sv",
    "rtl/cpnc_clock_gate.sv",
    "rtl/cpnc_clock_root.sv",
    "rtl/cpnc_config.sv",
    "rtl/cpnc_config_parser.sv",
    "rtl/cpnc_cordic.sv",
    "rtl/cpnc_corrector.sv",
    "rtl/cpnc_corrector_lane.sv",
    "rtl/cpnc_crc32.sv",
    "rtl/cpnc_deskew.sv",
    "rtl/cpnc_estimator.sv",
    "rtl/cpnc_interpolator.sv",
    "rtl/cpnc_neighbors.sv",
    "rtl/cpnc_output.sv",
    "rtl/cpnc_register_file.sv",
    "rtl/cpnc_reset_sync.sv",
    "rtl/cpnc_skid_input.sv",
    "rtl/cpnc_skid_output.sv",
    "rtl/cpnc_sram.sv",
    "rtl/cpnc_sync.sv",
    "rtl/cpnc_sync_falling.sv",
    "rtl/cpnc_training.sv",
    "rtl/cpnc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "bank_clk0",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "bank_clk1",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "bank_clk2",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "bank_clk3",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "bank_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "bank_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "bank_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "bank_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cpnc_tb",
    "files": [
      "tb/cpnc_tb_pkg.sv",
      "tb/cpnc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
      "+test=spread +phase0=300 +drift_ps=0 +slide_ps=800",
      "+test=retrain",
      "+test=window"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cpnc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "cpnc_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cpnc/setup.tcl",
    "sdc": [
      "constraints/cpnc.sdc"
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
