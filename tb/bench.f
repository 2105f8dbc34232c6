tb/bench_pkg.sv
tb/reference_model.sv
tb/host_agent.sv
tb/channel_model.sv
tb/ring_master.sv
tb/scoreboard.sv
tb/line_scheduler_tb.sv
