# Read bounds of the patched netlist, found by name and traced to their macro pins and control port

source [file join [file dirname [info script]] common.tcl]

read_physical_views
read_timing_views
read_verilog $::env(ECO_NETLIST)
link_design line_scheduler
set block [ord::get_db_block]

# Driver of a net, and the port behind a chain of buffers
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc port_behind_buffers {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Bound cells
# The database escapes the brackets of flattened names. Each is one gate between a macro's read pin and the wrapper's read data, with its other input on test_mode.
set lines {}
set masters {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(.+)\.u_read_bound\.gen_bit\\\[(\d+)\\\]\.u_cell$} $name -> wrapper bit]} {
        continue
    }
    set master [[$inst getMaster] getName]
    dict incr masters $master
    set driver [net_driver [[$inst findITerm A] getNet]]
    if {$driver eq "" || ![[[$driver getInst] getMaster] isBlock]} {
        error "eco_query: $name/A is not driven by a macro"
    }
    set macro [[$driver getInst] getName]
    set pin [[$driver getMTerm] getName]
    if {$macro ne "$wrapper.u_macro" || ![regexp "\\\[$bit\\\]\$" $pin]} {
        error "eco_query: $name/A comes from $macro/$pin"
    }
    set port [port_behind_buffers [[$inst findITerm B] getNet]]
    if {$port ne "test_mode"} {
        error "eco_query: $name/B comes from '$port', not test_mode"
    }
    set loads [expr {[llength [[[$inst findITerm Y] getNet] getITerms]] - 1}]
    lappend lines [join [list $name $master $macro $pin $port $loads] \t]
}

# The ten macros' read ports are 1,408 bits wide.
set expected 1408
if {[llength $lines] != $expected} {
    error "eco_query: [llength $lines] bound cells, $expected expected"
}

set channel [open $::env(ECO_PATCH) w]
puts $channel [join [list cell master macro pin control loads] \t]
puts $channel [join [lsort $lines] \n]
close $channel
puts "eco_query: [llength $lines] bound cells ([join [lmap {master count} $masters {expr {"$count $master"}}] {, }])"
