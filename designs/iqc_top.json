{
  "top": "iqc_top",
  "files": [
    "rtl/iqc_pkg.sv",
    "rtl/iqc_clock_gate.sv",
    "rtl/iqc_sincos_rom.sv",
    "rtl/iqc_derotator.sv",
    "rtl/iqc_wl_fir.sv",
    "rtl/iqc_slicer.sv",
    "rtl/iqc_lms_grad.sv",
    "rtl/iqc_tile.sv",
    "rtl/iqc_sync.sv",
    "rtl/iqc_reset_sync.sv",
    "rtl/iqc_handshake.sv",
    "rtl/iqc_feeder.sv",
    "rtl/iqc_ring.sv",
    "rtl/iqc_reduce.sv",
    "rtl/iqc_tap_acc.sv",
    "rtl/iqc_loop_filter.sv",
    "rtl/iqc_nco.sv",
    "rtl/iqc_tx_pipe.sv",
    "rtl/iqc_settings.sv",
    "rtl/iqc_apb_regs.sv",
    "rtl/iqc_capture_ram.sv",
    "rtl/iqc_capture.sv",
    "rtl/iqc_history_ram.sv",
    "rtl/iqc_history.sv",
    "rtl/iqc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "apb_pclk",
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
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iqc_tb",
    "files": [
      "tb/iqc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=qpsk",
      "+test=bubbles",
      "+test=resets",
      "+test=first_access",
      "+test=apb",
      "+test=capture",
      "+test=history",
      "+test=tracking",
      "+test=tx",
      "+test=handshake",
      "+test=pointer_cut"
    ]
  },
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "iqc_tile"
  ],
  "flow": {
    "config": "flow/iqc_top/config.mk",
    "sdc": [
      "constraints/iqc_top_func.sdc"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/iqc_model.py",
  "platform": "asap7",
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
