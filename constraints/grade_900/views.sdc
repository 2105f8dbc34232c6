# Functional constraints of the 900 MHz grade for the hand-off views
set views_mode_dir [file dirname [info script]]
source [file join $views_mode_dir .. views.sdc]
