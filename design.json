{
  "top": "lre",
  "files": [
    "rtl/lre_pkg.sv",
    "rtl/ack_crossing.sv",
    "rtl/ack_receiver.sv",
    "rtl/capture.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/commit_gate.sv",
    "rtl/crc32_update.sv",
    "rtl/lre.sv",
    "rtl/occ.sv",
    "rtl/packer.sv",
    "rtl/reg_bridge.sv",
    "rtl/region_table.sv",
    "rtl/reset_sync.sv",
    "rtl/retire.sv",
    "rtl/ring_node.sv",
    "rtl/scheduler.sv",
    "rtl/snoop_frontend.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/tx_crossing.sv",
    "rtl/version_ties.sv"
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
      "tb/macros/fakeram_256x128.sv",
      "tb/macros/fakeram_256x64.sv",
      "tb/cells/*.sv",
      "cells/*.sv",
      "model/lre_model.sv",
      "tb/ring_master.sv",
      "tb/lre_tb.sv"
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
  "model": "model/lre_model.sv",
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
