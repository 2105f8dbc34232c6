{
  "top": "line_scheduler",
  "files": [
    "build/grade_900/rtl/line_scheduler_pkg.sv",
    "build/grade_900/rtl/clock_gate.sv",
    "build/grade_900/rtl/sync_cell.sv",
    "build/grade_900/rtl/reset_sync.sv",
    "build/grade_900/rtl/read_bound.sv",
    "build/grade_900/rtl/regfile_128x64_wrapper.sv",
    "build/grade_900/rtl/sram_256x64_wrapper.sv",
    "build/grade_900/rtl/sram_64x256_wrapper.sv",
    "build/grade_900/rtl/lowest_set_bit.sv",
    "build/grade_900/rtl/rank_select.sv",
    "build/grade_900/rtl/rank_stage.sv",
    "build/grade_900/rtl/die_rank_tree.sv",
    "build/grade_900/rtl/ingress.sv",
    "build/grade_900/rtl/group_table.sv",
    "build/grade_900/rtl/mshr_file.sv",
    "build/grade_900/rtl/die_tracker.sv",
    "build/grade_900/rtl/issue_picker.sv",
    "build/grade_900/rtl/column_sequencer.sv",
    "build/grade_900/rtl/command_port.sv",
    "build/grade_900/rtl/return_path.sv",
    "build/grade_900/rtl/ring_node.sv",
    "build/grade_900/rtl/config_sync.sv",
    "build/grade_900/rtl/mbist_controller.sv",
    "build/grade_900/rtl/line_scheduler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "line_scheduler_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/reference_model.sv",
      "tb/host_agent.sv",
      "tb/channel_model.sv",
      "tb/ring_master.sv",
      "tb/scoreboard.sv",
      "tb/line_scheduler_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=merge",
      "+test=deadline",
      "+test=resources",
      "+test=errors",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_random",
      "+test=mbist",
      "+test=mbist_fault +mem_fault=fakeram7_64x256"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/reference_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/grade_900/func.sdc",
      "constraints/shift.sdc",
      "constraints/grade_900/mbist.sdc",
      "constraints/capture.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lines_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
