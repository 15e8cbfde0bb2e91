# Pencader-PGA

Pencader-PGA is the phase-gradient autofocus engine of a synthetic-aperture
sonar imaging SoC. It takes a patch of 28 range lines by 256 complex azimuth
samples from the backprojection engine over a 128-bit AXI4-Stream, runs the
phase-gradient autofocus loop (peak centring and windowing, 256-point azimuth
transforms on four butterfly lanes, conjugate-product gradient estimate,
integration and correction in the azimuth-frequency domain) for up to eight
iterations, and streams out the refocused patch and a phase-estimate packet.
It is built as one flat ASAP7 hard macro, level `pga`, for 1.125 GHz at SS
(0.63 V, 100 C), with eight 256x128 sample banks, a 256x64 accumulator and a
256x32 phase memory.

**Status: not signed off.** The last full sign-off run is run D of the
third full pass: one uninterrupted run of `make signoff` from a clean
checkout of commit 993dbad took the block from RTL to GDS and through every
check of the sign-off command and our own checks in 3 hours 12 minutes, with
the verdict SIGNOFF OPEN (slack, electrical and routing open) and `make`
ending with status 0. The RTL, the testbench and the model agree bit for
bit, the routed netlist passes sign-off's comparison with the RTL and with
the synthesised netlist, gate-level simulation of all twelve bench runs
passes on both netlists, and the command's clocks check and our floorplan,
scan flush and four-state reset checks passed there.

Run E of the fourth full pass (runs: fourth full pass) carried the ECO on
the routed database, a gap between the accumulator and phase macros, and
routing sessions that hold only the database. Its detailed routing was
killed for memory at twelve threads; it went on from its saved global
routing database at commit 505e1cb, to GDS and hand-off views, but the
session left time for the sign-off command's timing checks only. They read
setup -0.1 ps at SS on 1 endpoint, hold -12.1 ps at FF on 4 endpoints and
-4.0 ps at TT on 1, 5 pins over the transition limit, and the clocks check
passed; our floorplan, scan flush and four-state reset checks passed on it,
and our clock tree check failed, as on run D. The router left no marker before the ECO and one after it. Run E is
not a sign-off run: routing, drc, lvs, ir and the other checks have not read
it. Every open item is in `signoff/pending` with the run that gave it.

![routed block](doc/images/routed.png)

The routed block (runs: fourth full pass, run E): eight sample banks in two rows, the
accumulator and phase memories between the south banks, input pins on the
west edge, output pins on the east edge, and clock, reset, flags and scan pins
on the south edge. Supply nets are hidden.

## Targets and results

Figures from the routed block are from run D of the third full pass (commit
993dbad), the last full sign-off run, read by the sign-off command unless
the run column names one of our own scripts; where run E of the fourth full
pass read a figure, it stands beside run D's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Iteration time, four lanes | at most 27,000 cycles | 24,706 | bench `workload` |
| Read-to-write-back latency | at most 12 cycles | 12 | bench `workload` |
| Bench runs matching the model | 12 of 12 | 12 of 12, also on both netlists | signoff bench, gatesim |
| Coverage | 90% of lines and branches | 99.8% and 99.3% | signoff coverage |
| Mutants caught | 26 of 30 and 14 of 20 | 27 of 30 (one more proved equivalent) and 20 of 20, 3 survivors listed | signoff mutants |
| Synthesised cells | about 52,000 planned, 156,000 ceiling | 130,416 (plan not met) | signoff size |
| Clock period | 889 ps | 889 ps | constraints/func.sdc |
| Setup slack, SS, 5% OCV | 0 or better | -66.7 ps, 42 endpoints, TNS -1.038 ns (not met); run E: -0.1 ps, 1 endpoint (not met) | signoff slack |
| Hold slack, FF | 0 or better | -22.5 ps, 177 endpoints, TNS -0.462 ns (not met); -12.0 ps on 2 at TT; run E: -12.1 ps on 4, and -4.0 ps on 1 at TT (not met) | signoff slack |
| Insertion delay | at most 350 ps at SS | 300.8 to 399.3 ps, mean 348.1 ps, extracted (not met); port registers at 323.5 ps on average by the sign-off command; run E: 288.9 to 403.6 ps, mean 333.9 ps (not met) | scripts/check_clock_tree.tcl, signoff clocks |
| Clock skew | at most 80 ps at SS | 98.6 ps over all sinks (not met); 25.3 ps at the port registers, against 44.5 ps; run E: 114.7 ps over all sinks (not met), 20.2 ps at the port registers | scripts/check_clock_tree.tcl, signoff clocks |
| Clock pin transition, TT | at most 60 ps | 41.7 ps, 12,960 pins; run E: 31.3 ps | signoff clocks |
| Static IR drop | 3% per rail | 2.19% (15.3 mV) on VDD, 1.40% on VSS, at 113.0 mW (estimate: SRAM power from typical views) | signoff ir, power |
| SLVT share | at most 35% of cells | 29.9% of 141,104 cells; run E: 29.7% of 142,232 | scripts/check_floorplan.tcl |
| Scan chains | 16, lengths within 5% | 16 of 810 flops, flushed in shift mode | scripts/scan_flush.sh |
| Utilization | 46% at the start | 45.9% after routing | signoff placement |
| DRC, LVS | no violation beyond a stock block's | both passed; one router marker stays open under signoff routing; run E: not read by sign-off, one router marker after the ECO | signoff drc, lvs, routing |

