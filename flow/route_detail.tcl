# Detailed route on the global routes

source [file join [file dirname [info script]] common.tcl]

read_stage 5_1_grt
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Macro pin columns
# The router reaches a register file pin that sits beside the end of one of the macro's supply stripes
# (rdata_out[0]) with a via from above, whose enclosure then breaks the end-of-line spacing to the stripe. A
# blockage on the layer above each macro's pin column leaves every macro pin to a straight exit on its own
# layer, and is taken off once the routes are drawn.
set blockages {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set column {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer box
            dict lappend column $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    dict for {layer coordinates} $column {
        set xs [lmap {x0 y0 x1 y1} $coordinates { list $x0 $x1 }]
        set ys [lmap {x0 y0 x1 y1} $coordinates { list $y0 $y1 }]
        set above [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
        lappend blockages [odb::dbObstruction_create $block $above \
            [tcl::mathfunc::min {*}[join $xs]] [tcl::mathfunc::min {*}[join $ys]] \
            [tcl::mathfunc::max {*}[join $xs]] [tcl::mathfunc::max {*}[join $ys]]]
    }
}

# Detailed route
# A call that stops with markers left is followed by another, which goes on from its wires.
lassign $signal_layers bottom_layer top_layer
set drc_report [file join $results_dir 5_2_route.drc.rpt]
for {set round 1} {$round <= $route_rounds} {incr round} {
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $drc_report \
        -verbose 1
    set channel [open $drc_report]
    set markers [llength [lsearch -all [split [read $channel] \n] {violation type:*}]]
    close $channel
    puts "5_2_route: round $round, $markers router markers"
    if {$markers == 0} {
        break
    }
}

foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}

save_stage 5_2_route
