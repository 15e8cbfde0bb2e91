# Hand-off views: abstract LEF, and the timing model of one corner
# Each corner is written in a session of its own, because with both corners
# loaded the fast model takes the slow corner's clock-to-output delays.
source [file join [file dirname [info script]] common.tcl]

set corner $::env(HANDOFF_CORNER)
set out $::env(STAGE_DIR)
if {$corner eq "slow"} {
  set libs [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]
} elseif {$corner eq "fast"} {
  set libs [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)]
} else {
  error "HANDOFF_CORNER must be slow or fast"
}

define_corners $corner
foreach lib $libs {
  read_liberty -corner $corner $lib
}
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_spef -corner $corner $::env(SPEF)

write_timing_model -library_name $::env(DESIGN)_$corner $out/$::env(DESIGN)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN).lef
}
