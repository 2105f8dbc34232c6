# Every standard cell's output drives a load or a port

set misses 0

proc item {ok message} {
    global misses
    puts "[expr {$ok ? "PASS" : "MISS"}] loads $message"
    if {!$ok} {
        incr misses
    }
}

proc finish {} {
    global misses
    exit [expr {$misses > 0}]
}

# Anything that can't be read ends the check as a miss.
if {[catch {
    foreach name {CHECK_DEF CHECK_SETTINGS} {
        if {![info exists ::env($name)] || ![file readable $::env($name)]} {
            error "$name is unset or unreadable"
        }
    }
    source $::env(CHECK_SETTINGS)
    read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
    foreach tag $vt_tags {
        read_lef [file join $platform_dir lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
    }
    foreach master $macro_masters {
        read_lef [file join $platform_dir lef $master.lef]
    }
    read_def $::env(CHECK_DEF)
} message]} {
    item 0 "inputs: $message"
    finish
}
set block [ord::get_db_block]

# Outputs without a load
# A cell counts as unloaded when no output of it reaches an input pin of another cell or a port. Fill, decap and
# taps have no outputs and are left out.
set cells 0
set unloaded {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {BLOCK CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            set loaded 1
        }
        foreach other [$net getITerms] {
            if {$other ne $iterm && [$other getIoType] in {INPUT INOUT}} {
                set loaded 1
            }
        }
    }
    if {!$outputs} {
        continue
    }
    incr cells
    if {!$loaded} {
        lappend unloaded "[$inst getName] ([$master getName])"
    }
}

if {!$cells} {
    item 0 "no standard cell with an output in $::env(CHECK_DEF)"
    finish
}
foreach name [lrange $unloaded 0 19] {
    puts "  unloaded: $name"
}
item [expr {![llength $unloaded]}] "[llength $unloaded] of $cells cells with outputs drive no load"
finish
