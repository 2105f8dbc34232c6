# Equivalence job, written from the reference's findings
lassign $argv job stages threads budget scan findings
set liberty [lrange $argv 6 end]

# Listed x sources of the reference
# With NUM_DIES = 24 the die index (5 bits) and the die-plane index (7 bits) can pass the end of these
# arrays, and the RTL gives x there. The job takes every x of the reference as a don't-care, so any other
# x source, or any finding not read here, stops the job until it is listed here, with its reason in
# tools/README.rst.
set reads_past_end {
    rtl/group_table.sv {open_valid open_group}
    rtl/die_tracker.sv {least_deadline queue_overdue queue_pinned nonempty head multiple service_deadline
        service_overdue service_pinned minimum_stale die_issuing}
    rtl/die_rank_tree.sv {die_available}
    rtl/issue_picker.sv {queue_nonempty queue_head}
    rtl/column_sequencer.sv {joined_mask joined_group}
}
set x_signals {
    {Const in line_scheduler}
    {Index in line_scheduler}
    u_group_table.pointer_valid
    u_group_table.pointer_group
    u_issue_picker.pick_nonempty
    u_issue_picker.pick_heads
}

set unlisted {}
set file [open $findings]
foreach line [split [read $file] \n] {
    if {$line eq ""} {
        continue
    }
    if {![regexp {^(\S+) ?(.*)$} $line -> kind place]} {
        lappend unlisted $line
        continue
    }
    switch -- $kind {
        wire - memory - module - file - box {
        }
        x {
            if {$place ni $x_signals} {
                lappend unlisted $line
            }
        }
        warning {
            if {$scan && $place eq "the output scan_out is left out"} {
                continue
            }
            # A patched copy of the RTL lies in a build folder, so the source is matched from its rtl/ folder on.
            if {![regexp {^(?:\S*/)?(rtl/[^/:]+):[0-9]+: this read of (\S+) can pass the end } $place -> source array]
                || ![dict exists $reads_past_end $source] || $array ni [dict get $reads_past_end $source]} {
                lappend unlisted $line
            }
        }
        default {
            lappend unlisted $line
        }
    }
}
close $file
if {[llength $unlisted]} {
    puts stderr "[llength $unlisted] findings of the reference are not listed as don't-care:"
    puts stderr [join [lrange $unlisted 0 19] \n]
    exit 1
}

# Job
set out [open $job w]
puts $out "input_paths:"
puts $out "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $out "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts $out "verilog_design1_top: 'line_scheduler'"
puts $out "verilog_design2_top: 'line_scheduler'"
puts $out "liberty_files: \[[join [lmap file $liberty {string cat ' $file '}] {, }]\]"
puts $out "mode: replace"
puts $out "golden_x: dont_care"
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
