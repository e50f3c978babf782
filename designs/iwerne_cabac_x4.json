{
  "top": "iwerne_cabac",
  "files": [
    "rtl/cabac_pkg.sv",
    "rtl/cabac_clock_gate.sv",
    "rtl/cabac_sync2.sv",
    "rtl/cabac_reset_sync.sv",
    "rtl/cabac_iso_clamp.sv",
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
    "rtl/cabac_enh.sv",
    "rtl/cabac_dispatch.sv",
    "rtl/cabac_packer.sv",
    "rtl/cabac_ahb_bridge.sv",
    "rtl/cabac_regs.sv",
    "rtl/cabac_refbus_pipe.sv",
    "rtl/iwerne_cabac.sv"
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
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "enh_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "iwerne_cabac_tb",
    "files": [
      "tb/iwerne_cabac_tb.sv"
    ],
    "inc": [],
    "defines": [
      "CABAC_ENGINES=4"
    ],
    "data": [
      "tests/cases_x4"
    ],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=svc",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_enh",
      "+test=power",
      "+test=ahb",
      "+test=slices",
      "+test=svc +seed=2",
      "+test=reset_fabric +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cabac_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "cabac_enh"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/iwerne_cabac_x4.mk",
    "sdc": [
      "constraints/iwerne_cabac_x4_func.sdc",
      "constraints/iwerne_cabac_x4_func_enh_off.sdc",
      "constraints/iwerne_cabac_x4_scan_shift.sdc"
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
