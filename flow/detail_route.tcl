# Detailed routing
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

open_stage $::env(INPUT_DB)
set_thread_count $::env(ROUTE_THREADS)
if {![grt::have_routes]} {
  error "the database has no global routes"
}

lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route \
  -bottom_routing_layer $bottom \
  -top_routing_layer $top \
  -output_drc [stage_path drc.rpt] \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -verbose 1
save_stage
