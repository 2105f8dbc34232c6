{
  "top": "line_scheduler",
  "files": [
    "build/eco/rtl/line_scheduler_pkg.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/sync_cell.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/read_bound.sv",
    "build/eco/rtl/regfile_128x64_wrapper.sv",
    "build/eco/rtl/sram_256x64_wrapper.sv",
    "build/eco/rtl/sram_64x256_wrapper.sv",
    "build/eco/rtl/lowest_set_bit.sv",
    "build/eco/rtl/rank_select.sv",
    "build/eco/rtl/rank_stage.sv",
    "build/eco/rtl/die_rank_tree.sv",
    "build/eco/rtl/ingress.sv",
    "build/eco/rtl/group_table.sv",
    "build/eco/rtl/mshr_file.sv",
    "build/eco/rtl/die_tracker.sv",
    "build/eco/rtl/issue_picker.sv",
    "build/eco/rtl/column_sequencer.sv",
    "build/eco/rtl/command_port.sv",
    "build/eco/rtl/return_path.sv",
    "build/eco/rtl/ring_node.sv",
    "build/eco/rtl/config_sync.sv",
    "build/eco/rtl/mbist_controller.sv",
    "build/eco/rtl/line_scheduler.sv"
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
      "build/eco/tb/bench_pkg.sv",
      "build/eco/tb/reference_model.sv",
      "build/eco/tb/host_agent.sv",
      "build/eco/tb/channel_model.sv",
      "build/eco/tb/ring_master.sv",
      "build/eco/tb/scoreboard.sv",
      "build/eco/tb/line_scheduler_tb.sv"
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
  "model": "build/eco/tb/reference_model.sv",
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
