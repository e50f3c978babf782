{
  "top": "cabac_enh",
  "files": [
    "rtl/cabac_pkg.sv",
    "rtl/cabac_clock_gate.sv",
    "rtl/cabac_ctx_ram.sv",
    "rtl/cabac_nb_ram.sv",
    "rtl/cabac_il_ram.sv",
    "rtl/cabac_in_fifo.sv",
    "rtl/cabac_aligner.sv",
    "rtl/cabac_arith_dec.sv",
    "rtl/cabac_bin_pipe.sv",
    "rtl/cabac_ctx_select.sv",
    "rtl/cabac_se_predict.sv",
    "rtl/cabac_debin.sv",
    "rtl/cabac_neighbor.sv",
    "rtl/cabac_se_format.sv",
    "rtl/cabac_mb_parser.sv",
    "rtl/cabac_engine_monitor.sv",
    "rtl/cabac_engine.sv",
    "rtl/cabac_il_ctrl.sv",
    "rtl/cabac_enh.sv"
  ],
  "inc": [],
  "defines": [
    "CABAC_ENGINES=4"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.122,
      "target_ns": 1.122
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cabac_enh_tb",
    "files": [
      "tb/cabac_enh_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/cases_x4"
    ],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=inter+motion",
      "+test=inferred_base+layer1+no_motion+sink_base_mode",
      "+test=base_mode",
      "+test=coupled",
      "+test=coupled +seed=2",
      "+test=errors",
      "+test=reset",
      "+test=reset +seed=2",
      "+test=disable",
      "+test=disable +seed=2",
      "+test=store_reset+errors +seed=2"
    ],
    "defines": [
      "CABAC_ENGINES=4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cabac_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/cabac_enh_x4.mk",
    "sdc": [
      "constraints/cabac_enh_x4_func.sdc",
      "constraints/cabac_enh_x4_scan_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_kbin",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ITU-T H.264, clause 9.3",
      "Yi and Park, \"High-Speed H.264/AVC CABAC Decoding\", sections III-A and III-B",
      "Son and Park, \"Prediction-based Real-time CABAC Decoder for High Definition H.264/AVC\", sections III-C and IV"
    ]
  }
}
