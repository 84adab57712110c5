{
  "top": "zurna_hag",
  "files": [
    "rtl/zurna_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/table_ram.sv",
    "rtl/fifo_ram.sv",
    "rtl/chain_decoder.sv",
    "rtl/chain_rebase.sv",
    "rtl/cal_lane.sv",
    "rtl/reorder_buffer.sv",
    "rtl/merge_node.sv",
    "rtl/merge_tree.sv",
    "rtl/depth_unit.sv",
    "rtl/output_fifo.sv",
    "rtl/reg_bridge.sv",
    "rtl/reg_file.sv",
    "rtl/zurna_hag.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zurna_hag_tb",
    "files": [
      "tb/zurna_hag_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=contention",
      "+test=ordering",
      "+test=references",
      "+test=errors",
      "+test=stalls",
      "+test=registers",
      "+test=resets",
      "+test=mixed",
      "+test=limits",
      "+test=counters"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/zurna_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
