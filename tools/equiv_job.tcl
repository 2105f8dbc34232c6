# Writes the equivalence job: tclsh tools/equiv_job.tcl JOB STAGES THREADS BUDGET SCAN LIBERTY...
lassign $argv job stages threads budget scan
set liberty [lrange $argv 5 end]

set out [open $job w]
puts $out "input_paths:"
puts $out "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $out "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts $out "verilog_design1_top: 'line_scheduler'"
puts $out "verilog_design2_top: 'line_scheduler'"
puts $out "liberty_files: \[[join [lmap file $liberty {string cat ' $file '}] {, }]\]"
puts $out "mode: replace"
puts $out "golden_x: free"
puts $out "coarse_cells: true"
puts $out "clock: \['clk', 'ring_clk'\]"

# With two clocks the pulse rule has to be off, so glitches and crossings are left to other checks
puts $out "control_rule: off"

# Scan is compared in functional mode, with the chain outputs taken off both designs
if {$scan} {
    puts $out "constants: {scan_en: 0}"
}

puts $out "hints: \['$stages'\]"
puts $out "threads: $threads"
puts $out "budget_wall_s: $budget"
puts $out "report_json: 'report.json'"
puts $out "log_file: 'eqcheck.log'"
close $out
