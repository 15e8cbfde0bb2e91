# Fill, final database, DEF, netlist and timing at the slow corner
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

open_stage_unconstrained $::env(INPUT_DB)

# Every row is filled, so that the wells and rails run without a break.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db [stage_path $::env(DESIGN).odb]
write_def [stage_path $::env(DESIGN).def]
write_verilog -remove_cells $::env(FILL_CELLS) [stage_path $::env(DESIGN).v]

# Extracted timing
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef [stage_path $::env(DESIGN).spef]
# The report reads the SPEF back for each corner: straight after extraction
# in this session of two corners, the first pass read +121 ps of setup and
# -39 ps of hold, where sign-off read -16.3 and -10.3 on the same wires.
foreach corner {slow fast} {
  read_spef -corner $corner [stage_path $::env(DESIGN).spef]
}
read_constraints $::env(SDC)
report_port_reference
report_timing_summary [stage_path timing.txt]
report_worst_slack -min
report_tns -min
report_checks -path_delay max -fields {fanout capacitance slew} > [stage_path worst_path.rpt]
report_checks -path_delay min -fields {fanout capacitance slew} > [stage_path worst_hold_path.rpt]
