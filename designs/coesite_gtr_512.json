{
  "top": "coesite_gtr_512",
  "files": [
    "rtl/gtr_pkg.sv",
    "rtl/coesite_gtr.sv",
    "rtl/coesite_gtr_512.sv",
    "rtl/gtr_access_check.sv",
    "rtl/gtr_async_fifo.sv",
    "rtl/gtr_bank.sv",
    "rtl/gtr_clock_gate.sv",
    "rtl/gtr_config_regs.sv",
    "rtl/gtr_core.sv",
    "rtl/gtr_decision.sv",
    "rtl/gtr_decision_queue.sv",
    "rtl/gtr_div3.sv",
    "rtl/gtr_event_merge.sv",
    "rtl/gtr_fill_table.sv",
    "rtl/gtr_ingress.sv",
    "rtl/gtr_interleave_strip.sv",
    "rtl/gtr_lru.sv",
    "rtl/gtr_migration_port.sv",
    "rtl/gtr_migration_table.sv",
    "rtl/gtr_noc_port.sv",
    "rtl/gtr_noc_side.sv",
    "rtl/gtr_noc_tracker.sv",
    "rtl/gtr_override.sv",
    "rtl/gtr_park_buffer.sv",
    "rtl/gtr_remap.sv",
    "rtl/gtr_reset_ctrl.sv",
    "rtl/gtr_reset_sync.sv",
    "rtl/gtr_secded_correct.sv",
    "rtl/gtr_secded_encode.sv",
    "rtl/gtr_secded_syndrome.sv",
    "rtl/gtr_skid.sv",
    "rtl/gtr_sram_256x34.sv",
    "rtl/gtr_sram_256x32.sv",
    "rtl/gtr_sram_256x64.sv",
    "rtl/gtr_sync.sv",
    "rtl/gtr_tier_port.sv",
    "rtl/gtr_window_match.sv",
    "rtl/gtr_writeback_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "noc_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "noc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "coesite_gtr_tb",
    "files": [
      "tb/gtr_ref_pkg.sv",
      "tb/gtr_bench_if.sv",
      "tb/gtr_bench_pkg.sv",
      "tb/coesite_gtr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "defines": [
      "GTR_SETS_512"
    ],
    "plusargs": [
      "+test=workload",
      "+test=misses_fills",
      "+test=interleave",
      "+test=migration",
      "+test=backpressure",
      "+test=ecc",
      "+test=reset_core",
      "+test=reset_noc",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=findings,drain_ack,uncached_commit,stale_frame",
      "+test=error_log"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/gtr_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
