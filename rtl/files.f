rtl/line_scheduler_pkg.sv
rtl/clock_gate.sv
rtl/sync_cell.sv
rtl/reset_sync.sv
rtl/read_bound.sv
rtl/regfile_128x64_wrapper.sv
rtl/sram_256x64_wrapper.sv
rtl/sram_64x256_wrapper.sv
rtl/lowest_set_bit.sv
rtl/rank_select.sv
rtl/rank_stage.sv
rtl/die_rank_tree.sv
rtl/ingress.sv
rtl/group_table.sv
rtl/mshr_file.sv
rtl/die_tracker.sv
rtl/issue_picker.sv
rtl/column_sequencer.sv
rtl/command_port.sv
rtl/return_path.sv
rtl/ring_node.sv
rtl/config_sync.sv
rtl/mbist_controller.sv
rtl/line_scheduler.sv