## RTL freeze

The RTL is frozen at commit ddd2b88, the last RTL change, which gave each step
of the vectoring CORDIC a module of its own. The die is 235.44 x 293.76 um,
and cells, taps and macros filled 45% of the core after placement repair (46%
after the clock tree and routing). A later RTL change needs a reason from a
report, a review or a failing test. The second full pass's record took the
single gate of `u_network`, which clocks about 3,900 registers, for the
cause of the routed block's clock spread, and named splitting it as the next
RTL change. Read domain by domain on run C's extracted database, the
network's mean arrival is within 10 ps of the ungated tree's; the spread lies
inside the domains, worst on one long branch of lane 0, so no RTL change
follows (runs: clock tree and routing trials).

## Using it

The tools are the installed ones: the `signoff` command (the project's
sign-off), Yosys, OpenROAD with the ASAP7 platform of OpenROAD-flow-scripts,
Verilator, Icarus Verilog, KLayout (the GDS), ImageMagick's `convert` (the layout
pictures) and Python 3 with numpy and pytest.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, generated files up to date, `signoff run signoff/pga.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff --early` on the placed database, and the floorplan and scan rule check with its self-test |
| `make place` | synthesis, floorplan, power grid, scan replacement, global placement, scan stitching and placement repair, each stage saved under `build/pga/` |
| `make gds` | the clock tree, global and detailed routing, the ECO on the routed database (repair on extracted parasitics, then detailed routing again inside the global routes), fill, the final database, netlist and SPEF, and the GDS |
| `make handoff` | the hand-off views in `build/pga/handoff/`: GDS, abstract LEF, SS and FF timing models, netlist, SPEF and both SDC files |
| `make signoff` | rebuilds the block to GDS from a clean checkout, runs `signoff run signoff/pga.toml` on every check in both modes and corners, then our own checks (floorplan and scan rules with utilization, SLVT share and chain balance, clock insertion delay, skew and port-register arrival, scan flush, four-state reset) and their self-tests; hours, outside CI |
| `make placed-image`, `make routed-image` | the layout pictures |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases/` |
| `python3 model/focus_study.py` | the focusing figures of the model note |

`build/` is not part of the repository. Each stage is redone only when the
content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the engine, one module a file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated bench cases and the bad inputs of our own checks |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | the Yosys and OpenROAD flow, stage by stage |
| `scripts/` | our own checks and their self-tests: floorplan and scan rules, clock tree, scan flush, four-state reset |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, unit interfaces, verification plan, model note, design review |
| `runs/` | the run table and the records of runs that decided something |

## Open items and known weaknesses

Each of these stands in `signoff/pending` with its figure, from run E of the
fourth full pass, read by the sign-off command's timing checks and our own
checks, unless another run is named.

- Setup misses by 0.1 ps at SS on 1 endpoint in lane 0 (run D: -66.7 ps on
  42). The ECO's setup repair stopped at -22.1 ps on its own estimate: the
  electrical repair at its 35% margin had buffered long nets at their far
  end and taken the repair's start from -62.0 to -77.9 ps, and sizing alone
  did not recover it (runs: fourth full pass).
- Hold misses by 12.1 ps at FF on 4 endpoints and by 4.0 ps at TT on 1, a
  direct scan connection inside the network whose clocks arrive 51 ps
  apart. The ECO's repair had left +10.0 ps; its full reroute takes the
  clock tree's wires with the rest, and the rerouted tree arrives
  differently. Keeping the clock wires through the ECO is the next fix; it
  has not been run.
- Transition is over 320 ps on 5 network pins at SS, worst 352.2 ps (run D:
  36, worst 411.6 ps).
- The clock tree misses insertion delay (288.9 to 403.6 ps against 350) and
  skew (114.7 ps against 80) at SS with extracted parasitics; run D read
  300.8 to 399.3 ps and 98.6 ps. The tree builder balances gated branches
  against each other only coarsely, and the ECO routes the tree again.
- One M2 spacing marker of the ECO's routing remains, between
  `u_network/net1114` and the obstruction of `u_bank_ram[2]`. The M4 marker
  by `u_phase_ram` of every earlier pass is gone since the phase macro sits
  one halo below the accumulator macro. Sign-off's routing, drc, lvs and ir
  checks have not read run E.
- The design has about 2.5 times the planned 52,000 cells. Most of them are the
  XOR and XNOR gates of the lane multipliers, the sixteen squarers of the peak
  search and the CORDIC adders (runs: trial synthesis), and 14,265 are
  buffers of synthesis; the tree stage adds 6,906 hold buffers at the SRAM
  pins and the scan paths. Removing the synthesis buffers before placement read
  82 ps better at global routing before repair, but 58 ps worse after it,
  and is not taken (runs: third full pass).
- Detailed routing holds about 40 GB after its first iteration. At twelve
  threads, with Liberty and constraints loaded, run E's was killed for
  memory at 46.7 GiB, where run D's had peaked at 46.8 GB and finished. The
  router's sessions now read only the database and the layer range and run
  at eight threads: 69 minutes and a peak of 43.7 GB in run E, and 63
  minutes and 43.9 GB for the ECO's routing, so nothing large can run beside
  them. Routing on the routed wires outgrows the memory, so the ECO removes
  every wire after its repair and routes the block again inside the kept
  guides. A full `make signoff` with the ECO takes about 4 hours 40 minutes
  by run E's stage times and run D's sign-off run; no run has finished it.
- CI takes 16 to 19 minutes from a clean clone with an empty home folder (commits
  bb992a8 and 1178cd2), mostly in mutants, synthesis and the power grid.
- Three mutants survive the bench, and no port can observe any of them, by
  reasoning from the RTL (no formal proof was run). Bit 4 of the latency
  age counter stays 0, because the age that enters the counter's adders is
  at most 11. The stuck-open test enable of lane 1's clock gate only
  clocks the lane in slots that hold no valid operation, and every reader
  samples the lane in the cycle after a valid one. Bit 22 of one carry-save
  row of the second squarer cannot be 1, because an absolute value has
  bit 15 set only at 32,768, where bit 5 is 0; every pair of absolute values
  was also enumerated in a scratch script that is not kept. The `peaks` case
  gained a patch of equal peaks built from runs of ones, which catches
  neighbouring faults of the same squarer that the old case missed.
- The vectoring CORDIC is within 4 LSB of 16 bits per turn. On the patch whose
  conjugate sums are half zero, the other sums lie on the negative real axis
  and give a gradient of 1 instead of 0, so the first correction ramps by
  0.7 degrees over the band. The output stays within 2 LSB of the input
  (doc: model note).
- The reset threshold of 16 lies below the gradient noise of ordinary scenes
  (20 to 50 after convergence), so at reset settings a patch runs to its
  iteration limit. Iterations past the third add noise in the model study.
- A late phasor set during the correction multiply stalls the sequencer for
  11 cycles. No bench run reaches that stall in mid-correction.
- The four-state reset check counts `m_axis_tlast` and `m_axis_tuser` only
  while `m_axis_tvalid` is high, because they share the unreset output data
  register. They are unknown while the engine is idle after reset.
- SRAM timing and power rest on the kit's typical-only views and are
  estimates.
