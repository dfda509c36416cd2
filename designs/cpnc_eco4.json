{
  "top": "cpnc",
  "files": [
    "build/eco4/src/rtl/cpnc_pkg.sv",
    "build/eco4/src/rtl/cpnc_bank.sv",
    "build/eco4/src/rtl/cpnc_capture.sv",
    "build/eco4/src/rtl/cpnc_clock_gate.sv",
    "build/eco4/src/rtl/cpnc_clock_root.sv",
    "build/eco4/src/rtl/cpnc_config.sv",
    "build/eco4/src/rtl/cpnc_config_parser.sv",
    "build/eco4/src/rtl/cpnc_cordic.sv",
    "build/eco4/src/rtl/cpnc_corrector.sv",
    "build/eco4/src/rtl/cpnc_corrector_lane.sv",
    "build/eco4/src/rtl/cpnc_crc32.sv",
    "build/eco4/src/rtl/cpnc_deskew.sv",
    "build/eco4/src/rtl/cpnc_estimator.sv",
    "build/eco4/src/rtl/cpnc_interpolator.sv",
    "build/eco4/src/rtl/cpnc_neighbors.sv",
    "build/eco4/src/rtl/cpnc_output.sv",
    "build/eco4/src/rtl/cpnc_register_file.sv",
    "build/eco4/src/rtl/cpnc_reset_sync.sv",
    "build/eco4/src/rtl/cpnc_reset_sync_chained.sv",
    "build/eco4/src/rtl/cpnc_skid_input.sv",
    "build/eco4/src/rtl/cpnc_skid_output.sv",
    "build/eco4/src/rtl/cpnc_sram.sv",
    "build/eco4/src/rtl/cpnc_sync.sv",
    "build/eco4/src/rtl/cpnc_sync_falling.sv",
    "build/eco4/src/rtl/cpnc_training.sv",
    "build/eco4/src/rtl/cpnc.sv"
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
      "build/eco4/src/tb/cpnc_tb_pkg.sv",
      "build/eco4/src/tb/cpnc_tb.sv"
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
  "spec": "build/eco4/src/doc/interface.rst",
  "model": "build/eco4/src/model/cpnc_model.py",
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
