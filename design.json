{
  "top": "ssa",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_ctrl.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/fig_in.sv",
    "rtl/clipper.sv",
    "rtl/sort8.sv",
    "rtl/bank_arbiter.sv",
    "rtl/merge_leaf.sv",
    "rtl/merge_node.sv",
    "rtl/merge_tree.sv",
    "rtl/sort_buffer.sv",
    "rtl/merge_writer.sv",
    "rtl/output_queue.sv",
    "rtl/subfield_table.sv",
    "rtl/interleave_order.sv",
    "rtl/shot_skid.sv",
    "rtl/interleaver.sv",
    "rtl/segment_control.sv",
    "rtl/reg_bridge.sv",
    "rtl/reg_file.sv",
    "rtl/ssa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0776,
      "target_ns": 1.0776
    },
    {
      "port": "clk_reg",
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
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ssa_tb",
    "files": [
      "tb/ssa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=slow",
      "+test=edges",
      "+test=registers",
      "+test=directed",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ssa_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/synth/config.mk",
    "sdc": [
      "constraints/ssa_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_shot",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
