# Spare cells, then the fences released
# The spares find the dense units by their fences, so they go in first.
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] release_fences.tcl]
