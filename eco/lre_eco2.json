{
  "top": "lre",
  "files": [
    "build/eco2/src/rtl/lre_pkg.sv",
    "build/eco2/src/rtl/ack_crossing.sv",
    "build/eco2/src/rtl/ack_receiver.sv",
    "build/eco2/src/rtl/capture.sv",
    "build/eco2/src/rtl/clock_gate.sv",
    "build/eco2/src/rtl/clock_mux.sv",
    "build/eco2/src/rtl/commit_gate.sv",
    "build/eco2/src/rtl/crc32_update.sv",
    "build/eco2/src/rtl/lre.sv",
    "build/eco2/src/rtl/occ.sv",
    "build/eco2/src/rtl/packer.sv",
    "build/eco2/src/rtl/reg_bridge.sv",
    "build/eco2/src/rtl/region_table.sv",
    "build/eco2/src/rtl/reset_sync.sv",
    "build/eco2/src/rtl/retire.sv",
    "build/eco2/src/rtl/ring_node.sv",
    "build/eco2/src/rtl/scheduler.sv",
    "build/eco2/src/rtl/snoop_frontend.sv",
    "build/eco2/src/rtl/sram_256x128.sv",
    "build/eco2/src/rtl/sram_256x64.sv",
    "build/eco2/src/rtl/sync_2ff.sv",
    "build/eco2/src/rtl/tx_crossing.sv",
    "build/eco2/src/rtl/version_ties.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "clk_net",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "clk_cfg",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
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
      "port": "rst_net_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lre_tb",
    "files": [
      "build/eco2/src/tb/macros/fakeram_256x128.sv",
      "build/eco2/src/tb/macros/fakeram_256x64.sv",
      "build/eco2/src/tb/cells/*.sv",
      "build/eco2/src/cells/*.sv",
      "build/eco2/src/model/lre_model.sv",
      "build/eco2/src/tb/ring_master.sv",
      "build/eco2/src/tb/lre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=loss",
      "+test=regions",
      "+test=ring",
      "+test=resets",
      "+test=commitwrap",
      "+test=oneline +seed=11",
      "+test=control",
      "+test=bridge",
      "+test=random +seed=1",
      "+test=replays"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco2/src/model/lre_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lre_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_lines_per_10_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
