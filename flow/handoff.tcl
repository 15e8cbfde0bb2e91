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
# The views are written from the SDC without its set_driving_cell:
# write_timing_model counts the clock port's driving cell into every arc,
# about 25 ps, which would make the top read hold at this block's pins too
# well. The integrator's own drivers come in at the top.
set undriven_sdc $out/handoff.sdc
set source [open $::env(SDC)]
set target [open $undriven_sdc w]
set dropped 0
foreach line [split [read $source] \n] {
  if {[string match set_driving_cell* $line]} {
    incr dropped
    continue
  }
  puts $target $line
}
close $source
close $target
if {$dropped != 1} {
  error "expected one set_driving_cell line in $::env(SDC), found $dropped"
}
# The SDC is read after the SPEF, as in the ECO and final stages: its port
# budgets count from the register nearest the mean clock arrival when it is
# read, and that arrival is the extracted one only once the SPEF is in.
read_spef -corner $corner $::env(SPEF)
read_constraints $undriven_sdc

write_timing_model -library_name $::env(DESIGN)_$corner $out/$::env(DESIGN)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN).lef
}
