# Scan shift constraints for the hand-off views
set views_mode shift
source [file join [file dirname [info script]] views.sdc]
