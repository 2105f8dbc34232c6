# Scan flush bad input: one chain's scan_out moved to its last flop's scan input, cutting that flop out

lassign $argv netlist_file chain_file chain out_file

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# Last flop of the chain
set last ""
foreach line [lrange [split [string trim [read_text $chain_file]] "\n"] 1 end] {
    if {[regexp {^(\d+)\s+\S+\s+\d+\s+\S+\s+(\S+)\s*$} $line -> index name] && $index == $chain} {
        set last [string map {\\ {}} $name]
    }
}
if {$last eq ""} {
    puts stderr "scan case: chain $chain is not in $chain_file"
    exit 1
}

set text [read_text $netlist_file]

# Its scan input net
set flop_start [string first " \\$last " $text]
if {$flop_start < 0} {
    puts stderr "scan case: no instance $last in $netlist_file"
    exit 1
}
set flop_end [string first ";" $text $flop_start]
if {![regexp {\.SI\(\s*(\\\S+\s|[^\s()]+)\s*\)} [string range $text $flop_start $flop_end] -> scan_input]} {
    puts stderr "scan case: $last has no SI connection"
    exit 1
}

# The scan_out port buffer takes that net
set port_pin [string first ".Y(scan_out\[$chain\])" $text]
if {$port_pin < 0} {
    puts stderr "scan case: no cell drives scan_out\[$chain\]"
    exit 1
}
set buffer_start [expr {[string last ";" $text $port_pin] + 1}]
set buffer [string range $text $buffer_start $port_pin]
if {[regsub {\.A\([^)]*\)} $buffer ".A($scan_input)" cut_buffer] != 1} {
    puts stderr "scan case: the driver of scan_out\[$chain\] is not a buffer: [string trim $buffer]"
    exit 1
}
set text [string replace $text $buffer_start $port_pin $cut_buffer]

set channel [open $out_file w]
puts -nonewline $channel $text
close $channel
puts "scan case: scan_out\[$chain\] now takes [string trim $scan_input], the scan input of $last"
