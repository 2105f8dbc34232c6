# Scan: replace the flops by scan flops, enable on scan_en, scan input looped back until stitching

source [file join [file dirname [info script]] common.tcl]

read_stage 1_floorplan

set block [ord::get_db_block]
set scan_cell [[ord::get_db] findMaster $scan_master]

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Scan enable net
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

# Flops to replace
# The flops of the synchronizer wrappers stay plain flops and out of the chains.
set swapped 0
set kept {}
set domains {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![matches_any $master_name $scan_candidates]} {
        continue
    }
    set name [$inst getName]
    if {[matches_any $name $sync_registers]} {
        lappend kept $name
        continue
    }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_cell $name]
    $scan_flop setOrient $orient
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable_net
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    dict incr domains [clock_port_of [$scan_flop findITerm CLK]]
    incr swapped
}
global_connect

# Clock gates and the flops left out
set gates 0
set stray_gates {}
set left_out {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst findITerm GCLK] ne "NULL"} {
        incr gates
        if {[[$inst findITerm SE] getNet] ne $enable_net} {
            lappend stray_gates [$inst getName]
        }
    } elseif {[$master isSequential] && ![$master isBlock] && $master ne $scan_cell} {
        dict incr left_out [$master getName]
    }
}

set report [open [file join $results_dir 2_scan.rpt] w]
puts $report "scan flops: $swapped"
dict for {port count} $domains {
    puts $report "  on [expr {$port eq "" ? "no clock port" : $port}]: $count"
}
puts $report "synchronizer flops kept: [llength $kept]"
foreach name [lsort $kept] {
    puts $report "  $name"
}
puts $report "flops outside the chains, by cell:"
dict for {cell count} $left_out {
    puts $report "  $cell: $count"
}
puts $report "clock gates: $gates, with SE off scan_en: [llength $stray_gates]"
foreach name [lsort $stray_gates] {
    puts $report "  $name"
}
close $report
puts "scan: $swapped scan flops ([join [lmap {port count} $domains { list $port $count }] {, }]),\
    [llength $kept] synchronizer flops kept, $gates clock gates, [llength $stray_gates] with SE off scan_en"

if {[dict exists $domains ""]} {
    error "scan: [dict get $domains {}] scan flops reach no clock port"
}
if {[llength $stray_gates]} {
    error "scan: clock gates with SE off scan_en: [lrange $stray_gates 0 9]"
}

save_stage 2_scan
