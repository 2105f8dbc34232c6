# Proof job of a mutant against the RTL: tclsh job.tcl JOB STAGES THREADS BUDGET LIBERTY..
lassign $argv job stages threads budget
set liberty [lrange $argv 4 end]

set out [open $job w]
puts $out "input_paths:"
puts $out "  - \['in/golden.v', 'in/golden.v.boxes'\]"
puts $out "  - \['in/candidate.v', 'in/golden.v.boxes'\]"
puts $out "verilog_design1_top: 'line_scheduler'"
puts $out "verilog_design2_top: 'line_scheduler'"
puts $out "liberty_files: \[[join [lmap file $liberty {string cat ' $file '}] {, }]\]"

# Registers are free and both designs start from the two resets, so a claim holds for every state that
# the block can reach, not for every power-up state
puts $out "mode: reset"
puts $out "reset: {rst_n: 0, ring_rst_n: 0}"
puts $out "reset_cycles: 4"
puts $out "golden_x: dont_care"
puts $out "coarse_cells: true"
puts $out "clock: \['clk', 'ring_clk'\]"
puts $out "control_rule: off"

# The tag table's clock gates are cells, whose enable pins the checker would otherwise compare as outputs
puts $out "clock_gates: as_enables"
puts $out "hints: \['$stages'\]"
puts $out "threads: $threads"
puts $out "budget_wall_s: $budget"
puts $out "report_json: 'report.json'"
puts $out "log_file: 'eqcheck.log'"
close $out
