{
  "top": "ssa",
  "files": [
    "build/m1/src/rtl/sync_cell.sv",
    "build/m1/src/rtl/reset_sync.sv",
    "build/m1/src/rtl/reset_ctrl.sv",
    "build/m1/src/rtl/clock_gate.sv",
    "build/m1/src/rtl/sram_256x128.sv",
    "build/m1/src/rtl/sram_256x32.sv",
    "build/m1/src/rtl/fig_in.sv",
    "build/m1/src/rtl/clipper.sv",
    "build/m1/src/rtl/sort8.sv",
    "build/m1/src/rtl/bank_arbiter.sv",
    "build/m1/src/rtl/merge_leaf.sv",
    "build/m1/src/rtl/merge_node.sv",
    "build/m1/src/rtl/merge_tree.sv",
    "build/m1/src/rtl/sort_buffer.sv",
    "build/m1/src/rtl/merge_writer.sv",
    "build/m1/src/rtl/output_queue.sv",
    "build/m1/src/rtl/subfield_table.sv",
    "build/m1/src/rtl/interleave_order.sv",
    "build/m1/src/rtl/shot_skid.sv",
    "build/m1/src/rtl/interleaver.sv",
    "build/m1/src/rtl/segment_control.sv",
    "build/m1/src/rtl/reg_bridge.sv",
    "build/m1/src/rtl/reg_file.sv",
    "build/m1/src/rtl/ssa.sv"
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
      "build/m1/src/tb/ssa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/cases_m1"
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
      "+test=reset_both",
      "+test=hold_sweep",
      "+test=control,hold_commit,hold_status,hold_long,hold_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/m1/src/model/ssa_model.py",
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
