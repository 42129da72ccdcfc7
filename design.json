{
  "top": "strait_brf",
  "files": [
    "rtl/brf_pkg.sv",
    "rtl/brf_sync.sv",
    "rtl/brf_cg.sv",
    "rtl/brf_clkmux.sv",
    "rtl/brf_sram_256x32.sv",
    "rtl/brf_sram_256x64.sv",
    "rtl/brf_sram_64x64.sv",
    "rtl/brf_rx_fifo.sv",
    "rtl/brf_rx.sv",
    "rtl/brf_stream.sv",
    "rtl/brf_store.sv",
    "rtl/brf_warp.sv",
    "rtl/brf_lane.sv",
    "rtl/brf_binner.sv",
    "rtl/brf_tx.sv",
    "rtl/brf_corr_sched.sv",
    "rtl/brf_corr_fetch.sv",
    "rtl/brf_corr_copy.sv",
    "rtl/brf_corr_load.sv",
    "rtl/brf_corr_colsamp.sv",
    "rtl/brf_corr_bfly.sv",
    "rtl/brf_corr_csa_tree.sv",
    "rtl/brf_corr_cmul.sv",
    "rtl/brf_corr_xpow.sv",
    "rtl/brf_corr_peak.sv",
    "rtl/brf_corr.sv",
    "rtl/brf_refit.sv",
    "rtl/brf_spi.sv",
    "rtl/brf_regs.sv",
    "rtl/brf_bist_collar.sv",
    "rtl/brf_bist.sv",
    "rtl/brf_clkrst.sv",
    "rtl/brf_core.sv",
    "rtl/strait_brf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "sens_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 80.0,
      "target_ns": 80.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "strait_brf_tb",
    "files": [
      "tb/strait_brf_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": {
      "workload": "+test=workload",
      "converge": "+test=converge",
      "refit_short": "+test=refit_short",
      "ref1": "+test=ref1",
      "handover": "+test=handover",
      "frame_starts": "+test=frame_starts",
      "flat": "+test=flat",
      "short": "+test=short",
      "resets": "+test=resets",
      "registers": "+test=registers",
      "bist": "+test=bist",
      "bist_stuck": "+test=bist_stuck +sram_stuck=u_strip_6.u_sram,u_coef_ram.u_sram +sram_stuck_addr=77 +sram_stuck_bit=13 +sram_stuck_value=1 +stuck_fail_bits=6,10 +sram_alias=u_scratch_ram.u_sram +sram_alias_addr=9 +sram_alias_to=40 +alias_fail_bit=12"
    }
  },
  "spec": "doc/specification.rst",
  "model": "model/gen_cases.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
