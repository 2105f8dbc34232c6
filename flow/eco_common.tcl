# Routing steps shared by the ECO's stages

# Macro pin columns
# As in the flow's detailed route, a blockage on the layer above each macro's pin column keeps every macro pin to
# a straight exit on its own layer. Returns the blockages, which the caller destroys once the routes are drawn.
proc macro_pin_blockages {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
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
    return $blockages
}

proc router_markers {report} {
    set channel [open $report]
    set markers [llength [lsearch -all [split [read $channel] \n] {violation type:*}]]
    close $channel
    return $markers
}

# Detailed route until no marker is left
# A net that keeps its wires can meet an unchanged neighbour, where the router keeps the neighbour's wire. After
# the plain rounds, the nets of each marker left lose their wires and are routed again. Needs the router's
# incremental session open. Fails the stage if a marker is left.
proc route_until_clean {name report} {
    global signal_layers route_rounds
    set block [ord::get_db_block]
    lassign $signal_layers bottom_layer top_layer
    for {set round 1} {$round <= $route_rounds} {incr round} {
        detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $report \
            -verbose 1
        set markers [router_markers $report]
        puts "$name: detailed route round $round, $markers router markers"
        if {$markers == 0} {
            return
        }
    }
    for {set round 1} {$markers > 0 && $round <= $route_rounds} {incr round} {
        set channel [open $report]
        set names [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
        close $channel
        foreach item $names {
            set net [$block findNet [string range $item 4 end]]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "$name: [llength $names] nets of the markers routed again, [route_edits]"
        detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $report \
            -verbose 1
        set markers [router_markers $report]
        puts "$name: marker round $round, $markers router markers"
    }
    if {$markers > 0} {
        error "$name: $markers router markers left"
    }
}
