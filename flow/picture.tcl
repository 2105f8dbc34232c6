# Layout picture from a stage's DEF: cells, macros, blockages and pins, without the power grid

source [file join [file dirname [info script]] settings.tcl]

read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach tag $vt_tags {
    read_lef [file join $platform_dir lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
}
foreach master $macro_masters {
    read_lef [file join $platform_dir lef $master.lef]
}
read_def $::env(PICTURE_DEF)

set options {}
foreach control {Nets/Power Nets/Ground} {
    lappend options -display_option [list $control false]
}
# Microns per pixel
set resolution 0.2
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution {*}$options $::env(PICTURE_PNG)
