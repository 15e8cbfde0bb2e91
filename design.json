{
  "top": "pga",
  "files": [
    "rtl/pga_pkg.sv",
    "rtl/pga_twiddle_rom.sv",
    "rtl/pga_clock_gate.sv",
    "rtl/pga_reset_tree.sv",
    "rtl/pga_bank_ram.sv",
    "rtl/pga_accum_ram.sv",
    "rtl/pga_phase_ram.sv",
    "rtl/pga_ingress.sv",
    "rtl/pga_peak_addr.sv",
    "rtl/pga_cordic_vector_step.sv",
    "rtl/pga_cordic_vector.sv",
    "rtl/pga_cordic_rotate.sv",
    "rtl/pga_phase.sv",
    "rtl/pga_lane.sv",
    "rtl/pga_network.sv",
    "rtl/pga_reduce.sv",
    "rtl/pga_sequencer.sv",
    "rtl/pga_egress.sv",
    "rtl/pga.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.889, "target_ns": 0.889}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "pga_tb",
    "files": ["tb/pga_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=converge",
      "+test=peaks",
      "+test=limit8",
      "+test=floor",
      "+test=weak",
      "+test=saturate",
      "+test=malformed",
      "+test=stalls",
      "+test=reset_ingress",
      "+test=reset_iteration",
      "+test=reset_egress"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pga_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_iteration_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
