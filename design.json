{
  "top": "line_scheduler",
  "files": [
    "rtl/line_scheduler_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/read_bound.sv",
    "rtl/regfile_128x64_wrapper.sv",
    "rtl/sram_256x64_wrapper.sv",
    "rtl/sram_64x256_wrapper.sv",
    "rtl/lowest_set_bit.sv",
    "rtl/rank_select.sv",
    "rtl/rank_stage.sv",
    "rtl/die_rank_tree.sv",
    "rtl/ingress.sv",
    "rtl/group_table.sv",
    "rtl/mshr_file.sv",
    "rtl/die_tracker.sv",
    "rtl/issue_picker.sv",
    "rtl/column_sequencer.sv",
    "rtl/command_port.sv",
    "rtl/return_path.sv",
    "rtl/ring_node.sv",
    "rtl/config_sync.sv",
    "rtl/mbist_controller.sv",
    "rtl/line_scheduler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
      "constraints/func.sdc",
      "constraints/shift.sdc",
      "constraints/mbist.sdc",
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
