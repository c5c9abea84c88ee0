{
  "top": "sector",
  "files": [
    "rtl/flop_fifo.sv",
    "rtl/sram_256x64.sv",
    "rtl/sector_hit_capture.sv",
    "rtl/bucket_writer.sv",
    "rtl/bucket_cache.sv",
    "rtl/search_sequencer.sv",
    "rtl/pair_scheduler.sv",
    "rtl/pair_test.sv",
    "rtl/triplet_builder.sv",
    "rtl/sector_count.sv",
    "rtl/sector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.35,
      "target_ns": 7.35
    },
    {
      "port": "clk_hit",
      "period_ns": 14.7,
      "target_ns": 14.7
    },
    {
      "port": "clk_bx",
      "period_ns": 29.4,
      "target_ns": 29.4
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_hit_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_bx_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "matcher_tb",
    "files": [
      "rtl/sync_bit.sv",
      "rtl/reset_sync.sv",
      "rtl/clock_gate.sv",
      "rtl/clock_mux.sv",
      "rtl/sram_256x48.sv",
      "rtl/clock_root.sv",
      "rtl/hit_input.sv",
      "rtl/time_correction.sv",
      "rtl/window_match.sv",
      "rtl/bunch_counter.sv",
      "rtl/hit_filing.sv",
      "rtl/dispatch_bus.sv",
      "rtl/triplet_merge.sv",
      "rtl/derandomizer.sv",
      "rtl/track_output.sv",
      "rtl/trigger_count.sv",
      "rtl/ring_node.sv",
      "rtl/status_counter.sv",
      "rtl/register_access.sv",
      "rtl/matcher.sv",
      "tb/matcher_model.sv",
      "tb/matcher_stimulus.sv",
      "tb/matcher_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_sector0",
    "plusargs": [
      "+test=workload",
      "+test=bcr",
      "+test=align",
      "+test=reset",
      "+test=reset_sweep",
      "+test=ring",
      "+test=split",
      "+test=latency",
      "+test=backpressure",
      "+test=busy",
      "+test=overload",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/matcher_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/sector_flow.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
