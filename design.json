{
  "top": "humpback_tr",
  "files": [
    "rtl/humpback_pkg.sv",
    "rtl/humpback_tr.sv",
    "rtl/ahb_slave.sv",
    "rtl/regs.sv",
    "rtl/vld_in.sv",
    "rtl/quant_tables.sv",
    "rtl/dequant.sv",
    "rtl/requant.sv",
    "rtl/err_writeback.sv",
    "rtl/fetch.sv",
    "rtl/tile_seq.sv",
    "rtl/tile.sv",
    "rtl/ref_banks.sv",
    "rtl/matrix_store.sv",
    "rtl/inter_store.sv",
    "rtl/vlc_out.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_bits.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_sp_256x48.sv",
    "rtl/sram_sp_512x64.sv",
    "rtl/sram_tp_256x32.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "hclk",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "humpback_tb",
    "files": [
      "tb/humpback_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gop",
      "+test=matrices",
      "+test=extreme",
      "+test=interpolated",
      "+test=intra",
      "+test=resets,stalls,stop",
      "+test=resets,stalls,stop +seed=2",
      "+test=registers",
      "+test=fence"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/humpback_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/humpback_tr.flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
