# Detailed routing
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] routing.tcl]

open_routing_stage $::env(INPUT_DB)
set_thread_count $::env(ROUTE_THREADS)
if {![grt::have_routes]} {
  error "the database has no global routes"
}

# The layer range comes from set_routing_layers in the routing stage start.
detailed_route \
  -output_drc [stage_path drc.rpt] \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -verbose 1
save_stage
