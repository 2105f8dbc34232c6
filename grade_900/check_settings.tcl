# Layout settings of the 900 MHz grade in one file, for the checks that read a single settings file
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] settings.tcl]
