# Legalised copy of the stitched database, for the CI floorplan check
source [file join [file dirname [info script]] common.tcl]

open_stage $::env(INPUT_DB)
detailed_placement
check_placement
save_stage
