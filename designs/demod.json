{
  "top": "demod",
  "files": [
    "rtl/common/reset_sync.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_2p_256x32.sv",
    "rtl/common/sram_1p_256x16.sv",
    "rtl/common/sram_1p_256x32.sv",
    "rtl/demod/nco_mixer.sv",
    "rtl/demod/cic_decimator.sv",
    "rtl/demod/matched_filter.sv",
    "rtl/demod/costas_loop.sv",
    "rtl/demod/timing_loop.sv",
    "rtl/demod/lock_detect.sv",
    "rtl/demod/snr_estimator.sv",
    "rtl/demod/demod_regs.sv",
    "rtl/demod/demod.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tcdemod_tb",
    "files": [
      "rtl/common/sync_reset.sv",
      "rtl/top/regfile.sv",
      "rtl/top/channel_select.sv",
      "rtl/top/cltu_decoder.sv",
      "rtl/top/frame_output.sv",
      "rtl/top/tcdemod.sv",
      "tb/axi_lite_checker.sv",
      "tb/tcdemod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_demod0",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=timing_acq,timing_lock",
      "+test=doppler",
      "+test=dead_channel",
      "+test=relock_polarity",
      "+test=register_port",
      "+test=relock_all",
      "+test=reset_crossing,snr_lock",
      "+test=tap_reload,tap_clamp",
      "+test=mirror"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/README.rst",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/demod/setup.tcl",
    "sdc": [
      "constraints/demod_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ksym_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
