{
  "top": "exedra_lsh",
  "files": [
    "rtl/exedra_lsh.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/test_clock_mux.sv",
    "rtl/lsh_apb_slave.sv",
    "rtl/lsh_reg_file.sv",
    "rtl/lsh_ingress.sv",
    "rtl/lsh_broadcast.sv",
    "rtl/lsh_request_store.sv",
    "rtl/lsh_cand_queue.sv",
    "rtl/lsh_fifo.sv",
    "rtl/lsh_merge.sv",
    "rtl/lsh_distance_unit.sv",
    "rtl/lsh_popcount.sv",
    "rtl/lsh_select.sv",
    "rtl/lsh_table.sv",
    "rtl/lsh_request_buffer.sv",
    "rtl/lsh_key_select.sv",
    "rtl/lsh_walker.sv",
    "rtl/lsh_cand_output.sv",
    "rtl/sram_512x64.sv",
    "rtl/clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "exedra_lsh_tb",
    "files": [
      "model/lsh_model.sv",
      "tb/lsh_bench_pkg.sv",
      "tb/exedra_lsh_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=rate +seed=12",
      "+test=full_load +seed=13",
      "+test=ordering +seed=2",
      "+test=bank_skew +seed=3",
      "+test=ratio +seed=4",
      "+test=config +seed=5",
      "+test=core_reset +seed=6",
      "+test=apb_reset +seed=7",
      "+test=pool_full +seed=8",
      "+test=backpressure +seed=9",
      "+test=random +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lsh_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "lsh_table"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/exedra_lsh/config.mk",
    "sdc": [
      "constraints/exedra_lsh.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
