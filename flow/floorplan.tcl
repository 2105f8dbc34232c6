# Floorplan: outline, macros, pins, taps and power grid

source [file join [file dirname [info script]] common.tcl]

read_physical_views
read_verilog $::env(FLOW_NETLIST)
link_design line_scheduler

set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc um {value} {
    return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc snap {value step} {
    return [expr {round(ceil($value / $step - 1e-9) * $step * 1000) / 1000.0}]
}

# Measured cell area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline
if {[llength $frozen_outline] == 2} {
    lassign $frozen_outline die_width die_height
} else {
    set die_height [snap [expr {sqrt(($cell_area + $macro_area) / $start_utilization / $aspect_ratio)}] $outline_step]
    set die_width [expr {$aspect_ratio * $die_height}]
}
set utilization [expr {($cell_area + $macro_area) / ($die_width * $die_height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, outline %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $die_width $die_height [expr {100.0 * $utilization}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
    -site $site_name
source [file join $platform_dir openRoad make_tracks.tcl]

# Macro rows
# Places macros west to east from x, each in its orientation, with the given gap after each but the last.
proc place_macro_row {instances x y orients gaps} {
    foreach inst $instances orient $orients gap [concat $gaps 0] {
        $inst setOrient $orient
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus FIRM
        set x [expr {$x + [um [[$inst getMaster] getWidth]] + $gap}]
    }
}

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    if {![llength $found]} {
        error "floorplan: no instance of $master_name"
    }
    return [lmap item [lsort -index 0 $found] { lindex $item 1 }]
}

proc edge_y {master_name die_height} {
    global macro_edge
    set height [um [[[ord::get_db] findMaster $master_name] getHeight]]
    return [expr {$macro_edge($master_name) eq "north" ? $die_height - $height : 0.0}]
}

proc row_width {instances gaps} {
    set width [tcl::mathop::+ {*}$gaps]
    foreach inst $instances {
        set width [expr {$width + [um [[$inst getMaster] getWidth]]}]
    }
    return $width
}

set centre_x [expr {$die_width / 2.0}]
set centre_y [expr {$die_height / 2.0}]

# Group table, north edge west of the centre
# Each bank's two macros face each other across a pin channel, and the banks stand back to back.
set tables [macros_of fakeregfile_128x64]
set table_gaps [list $table_channel 0 $table_channel]
set table_west [expr {$centre_x - $north_centre_gap / 2.0 - [row_width $tables $table_gaps]}]
place_macro_row $tables $table_west [edge_y fakeregfile_128x64 $die_height] {MY R0 MY R0} $table_gaps

# MSHR, north edge east of the centre
set entries [macros_of fakeram_256x64]
place_macro_row $entries [expr {$centre_x + $north_centre_gap / 2.0}] [edge_y fakeram_256x64 $die_height] \
    {MY R0} [list $entry_channel]

# Return buffer, south edge, two facing pairs back to back
set buffers [macros_of fakeram7_64x256]
set buffer_gaps [list $buffer_channel 0 $buffer_channel]
set buffer_west [expr {$centre_x - [row_width $buffers $buffer_gaps] / 2.0 + $south_block_offset}]
place_macro_row $buffers $buffer_west [edge_y fakeram7_64x256 $die_height] {MY R0 MY R0} $buffer_gaps

# Keep-outs
# A hard blockage holds the halo around every macro. The pin channel between the macros of a facing pair gets a
# soft blockage, so that global placement keeps logic out of it while repair and hold buffers may still go there.
set macros [concat $tables $entries $buffers]
foreach inst $macros {
    set box [$inst getBBox]
    set halo [dbu $macro_halo]
    odb::dbBlockage_create $block [expr {max(0, [$box xMin] - $halo)}] [expr {max(0, [$box yMin] - $halo)}] \
        [expr {min([dbu $die_width], [$box xMax] + $halo)}] [expr {min([dbu $die_height], [$box yMax] + $halo)}]
}
foreach {west east} [concat $tables $entries $buffers] {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set channel [odb::dbBlockage_create $block [expr {[$west_box xMax] + [dbu $macro_halo]}] [$west_box yMin] \
        [expr {[$east_box xMin] - [dbu $macro_halo]}] [$west_box yMax]]
    $channel setSoft
}

# Pins
# Ports are spread evenly over their part of the edge, alternating between the two layers of that direction.
set north_west_end $die_width
set north_east_start 0.0
foreach inst [concat $tables $entries] {
    set north_west_end [expr {min($north_west_end, [um [[$inst getBBox] xMin]])}]
    set north_east_start [expr {max($north_east_start, [um [[$inst getBBox] xMax]])}]
}
set part_span(west,upper) [list $centre_y $die_height]
set part_span(west,lower) [list 0.0 $centre_y]
set part_span(east,upper) [list $centre_y $die_height]
set part_span(east,lower) [list 0.0 $centre_y]
set part_span(north,west) [list 0.0 $north_west_end]
set part_span(north,east) [list $north_east_start $die_width]
set part_span(north,centre) [list [expr {$centre_x - $north_centre_gap / 2.0}] [expr {$centre_x + $north_centre_gap / 2.0}]]

set assigned {}
foreach group $pin_groups {
    lassign $group edge part patterns
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[dict exists $assigned $name] || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                dict set assigned $name $edge
                regexp {^([^\[]*)(?:\[([0-9]+)\])?$} $name -> base bit
                lappend names [list $base [expr {$bit eq "" ? -1 : $bit}] $name]
                break
            }
        }
    }
    if {![llength $names]} {
        error "floorplan: pin group $edge $part matches no port"
    }
    set names [lmap item [lsort -index 1 -integer [lsort -index 0 $names]] { lindex $item 2 }]
    lassign $part_span($edge,$part) low high
    set low [expr {$low + $pin_edge_margin}]
    set high [expr {$high - $pin_edge_margin}]
    set layers [expr {$edge eq "north" ? $pin_layers(vertical) : $pin_layers(horizontal)}]
    set step [expr {($high - $low) / [llength $names]}]
    set index 0
    foreach name $names {
        set along [expr {$low + ($index + 0.5) * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            west { set location [list 0 $along] }
            east { set location [list $die_width $along] }
            north { set location [list $along $die_height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}
foreach bterm [$block getBTerms] {
    if {![dict exists $assigned [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
        error "floorplan: port [$bterm getName] belongs to no pin group"
    }
}

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -starts_with GROUND
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach strap $core_straps {
    lassign $strap layer width pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}

# The first M9 strap is VSS, a quarter pitch east of a bump column, which sits on the die centre.
set quarter [expr {$top_strap_pitch / 4.0}]
set top_offset [expr {fmod($centre_x + $quarter, $top_strap_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -pitch $top_strap_pitch -offset $top_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch(M6_M7)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch(M8_M9)

# Macro grids
foreach master $macro_masters {
    define_pdn_grid -name $master -macro -cells $master -voltage_domains CORE -starts_with GROUND \
        -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
    foreach strap $macro_straps($master) {
        lassign $strap layer width pitch offset
        add_pdn_stripe -grid $master -layer $layer -width $width -pitch $pitch -offset $offset
    }
    add_pdn_connect -grid $master -layers {M4 M5}
    add_pdn_connect -grid $master -layers {M5 M6}
    add_pdn_connect -grid $master -layers {M6 M7} -cut_pitch $cut_pitch(M6_M7)
}

pdngen -dont_add_pins

# Bump pads
# Each bump becomes a pin of its net on the M9 straps under its pad, which are the only feed of the grid.
set rows [expr {int(floor(($centre_y - $bump_pad / 2.0) / $bump_pitch))}]
set columns [expr {int(floor(($centre_x - $bump_pad / 2.0) / $bump_pitch))}]
set top_layer [$tech findLayer M9]
set bump_count {VDD 0 VSS 0}
for {set row -$rows} {$row <= $rows} {incr row} {
    for {set column -$columns} {$column <= $columns} {incr column} {
        set net_name [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
        set x [expr {$centre_x + $column * $bump_pitch}]
        set y [expr {$centre_y + $row * $bump_pitch}]
        set net [$block findNet $net_name]
        set bterm [odb::dbBTerm_create $net "${net_name}_bump_[dict get $bump_count $net_name]"]
        dict incr bump_count $net_name
        $bterm setSigType [$net getSigType]
        $bterm setIoType INOUT
        set bpin [odb::dbBPin_create $bterm]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set strap_x [expr {([$box xMin] + [$box xMax]) / 2}]
                if {[$box getTechLayer] eq $top_layer && abs($strap_x - [dbu $x]) <= [dbu [expr {$bump_pad / 2.0}]]} {
                    odb::dbBox_create $bpin $top_layer [$box xMin] [dbu [expr {$y - $bump_pad / 2.0}]] \
                        [$box xMax] [dbu [expr {$y + $bump_pad / 2.0}]]
                }
            }
        }
        $bpin setPlacementStatus FIRM
        if {![llength [$bpin getBoxes]]} {
            error "floorplan: no M9 strap of $net_name under the bump at ($x, $y)"
        }
    }
}
puts "floorplan: [dict get $bump_count VDD] VDD and [dict get $bump_count VSS] VSS bumps"

# Checks
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -floorplanning
}

save_stage 1_floorplan
