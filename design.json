{
  "top": "goldfinch_lba",
  "files": [
    "rtl/goldfinch_lba.v",
    "rtl/agent_pipeline.v",
    "rtl/tracker.v",
    "rtl/line_cache.v",
    "rtl/atomic_unit.v",
    "rtl/waiter_manager.v",
    "rtl/release_ctrl.v",
    "rtl/host_port.v",
    "rtl/skid_buffer.v",
    "rtl/tile_port.v",
    "rtl/request_queue.v",
    "rtl/grant_queue.v",
    "rtl/reg_block.v",
    "rtl/clock_reset.v",
    "rtl/clock_mux.v",
    "rtl/clock_gate.v",
    "rtl/reset_sync.v",
    "rtl/sram_128x64.v",
    "rtl/sram_256x128.v",
    "rtl/sram_256x34.v",
    "rtl/sram_256x32.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_half_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "goldfinch_lba_tb",
    "files": [
      "tb/lba_tb_pkg.sv",
      "tb/lba_tests_pkg.sv",
      "tb/lba_host_model.sv",
      "tb/lba_tile_stop.sv",
      "tb/lba_ahb_master.sv",
      "tb/goldfinch_lba_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "plusargs": [
      "+test=workload",
      "+test=hazards,victim_grant",
      "+test=protocol",
      "+test=waiters,walk_generations",
      "+test=credits",
      "+test=handoff_reset",
      "+test=resets",
      "+test=resets +seed=8",
      "+test=resets +seed=14",
      "+test=registers,cas_pairing",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/lba_tb_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeram7_256x34",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/goldfinch_lba_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_rate_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
