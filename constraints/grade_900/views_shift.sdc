# Scan shift constraints for the hand-off views, the block's
source [file join [file dirname [info script]] .. views_shift.sdc]
