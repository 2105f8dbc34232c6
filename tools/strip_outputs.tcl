# Copy of a flat netlist whose named outputs become inner wires: tclsh tools/strip_outputs.tcl IN OUT TOP PORT...
lassign $argv source target top
set ports [lrange $argv 3 end]

set file [open $source]
set text [read $file]
close $file

# Port list of the top
set header [string map [list TOP $top] {module\s+TOP\s*\(([^;]*)\);}]
if {![regexp -indices $header $text -> range]} {
    error "no module $top in $source"
}
set names [lmap name [split [string range $text {*}$range] ,] {string trim $name}]

foreach port $ports {
    set index [lsearch -exact $names $port]
    if {$index < 0} {
        error "$top in $source has no port $port"
    }
    set names [lreplace $names $index $index]

    # Declarations follow the port list, so its range stays valid
    set output [string map [list PORT $port] {output\s*(\[[^\]]*\])?\s*PORT\s*;}]
    set wire [string map [list PORT $port] {wire\s*(\[[^\]]*\])?\s*PORT\s*;}]
    if {[regexp $wire $text]} {
        set replacement ""
    } else {
        set replacement "wire \\1 $port;"
    }
    if {![regsub $output $text $replacement text]} {
        error "$port is no output of $top in $source"
    }
}

set out [open $target w]
puts -nonewline $out [string replace $text {*}$range [join $names ", "]]
close $out
