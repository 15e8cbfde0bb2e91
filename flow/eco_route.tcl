# ECO on the routed database, second session: detailed routing of the whole
# block inside the guides that flow/eco_repair.tcl left. The session holds no
# Liberty, constraints or parasitics; the final stage extracts and reports.
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] routing.tcl]

open_routing_stage $::env(INPUT_DB)
if {![grt::have_routes]} {
  error "the database has no global routes"
}
set_thread_count $::env(ECO_ROUTE_THREADS)
detailed_route \
  -output_drc [stage_path drc.rpt] \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -verbose 1
save_stage
