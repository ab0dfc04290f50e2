{
  "top": "bluffton_chip",
  "files": [
    "rtl/bluffton_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_inv.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x32.sv",
    "rtl/clock_reset.sv",
    "rtl/test_ctrl.sv",
    "rtl/west_rx.sv",
    "rtl/west_fifo.sv",
    "rtl/word_decode.sv",
    "rtl/hit_bcast.sv",
    "rtl/trig_queue.sv",
    "rtl/trig_bcast.sv",
    "rtl/region.sv",
    "rtl/column_fifo.sv",
    "rtl/column.sv",
    "rtl/builder.sv",
    "rtl/east_tx.sv",
    "rtl/spi_slave.sv",
    "rtl/csr.sv",
    "rtl/mbist.sv",
    "rtl/bluffton_core.sv",
    "rtl/bluffton_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.474, "target_ns": 8.474},
    {"port": "west_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "spi_sclk", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "bluffton_tb",
    "files": ["tb/bluffton_model.sv", "tb/bluffton_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency", "+test=expiry+first_hit+stale_wrap", "+test=spi+busy_seen", "+test=fifo_full", "+test=queue_full+window_wrap", "+test=late_hits", "+test=cut_words", "+test=bist", "+test=resets+spi_reset", "+test=shift+bist_abort+test_mode_exit", "+test=shift_load"]
  },
  "spec": "doc/spec.rst",
  "model": "tb/bluffton_model.sv",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_words_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
