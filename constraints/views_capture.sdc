# Scan capture constraints for the hand-off views
set views_mode capture
source [file join [file dirname [info script]] views.sdc]
