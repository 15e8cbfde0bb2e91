# Stage start of the detailed router's sessions: the database and the layer
# range only. The router reads no Liberty, constraints or parasitics, which
# held 1.3 GB that its sessions cannot spare (runs: fourth full pass).
proc open_routing_stage {db} {
  read_db $db
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}
