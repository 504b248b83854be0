{
  "top": "cashew_rx",
  "files": [
    "rtl/rx_pkg.sv",
    "rtl/cashew_rx.sv",
    "rtl/rx_capture.sv",
    "rtl/rx_capture_cordic.sv",
    "rtl/rx_capture_fifo.sv",
    "rtl/rx_clock_gate.sv",
    "rtl/rx_clock_mux.sv",
    "rtl/rx_clocks.sv",
    "rtl/rx_core.sv",
    "rtl/rx_corr_lane.sv",
    "rtl/rx_correlator.sv",
    "rtl/rx_correlator_combiner.sv",
    "rtl/rx_correlator_refs.sv",
    "rtl/rx_correlator_tap.sv",
    "rtl/rx_demapper.sv",
    "rtl/rx_demod.sv",
    "rtl/rx_detector.sv",
    "rtl/rx_detector_cordic.sv",
    "rtl/rx_fft.sv",
    "rtl/rx_fft_angle.sv",
    "rtl/rx_fft_cmul.sv",
    "rtl/rx_fft_twiddle.sv",
    "rtl/rx_host.sv",
    "rtl/rx_mbist.sv",
    "rtl/rx_spi_regs.sv",
    "rtl/rx_sram_1p256x32.sv",
    "rtl/rx_sram_1p256x64.sv",
    "rtl/rx_sram_2p512x32.sv",
    "rtl/rx_sync.sv",
    "rtl/rx_sync_reset.sv",
    "rtl/rx_tap.sv",
    "rtl/rx_viterbi.sv",
    "rtl/rx_viterbi_acs.sv",
    "rtl/rx_viterbi_best.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "smp_clk",
      "period_ns": 93.75,
      "target_ns": 93.75
    },
    {
      "port": "jtag_tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cashew_rx_tb",
    "files": [
      "tb/cashew_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=alldetect",
      "+test=lowsnr",
      "+test=load",
      "+test=bist",
      "+test=jtag",
      "+test=spi",
      "+test=resets",
      "+test=blind",
      "+test=testmode",
      "+test=faults"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/chip.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_rate_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
