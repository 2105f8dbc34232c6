# Scan chains traced through the netlist, as figures for the scan flush and scan capture testbenches

# A chain that breaks, loses a flop or differs from the chain list is printed as a miss and counted in the
# include, so that the testbench fails on it. Only an unreadable input stops the script.

# A fifth argument also writes every traced flop in chain order, for the scan capture testbench.
if {[llength $argv] ni {4 5}} {
    puts stderr "usage: tclsh gate_chains.tcl NETLIST CHAIN_LIST OUT.svh OUT_REPORT ?OUT_FLOPS.svh?"
    exit 1
}
lassign $argv netlist_file chain_file include_file report_file flops_file

proc fail {message} {
    puts stderr "gate_chains: $message"
    exit 1
}

proc read_text {path} {
    if {![file readable $path]} {
        fail "can't read $path"
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# Chain list
set chain_lines [split [string trim [read_text $chain_file]] "\n"]
if {![regexp {^chain\s+clock\s+length\s+first\s+last\s*$} [lindex $chain_lines 0]]} {
    fail "$chain_file: unexpected header '[lindex $chain_lines 0]'"
}
set listed {}
foreach line [lrange $chain_lines 1 end] {
    if {![regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$} $line -> index clock length first last]} {
        fail "$chain_file: can't parse '$line'"
    }
    if {[dict exists $listed $index]} {
        fail "$chain_file: chain $index listed twice"
    }
    dict set listed $index [list $clock $length [string map {\\ {}} $first] [string map {\\ {}} $last]]
}

# Netlist
# Only the cells that can carry a chain or a clock are kept: scan flops, buffers, inverters and clock gates.
set text [read_text $netlist_file]
if {![regexp {input\s+\[(\d+):0\]\s+scan_in\s*;} $text -> scan_msb]} {
    fail "$netlist_file: no scan_in port"
}
set chain_count [expr {$scan_msb + 1}]

set driver [dict create]
set flop_si [dict create]
set flop_clk [dict create]
set cell_pattern {^\s*((?:SDFH|BUF|HB|INV|CKINV|ICG)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$}
set pin_pattern {\.([A-Za-z0-9_]+)\(\s*(\\\S+|[^\s(){},]+)\s*\)}
set statements 0
foreach statement [split $text ";"] {
    incr statements
    if {![regexp $cell_pattern $statement -> master name body]} {
        continue
    }
    set name [string trimleft $name \\]
    set pins [dict create]
    foreach {-> pin net} [regexp -all -inline $pin_pattern $body] {
        dict set pins $pin [string trimleft $net \\]
    }
    switch -glob $master {
        SDFH* {
            foreach pin {QN SI CLK} {
                if {![dict exists $pins $pin]} {
                    fail "$netlist_file: scan flop $name has no $pin connection"
                }
            }
            dict set driver [dict get $pins QN] [list flop $name]
            dict set flop_si $name [dict get $pins SI]
            dict set flop_clk $name [dict get $pins CLK]
        }
        ICG* {
            if {[dict exists $pins GCLK] && [dict exists $pins CLK]} {
                dict set driver [dict get $pins GCLK] [list gate $name [dict get $pins CLK]]
            }
        }
        INV* - CKINV* {
            if {[dict exists $pins Y] && [dict exists $pins A]} {
                dict set driver [dict get $pins Y] [list inverter $name [dict get $pins A]]
            }
        }
        default {
            if {[dict exists $pins Y] && [dict exists $pins A]} {
                dict set driver [dict get $pins Y] [list buffer $name [dict get $pins A]]
            }
        }
    }
}
unset text
if {[dict size $flop_si] == 0} {
    fail "$netlist_file: no scan flops found in $statements statements"
}

# Clock port of a net, through buffers, inverters and clock gates
set clock_of [dict create]
proc clock_port {net} {
    global driver clock_of
    set seen {}
    set start $net
    while {![dict exists $clock_of $net]} {
        if {$net in {clk ring_clk}} {
            dict set clock_of $net $net
            break
        }
        if {![dict exists $driver $net] || [lindex [dict get $driver $net] 0] eq "flop" || $net in $seen} {
            dict set clock_of $net "none"
            break
        }
        lappend seen $net
        set net [lindex [dict get $driver $net] 2]
    }
    set port [dict get $clock_of $net]
    foreach visited $seen {
        dict set clock_of $visited $port
    }
    return $port
}

# Chains, traced from scan_out back to scan_in
set misses 0
set report {}
proc miss {message} {
    global misses report
    incr misses
    lappend report "MISS $message"
    puts "MISS $message"
}

set on_chain [dict create]
set chain_flops [dict create]
set traced_length {}
set traced_inverts {}
set listed_length {}
set on_ring {}
for {set index 0} {$index < $chain_count} {incr index} {
    if {![dict exists $listed $index]} {
        miss "chain $index: not in the chain list"
        lassign {clk 0 "" ""} listed_clock length first last
    } else {
        lassign [dict get $listed $index] listed_clock length first last
    }
    lappend listed_length $length
    lappend on_ring [expr {$listed_clock eq "ring_clk"}]

    set net "scan_out\[$index\]"
    set order {}
    set order_inverts {}
    set inverters 0
    set buffers 0
    set seen {}
    set broken ""
    while {$net ne "scan_in\[$index\]"} {
        if {$net in $seen} {
            set broken "loops at net $net"
            break
        }
        lappend seen $net
        if {![dict exists $driver $net]} {
            set broken "net $net has no scan flop, buffer or inverter as driver"
            break
        }
        set source [dict get $driver $net]
        switch [lindex $source 0] {
            flop {
                set flop [lindex $source 1]
                set order_inverts [linsert $order_inverts 0 [expr {([llength $order] + $inverters) % 2}]]
                set order [linsert $order 0 $flop]
                dict lappend on_chain $flop $index
                set net [dict get $flop_si $flop]
            }
            inverter {
                incr inverters
                set net [lindex $source 2]
            }
            buffer {
                incr buffers
                set net [lindex $source 2]
            }
            default {
                set broken "net $net is driven by clock gate [lindex $source 1]"
                break
            }
        }
    }

    set count [llength $order]
    # Every scan flop inverts, since the cell has only QN
    set inverts [expr {($count + $inverters) % 2}]
    if {$broken ne ""} {
        miss "chain $index: $broken, after $count flops"
        set count 0
    }
    lappend traced_length $count
    if {$count} {
        dict set chain_flops $index [list $order $order_inverts]
    } else {
        dict set chain_flops $index {{} {}}
    }
    lappend traced_inverts $inverts
    if {$count != $length} {
        miss "chain $index: $count scan flops traced in the netlist, $length in the chain list"
    }
    if {$count && ([lindex $order 0] ne $first || [lindex $order end] ne $last)} {
        miss "chain $index: runs from [lindex $order 0] to [lindex $order end], the list names $first to $last"
    }
    set clocks [dict create]
    foreach flop $order {
        dict incr clocks [clock_port [dict get $flop_clk $flop]]
    }
    dict for {port flops} $clocks {
        if {$port ne $listed_clock} {
            miss "chain $index: $flops flops on clock '$port', the list gives $listed_clock"
        }
    }
    lappend report [format "chain %2d  clock %-8s  listed %5d  traced %5d  buffers %3d  inverters %2d  output %s" \
        $index $listed_clock $length $count $buffers $inverters [expr {$inverts ? "inverted" : "true"}]]
}
foreach index [dict keys $listed] {
    if {$index >= $chain_count} {
        miss "chain $index: listed, but the netlist has scan_in\[$scan_msb:0\] only"
    }
}

# Scan flops on no chain or on several
set off_chain {}
foreach flop [dict keys $flop_si] {
    if {![dict exists $on_chain $flop]} {
        lappend off_chain $flop
    } elseif {[llength [dict get $on_chain $flop]] > 1} {
        miss "$flop: on chains [dict get $on_chain $flop]"
    }
}
if {[llength $off_chain]} {
    miss "[llength $off_chain] scan flops on no chain, such as [lrange [lsort $off_chain] 0 2]"
}
lappend report "scan flops in the netlist: [dict size $flop_si], on chains: [dict size $on_chain], misses: $misses"

# Outputs
set channel [open $report_file w]
puts $channel [join $report "\n"]
close $channel

set channel [open $include_file w]
puts $channel "// Generated by scripts/gate_chains.tcl from [file tail $netlist_file] and [file tail $chain_file]"
puts $channel "localparam int CHAIN_COUNT = $chain_count;"
puts $channel "localparam int LISTED_LENGTH \[CHAIN_COUNT\] = '{[join $listed_length {, }]};"
puts $channel "localparam int TRACED_LENGTH \[CHAIN_COUNT\] = '{[join $traced_length {, }]};"
puts $channel "localparam bit TRACED_INVERTS \[CHAIN_COUNT\] = '{[join $traced_inverts {, }]};"
puts $channel "localparam bit ON_RING_CLOCK \[CHAIN_COUNT\] = '{[join $on_ring {, }]};"
puts $channel "localparam int STRUCTURE_MISSES = $misses;"
close $channel

# Flops in chain order
# Position 0 is next to scan_in. Bit k of OUTPUT_INVERTS is the parity of the inversions from flop k's QN to scan_out.
if {$flops_file ne ""} {
    set longest 1
    foreach length $traced_length {
        if {$length > $longest} {
            set longest $length
        }
    }
    set channel [open $flops_file w]
    puts $channel "// Generated by scripts/gate_chains.tcl from [file tail $netlist_file] and [file tail $chain_file]"
    puts $channel "localparam int LONGEST_TRACED = $longest;"
    set masks {}
    for {set index 0} {$index < $chain_count} {incr index} {
        set bits [lreverse [lindex [dict get $chain_flops $index] 1]]
        lappend masks "$longest'b[string repeat 0 [expr {$longest - [llength $bits]}]][join $bits {}]"
    }
    puts $channel "localparam bit \[LONGEST_TRACED-1:0\] OUTPUT_INVERTS \[CHAIN_COUNT\] = '{[join $masks {, }]};"
    puts $channel "wire \[LONGEST_TRACED-1:0\] flop_qn \[CHAIN_COUNT\];"
    for {set index 0} {$index < $chain_count} {incr index} {
        set position 0
        foreach flop [lindex [dict get $chain_flops $index] 0] {
            puts $channel "assign flop_qn\[$index\]\[$position\] = dut.\\$flop .QN;"
            incr position
        }
    }
    close $channel
}

puts "gate_chains: [dict size $flop_si] scan flops, $chain_count chains traced, $misses misses"
