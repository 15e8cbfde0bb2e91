# Estimated length of each clock net on a placed database
# With the clock wire set to 1 fF per micron, the estimator's wire capacitance
# of a net in fF is its Steiner length in microns. Used by clock_wire_rc.py.
# Environment: CHECK_DB (database), OUT (output file), SDC, and the flow's
# library settings (flow/config.mk).
source [file join [file dirname [info script]] .. flow common.tcl]

read_libraries
read_db $::env(CHECK_DB)
# The clock wire setting applies to nets that the SDC's clock reaches.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_parasitics_model
set_wire_rc -clock -resistance 0 -capacitance 1
estimate_parasitics -placement
set block [ord::get_db_block]
set out [open $::env(OUT) w]
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  sta::redirect_string_begin
  report_net -digits 3 [$net getName]
  set text [sta::redirect_string_end]
  if {![regexp {Wire capacitance: ([0-9.]+)} $text -> length]} {
    error "no wire capacitance for [$net getName] in: $text"
  }
  puts $out "[$net getName] $length"
  incr count
}
close $out
if {!$count} {
  error "no clock nets in $::env(CHECK_DB)"
}
puts "clock nets: $count"
