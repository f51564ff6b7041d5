{
  "top": "biarritz_seq",
  "files": [
    "rtl/biarritz_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_delay.sv",
    "rtl/sync_level.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_2p_512x16.sv",
    "rtl/chunk_parser.sv",
    "rtl/tsn_window.sv",
    "rtl/frag_assembler.sv",
    "rtl/link_table.sv",
    "rtl/stream_queues.sv",
    "rtl/egress_engine.sv",
    "rtl/chunk_buffer.sv",
    "rtl/axi_slave.sv",
    "rtl/csr.sv",
    "rtl/biarritz_seq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.55, "target_ns": 8.55},
    {"port": "s_axi_aclk", "period_ns": 17.1, "target_ns": 17.1}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "s_axi_aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "biarritz_seq_tb",
    "files": ["tb/biarritz_model.sv", "tb/biarritz_seq_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=small_chunks",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=reset_both",
      "+test=review_a",
      "+test=review_b",
      "+test=second_review",
      "+test=model_cases",
      "+test=backpressure",
      "+test=errors",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/biarritz_model.sv",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_ingress_mbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
