# Memory BIST constraints for the hand-off views
set views_mode mbist
source [file join [file dirname [info script]] views.sdc]
