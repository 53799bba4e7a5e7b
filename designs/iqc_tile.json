{
  "top": "iqc_tile",
  "files": [
    "rtl/iqc_pkg.sv",
    "rtl/iqc_clock_gate.sv",
    "rtl/iqc_sincos_rom.sv",
    "rtl/iqc_derotator.sv",
    "rtl/iqc_wl_fir.sv",
    "rtl/iqc_slicer.sv",
    "rtl/iqc_lms_grad.sv",
    "rtl/iqc_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "iqc_tb",
    "files": [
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
      "rtl/iqc_top.sv",
      "tb/iqc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile_0",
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
      "+test=tx"
    ]
  },
  "macros": [],
  "flow": {
    "config": "flow/iqc_tile/config.mk",
    "sdc": [
      "constraints/iqc_tile_func.sdc"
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
