// Shared state of the four-state reset testbench and the clock gate model
package reset_monitor;

  int  next_edge = 1;
  bit  check_clock_gates = 1'b0;
  int  unknown_gate_edges = 0;
  int  first_unknown_gate_edge = 0;

endpackage
