{
  "top": "fornax_lnk",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/dictionary_sram.v",
    "rtl/dictionary_bank.v",
    "rtl/mask_stage.v",
    "rtl/mask_select.v",
    "rtl/lane_compare.v",
    "rtl/lane_group.v",
    "rtl/matcher.v",
    "rtl/wide_counter.v",
    "rtl/loader.v",
    "rtl/sweep_controller.v",
    "rtl/resolver.v",
    "rtl/register_block.v",
    "rtl/core_handshake.v",
    "rtl/ring_node.v",
    "rtl/fornax_lnk.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.98,
      "target_ns": 0.98
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fornax_lnk_tb",
    "files": [
      "tb/neighbour_slice.sv",
      "tb/ring_node_model.sv",
      "tb/fornax_lnk_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=paced",
      "+test=framing",
      "+test=halo",
      "+test=restart",
      "+test=dictionary",
      "+test=tracks",
      "+test=selects",
      "+test=ring",
      "+test=registers",
      "+test=core_reset",
      "+test=ring_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fornax_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_event",
    "claimed": 256
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Fast Track Triggering for the CDF II Detector"
    ]
  }
}
