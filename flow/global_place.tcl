# Global placement, routability-driven, timing-driven on request
source [file join [file dirname [info script]] common.tcl]

open_stage $::env(INPUT_DB)
set_repair_dont_use

# The timing-driven loop takes over an hour at this size, so CI, which only
# checks the constraints, macros and supplies here, turns it off.
set placement_args [list -routability_driven -density $::env(PLACE_DENSITY)]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend placement_args -timing_driven
}
global_placement {*}$placement_args

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
save_stage
