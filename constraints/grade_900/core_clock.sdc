# Core period of the 900 MHz grade in ps, from the grade's design description
set design_file [file join [file dirname [info script]] .. .. grade_900 design.json]
set channel [open $design_file]
set design_text [read $channel]
close $channel
if {![regexp {"port":\s*"clk",\s*"period_ns":\s*([0-9.]+)} $design_text -> core_period_ns]} {
    error "no period of clk in $design_file"
}
set clk_period [expr {round($core_period_ns * 1000)}]
