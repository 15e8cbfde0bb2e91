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

**Status: not signed off.** The block has been taken from RTL to GDS and
through a whole sign-off run (runs: first full pass). The RTL, the testbench
and the model agree bit for bit, and gate-level simulation of all twelve bench
runs passes on the synthesised and the routed netlist. The routed block misses
setup by 16 ps at SS and hold by 10 ps at FF, and misses the clock limits, the
transition limit on 111 pins and the port-buffer rule. Every open item is
listed in `signoff/pending` and below. The first pass was built with `make
signoff` in a clean checkout of its commit; where a stage failed, the fix was
committed and the run resumed from that stage, so no uninterrupted run of
`make signoff` has been made yet. The clock-tree stage on main is newer than
the first pass (runs: clock tree trials) and has been run only through global
routing.

![routed block](doc/images/routed.png)

The routed block (runs: first full pass): eight sample banks in two rows, the
accumulator and phase memories between the south banks, input pins on the
west edge, output pins on the east edge, and clock, reset, flags and scan pins
on the south edge. Supply nets are hidden.

## Targets and results

Figures from the routed block are from the first full pass (commit 521bf06 on
the branch first-pass), read by the sign-off command unless the run column
names one of our own scripts.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Iteration time, four lanes | at most 27,000 cycles | 24,706 | bench `workload` |
| Read-to-write-back latency | at most 12 cycles | 12 | bench `workload` |
| Bench runs matching the model | 12 of 12 | 12 of 12, also on both netlists | signoff bench, gatesim |
| Coverage | 90% of lines and branches | 99.8% and 99.3% | signoff coverage |
| Mutants caught | 26 of 30 and 14 of 20 | 90% and 100%, 3 survivors listed | signoff mutants |
| Synthesised cells | about 52,000 planned, 156,000 ceiling | 130,793 (plan not met) | signoff size |
| Clock period | 889 ps | 889 ps | constraints/func.sdc |
| Setup slack, SS, 5% OCV | 0 or better | -16.3 ps, 9 endpoints, TNS -69 ps (not met) | signoff slack |
| Hold slack, FF | 0 or better | -10.3 ps, 32 scan endpoints, TNS -86 ps (not met) | signoff slack |
| Insertion delay | at most 350 ps at SS | 305.7 to 390.8 ps, mean 336.3 ps, extracted (not met); mean register arrival 313 ps by the sign-off command | scripts/check_clock_tree.tcl, signoff clocks |
| Clock skew | at most 80 ps at SS | 85.1 ps over all sinks (not met); 74.5 ps by the sign-off command's measure | scripts/check_clock_tree.tcl, signoff clocks |
| Clock pin transition, TT | at most 60 ps | 91.2 ps on 72 pins (not met) | signoff clocks |
| Static IR drop | 3% per rail | 1.8% (12.7 mV) at 107.7 mW | signoff ir, power |
| SLVT share | at most 35% of cells | 29.6% of 143,645 cells | scripts/check_floorplan.tcl |
| Scan chains | 16, lengths within 5% | 16 of 810 or 811 flops | scripts/scan_flush.sh |
| Utilization | 46% at the start | 46.2% after routing | signoff placement |
| DRC, LVS | no violation beyond a stock block's | both passed | signoff drc, lvs |

## RTL freeze

The RTL is frozen at commit ddd2b88, the last RTL change, which gave each step
of the vectoring CORDIC a module of its own. The die is 235.44 x 293.76 um,
and cells, taps and macros filled 45% of the core after placement repair (46%
after the clock tree and routing). A later RTL change needs a reason from a
report, a review or a failing test. The clock-tree report already gives one
(runs: clock tree trials): the gate of `u_network` clocks 3,886 registers and
sets the depth of the whole tree.

## Using it

The tools are the installed ones: the `signoff` command (the project's
sign-off), Yosys, OpenROAD with the ASAP7 platform of OpenROAD-flow-scripts,
Verilator, Icarus Verilog and Python 3 with numpy and pytest.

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

Each of these stands in `signoff/pending` with its figure.

- Setup misses by 16.3 ps on 9 lane endpoints. The twiddle registers
  (`c_im`, `c_re`) drive 26 fF through a scan flop of the smallest size with a
  slew of 334 ps, because the repair's list of cells not to use holds every
  scan flop, so none can be upsized.
- Hold misses by 10.3 ps at FF on 32 scan paths from lane registers to
  network registers, which the location-based stitching joins across two gated
  clock domains that arrive 44 ps apart.
- Transition is over 320 ps on 111 pins and capacitance over its limit on 2,
  all in the network, and 47 ports reach logic with no buffer between.
- The clock tree misses insertion delay and skew, and the leaf that the flow
  hangs an SRAM clock pin on (25 fF) breaks the 60 ps clock transition limit.
  The committed clock-tree stage now buffers each SRAM clock pin and reaches
  73 ps of skew through global routing, but insertion stays near 390 ps.
- The comparison of the final netlist with the RTL (signoff rtl) fails: 6,099
  RTL registers find no partner, and the next states of 6,718 registers
  differ from free start states. The cause is not proved. Gate-level
  simulation of every bench run passes on the same netlist.
- One M4 spacing marker of the router remains, between `acc_rdata[0]` and
  the obstruction of `u_phase_ram`.
- The design has about 2.5 times the planned 52,000 cells. Most of them are the
  XOR and XNOR gates of the lane multipliers, the sixteen squarers of the peak
  search and the CORDIC adders (runs: trial synthesis), and hold repair at the
  SRAM pins adds 9,800 buffers.
- Detailed routing takes 74 minutes at twelve threads and peaks at 47 GB, so
  a second one cannot run beside the sign-off run on this machine.
- CI takes about 23 minutes from a clean clone, against an aim of 20, mostly in mutants,
  synthesis and the power grid.
- Three mutants survive the bench: bit 4 of the latency timestamp (the
  pipeline never holds an operation for 16 cycles, so no test reaches it), the
  test enable of a clock gate stuck at 1 (the gate only stays open), and one
  carry bit of a squarer in the peak search (no case gives two samples whose
  comparison depends on it). The bars are met, but the third needs a better
  test.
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
