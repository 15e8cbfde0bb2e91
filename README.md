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

**Status: not signed off.** One uninterrupted run of `make signoff` from a
clean checkout of commit d859bf9 (runs: second full pass, run C) took the
block from RTL to GDS and through every check of the sign-off command and our
own checks. Its verdict was SIGNOFF FAIL, and `make` ended with status 2.
The command failed the clock pin transition check on one pin, whose row had
been dropped from the pending list ahead of the run, and the self-test of
the scan flush check could not build its bad netlist, because the scan
enable now reaches the flops through buffers. The row is back in the list,
and the self-test, mended after the run, rejects both bad netlists made from
run C's database. Every other failing check had its row, and the floorplan,
scan flush and four-state reset checks passed. The RTL, the testbench and the model
agree bit for bit, the routed netlist passes sign-off's comparison with the
RTL and with the synthesised netlist, and gate-level simulation of all twelve
bench runs passes on both netlists. The routed block misses setup by 120 ps
at SS and hold by 15 ps at FF, both through the spread of clock arrival
between and inside the gated domains, and 48 network pins exceed the 320 ps
transition limit. Every open item is listed in `signoff/pending` and below.
Main differs from run C in the bench (a second patch in the `peaks`
case), the scan flush self-test, the pending list, the documents, and two
flow changes made after it and not yet through a full run: the tree stage
moves registers that the builder leaves on branch nets onto leaf nets (the
cause of the clock pin miss), and clock wires are estimated at the
resistance that run C's extracted tree showed. A trial of the new tree stage
from run C's placement through routing (runs: clock tree and routing
trials, trial 1) read -96.3 ps of setup and -4.0 ps of hold at the final
stage, against -120.5 and -15.2 in run C; its worst path now lies inside
lane 0, behind a chain of synthesis buffers.

![routed block](doc/images/routed.png)

The routed block (runs: second full pass, run C): eight sample banks in two rows, the
accumulator and phase memories between the south banks, input pins on the
west edge, output pins on the east edge, and clock, reset, flags and scan pins
on the south edge. Supply nets are hidden.

## Targets and results

Figures from the routed block are from run C of the second full pass (commit
d859bf9), read by the sign-off command unless the run column names one of our
own scripts.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Iteration time, four lanes | at most 27,000 cycles | 24,706 | bench `workload` |
| Read-to-write-back latency | at most 12 cycles | 12 | bench `workload` |
| Bench runs matching the model | 12 of 12 | 12 of 12, also on both netlists | signoff bench, gatesim |
| Coverage | 90% of lines and branches | 99.8% and 99.3% | signoff coverage |
| Mutants caught | 26 of 30 and 14 of 20 | 27 of 30 (one more proved equivalent) and 20 of 20, 3 survivors listed | signoff mutants |
| Synthesised cells | about 52,000 planned, 156,000 ceiling | 130,416 (plan not met) | signoff size |
| Clock period | 889 ps | 889 ps | constraints/func.sdc |
| Setup slack, SS, 5% OCV | 0 or better | -120.5 ps, 54 endpoints, TNS -1.316 ns (not met) | signoff slack |
| Hold slack, FF | 0 or better | -15.2 ps, 319 endpoints, TNS -1.79 ns (not met); -3.6 ps on 8 at TT | signoff slack |
| Insertion delay | at most 350 ps at SS | 303.5 to 445.1 ps, mean 352.0 ps, extracted (not met); port registers at 327.1 ps on average by the sign-off command | scripts/check_clock_tree.tcl, signoff clocks |
| Clock skew | at most 80 ps at SS | 141.6 ps over all sinks (not met); 28.9 ps at the port registers, against 44.5 ps | scripts/check_clock_tree.tcl, signoff clocks |
| Clock pin transition, TT | at most 60 ps | 117.6 ps on 1 of 12,960 pins (not met); met on trial 1 of the clock tree and routing trials, not a full run | signoff clocks |
| Static IR drop | 3% per rail | 2.3% (16.3 mV) on VDD, 1.4% on VSS, at 113.1 mW (estimate: SRAM power from typical views) | signoff ir, power |
| SLVT share | at most 35% of cells | 30.1% of 140,249 cells | scripts/check_floorplan.tcl |
| Scan chains | 16, lengths within 5% | 16 of 810 flops, flushed in shift mode | scripts/scan_flush.sh |
| Utilization | 46% at the start | 45.9% after routing | signoff placement |
| DRC, LVS | no violation beyond a stock block's | both passed; one router marker stays open under signoff routing | signoff drc, lvs, routing |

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
| `make gds` | the clock tree, global and detailed routing, fill, the final database, netlist and SPEF, and the GDS |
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

Each of these stands in `signoff/pending` with its figure, from run C of the
second full pass unless another run is named, except the clock pin
transition, which the flow has since mended.

- Setup misses by 120.5 ps at SS on 54 endpoints. The worst path runs from
  the network (`lane_b`) into lane 3, between a late network leaf and an
  early lane leaf. Read domain by domain, the spread lies inside the gated
  domains, worst on one long branch of lane 0 whose routed delay is twice
  the estimate, not between them (runs: clock tree and routing trials).
  Through global routing the same paths missed by 11 ps in run A and 89 ps
  in run C; a full reroute moves them by tens of picoseconds. Synthesis
  buffer chains on the multipliers' operand bits take up to 288 ps of the
  worst path in the trial.
- Hold misses by 15.2 ps at FF on 319 endpoints, scan connections inside the
  network's domain whose leaves arrive up to 72 ps apart.
- Transition is over 320 ps on 48 network pins at SS, worst 404 ps.
- One register (`u_sequencer/issue[39]`) hangs on a branch net of the clock
  tree, about 105 um above its driver, and its clock pin sees 117.6 ps of
  transition at TT, against 60. The tree stage now moves such registers to a
  leaf net (commit 0a2ecd0), and the sign-off command's clocks check passed
  every item on the trial built so (runs: clock tree and routing trials,
  trial 1), so this item has no pending row any more; no full run has
  confirmed it.
- The clock tree misses insertion delay (303.5 to 445.1 ps against 350) and
  skew (141.6 ps against 80) at SS with extracted parasitics. On placement
  parasitics the same tree read 306.9 to 386.1 ps and 79.2 ps. A tree built
  with `-balance_levels` was the same to the picosecond, and neither the
  clock wire setting nor `-distance_between_buffers 40` changes the builder's
  topology. Trial 1 of the new tree stage read 292.0 to 404.8 ps and
  112.8 ps once routed (runs: clock tree and routing trials).
- One M4 spacing marker of the router remains, between `acc_rdata[0]` and
  the obstruction of `u_phase_ram`, in every pass so far.
- The design has about 2.5 times the planned 52,000 cells. Most of them are the
  XOR and XNOR gates of the lane multipliers, the sixteen squarers of the peak
  search and the CORDIC adders (runs: trial synthesis), and hold repair at the
  SRAM pins and the scan paths adds 6,200 buffers.
- Detailed routing takes 50 minutes at twelve threads and peaks at 46.8 GB
  of the machine's 47, so nothing else can run beside it. An ECO on the
  routed database (`make eco`) brought run C to -1.3 ps of setup and
  +10.0 ps of hold on its own estimate, but its detailed routing was killed
  for memory at 49 GB, so it is not yet a step of the flow (runs: second
  full pass).
- CI takes 18 minutes from a clean clone with an empty home folder, mostly
  in mutants, synthesis and the power grid.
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
