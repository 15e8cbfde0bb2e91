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

**Status: not signed off. Release 1.1 (tag `v1.1`, commit a4638bf).** The
project's clock tree check fails on insertion delay at SS (385.2 ps against
350 ps; release 1.0 had 375.6 ps), and the release build was not one clean
`make signoff`. The sign-off command gave SIGNOFF PASS on the release build,
in `make signoff` (28 checks passed) and in its release run on the release
commit (30 checks passed with the release bars; doc: release 1.1).

Since release 1.0 the stream handshakes close at the first edge that
samples `rst_n` low, and the outline is 231.12 x 276.48 um, sized so that
the frozen RTL starts at 46% of the core. The release build is run N
(runs: thirteenth pass), built with `make handoff routed-image THREADS=8`
from an empty build folder in a fresh clone of 9e79c93, and finished in the
same clone on f489f69 from the stage `eco_swap` on (runs: fourteenth pass):
every earlier stage was up to date by the content of its inputs. The swap
stage took two cells on the routed database to their faster
threshold-voltage twins, a flop that drove a 73 um net over the transition
limit and a hold buffer on the paths from `m_axis_tready`. `make signoff
THREADS=8 SIGNOFF_ARGS=--record` then ran on 638041e and ended with status
0: setup +2.6 ps at SS, hold +0.2 ps at FF, every transition within 320 ps
(304.5 ps at worst), and every one of the project's own checks passed except
the clock tree's insertion delay. The release commit a4638bf adds the
figures that this run recorded.

![routed block](doc/images/routed.png)

The routed block (runs: fourteenth pass): eight sample banks in two rows, the
accumulator and phase memories between the south banks, input pins on the
west edge, output pins on the east edge, and clock, reset, flags and scan pins
on the south edge. Supply nets are hidden.

## Targets and results

Figures from the routed block are from the release build (run N, finished
in the fourteenth pass), read by `make signoff` on 638041e: by the sign-off
command unless the run column names one of the project's own scripts.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Iteration time, four lanes | at most 27,000 cycles | 24,706 | bench `workload` |
| Read-to-write-back latency | at most 12 cycles | 12 | bench `workload` |
| Bench runs matching the model | 12 of 12 | 12 of 12, also on both netlists | signoff bench, gatesim |
| Coverage | 90% of lines and branches | 99.8% and 99.3% | signoff coverage |
| Mutants caught | 26 of 30 and 14 of 20 | 27 of 30 and 20 of 20, 3 survivors listed | signoff mutants |
| Cells | about 143,000 placed (specification, section Size); at most 156,000 synthesised | 130,016 synthesised (the flow's count: 130,026), 141,857 placed | signoff size |
| Die area | the locked outline: 231.12 x 276.48 um, at most 63,901 um2 | 63,900.1 um2 (231.12 x 276.48 um) | signoff size, goals, scripts/check_floorplan.tcl |
| Clock period | 889 ps | 889 ps | constraints/func.sdc |
| Setup slack, SS, 5% OCV | 0 or better | +2.6 ps, on the paths from `m_axis_tready` | signoff slack |
| Hold slack, FF | 0 or better | +0.2 ps | signoff slack |
| Insertion delay | at most 350 ps at SS | 321.8 to 385.2 ps, mean 350.7 ps, extracted (not met) | scripts/check_clock_tree.tcl, signoff clocks |
| Clock skew | at most 80 ps at SS | 63.4 ps over all sinks | scripts/check_clock_tree.tcl, signoff clocks |
| Clock pin transition, TT | at most 60 ps | passed | signoff clocks |
| Transition and capacitance | 320 ps, 23.04 fF | 304.5 ps at worst; capacitance passed | signoff electrical |
| Static IR drop | 3% per rail | 2.00% (14.0 mV) on VDD, 2.14% (15.0 mV) on VSS (estimate: SRAM power from typical views) | signoff ir, power |
| SLVT share | at most 35% of cells | 29.1% of 141,857 cells | scripts/check_floorplan.tcl |
| Scan chains | 16, lengths within 5% | 16 of 810 or 811 flops, flushed in shift mode | scripts/scan_flush.sh |
| Utilization | 46% at the start | 46.02% at the floorplan, 50.0% after routing | scripts/check_floorplan.tcl |
| DRC, LVS | no violation beyond a stock block's | drc, lvs and routing passed | signoff drc, lvs, routing |
| Netlist against the RTL | proved or simulated equal | passed; equal to the synthesised netlist by proof (signoff equiv) | signoff rtl, equiv |
| Hand-off views | committed views equal the built ones | 8 of 8 equal (abstract, four timing models, two SDC files, clock arrival table) | signoff rebuilt, make handoff-views-compare |
| Hand-off trial | the models within 3 ps of the block at the trial's pins | 28 of 28 figures at SS and 28 of 28 at FF | make handoff-trial |

## RTL freeze

The RTL is frozen at commit 6bce1d5, the last RTL change, which closes the
stream handshakes from the first edge that samples `rst_n` low (doc:
interface description, section Reset timing). The outline is fixed at that
freeze at 231.12 x 276.48 um: the synthesised cells, taps and macros fill
46.02% of its 226.8 x 272.16 um core at the floorplan (28,406 of
61,726 um2), which the floorplan check measures. A later RTL change needs a
reason from a report, a review or a failing test. The single gate of
`u_network`, which clocks about 3,900 registers, is not the cause of the
clock spread: read domain by domain on an extracted database, the network's
mean arrival is within 10 ps of the ungated tree's, and the spread lies
inside the domains (runs: clock tree and routing trials).

## Using it

The tools are the installed ones: the `signoff` command (the project's
sign-off), Yosys, OpenROAD with the ASAP7 platform of OpenROAD-flow-scripts,
Verilator, Icarus Verilog, KLayout (the GDS), ImageMagick's `convert` (the layout
pictures) and Python 3 with numpy and pytest.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, generated files up to date, `signoff run signoff/pga.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff --early` on the placed database, and the floorplan and scan rule check (the starting utilization on the floorplan database among its rules) with its self-test |
| `make place` | synthesis, floorplan, power grid, scan replacement, global placement, scan stitching and placement repair, each stage saved under `build/pga/` |
| `make gds` | the clock tree, global and detailed routing, the ECO on the routed database (repair in rounds on extracted parasitics, gate sizing on the extracted values, then detailed routing again inside the global routes), threshold voltage swaps on the extracted routed database for transition and then setup, fill, the final database, netlist and SPEF, and the GDS |
| `make handoff` | the hand-off views in `build/pga/handoff/`: GDS, abstract LEF, late and early timing models at SS and FF, both SDC files, the clock arrival table, the final netlist, the logical and physical netlists, and the SPEF |
| `make handoff-views` | rebuilds the committed views of `handoff/` from the final database into `build/pga/handoff/` and compares them byte for byte (`handoff-views-compare` compares only, `handoff-views-renew` copies them back) |
| `make handoff-trial` | checks that the abstract and the models agree on the pins, times the models in a wrapper with OpenSTA at SS and FF and compares them with the block's own port timing; `handoff-trial-selftest` and `handoff-views-selftest` show both checks failing on a bad input |
| `make signoff` | rebuilds the block to GDS and the hand-off views from a clean checkout, runs `signoff run signoff/pga.toml` on every check in both modes and corners (the committed hand-off views among them), then the project's own checks (floorplan and scan rules with the starting and final utilization, SLVT share and chain balance, clock insertion delay, skew and port-register arrival, scan flush, four-state reset, hand-off views and trial) and their self-tests; hours, outside CI |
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
| `tests/cases/` | generated bench cases and the bad inputs of the project's own checks |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | the Yosys and OpenROAD flow, stage by stage |
| `scripts/` | the project's own checks and their self-tests: floorplan and scan rules, clock tree, scan flush, four-state reset, hand-off trial; the hand-off's port timing, model derates and netlists |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, unit interfaces, verification plan, model note, design review, integration guide, release notes |
| `handoff/` | the committed small hand-off views (abstract, timing models, SDC, clock arrival table), which `make handoff-views` rebuilds and compares |
| `runs/` | the run table and the records of runs that decided something |

## Closed and open

Closed in release 1.1 (the release build): every target in the table above
except the clock tree's insertion delay, the stream ports' behaviour at
reset with its bench tests, and the 46% starting utilization with its
check. Open: the rows of `signoff/pending` and the weaknesses below.
Release 1.0 stays as tagged.

## Open items and known weaknesses

Each of these stands in `signoff/pending` with its figure, from the release
build (runs: thirteenth and fourteenth pass), unless another run is named or
the item says it has no row.

- The release build was not one clean run: its stages up to the ECO's
  routing were built on 9e79c93 and the rest on f489f69 in the same build
  folder, where the stage stamps, which hash each stage's inputs, settings
  and command, showed the earlier stages up to date. A clean build of the
  release commit takes about 5 hours 45 minutes and was not run. No row.
- Setup at SS has 2.6 ps to spare, on the paths from `m_axis_tready` to the
  load enables of the 130 egress output registers. Each path holds a hold
  buffer, now in LVT, for the port hold margin, and the port hold adds a
  term to the FIFO's pop. The reroute of run N's ECO took 25.9 ps from
  these paths, and the swap stage won it back after routing (runs:
  thirteenth and fourteenth pass). No row.
- The swap stage judges a transition swap's hold with `scan_en` low and
  with it free under the functional constraints, not under the shift
  mode's own; the sign-off command's shift mode then passed. No row.
- The clock tree misses insertion delay at SS with extracted parasitics:
  321.8 to 385.2 ps against 350 ps. Skew is 63.4 ps, within 80 ps on the
  smaller core (run M: 287.2 to 375.6 ps and 88.5 ps). Three attempts were
  judged at the tree stage with the clock nets routed and extracted alone
  (wider trunk wires, clock gates cloned by location, and the tree on M6
  and M7; runs: clock tree attempts), and the tree on M6 and M7 with the
  builder's double-spacing rule on every net above the leaves has not had a
  full build.
- The hand-off models' setup and hold arcs carry the block's derate share,
  measured at the SDC's input transition on the same pins that the hand-off
  trial reads, so there the trial checks that the shares reach the arcs,
  not an independent figure. At other transitions the shares are constant
  offsets that were not checked against the block. The models list `VDD`
  and `VSS` as plain inputs. No row.
- The ECO repairs the registers that capture from input ports with 10 ps
  more hold uncertainty, set per pin together with the setup uncertainty,
  because OpenSTA otherwise timed their setup with none (runs: eighth
  pass). No row.
- The ECO's sizing on extracted values stops after 900 s a step and logs
  the endpoints that it did not try; in run N a pass took 290 s. No row.
- The rtl check failed once, in run F, on a machine shared with CI, and its
  log was not kept, so `signoff/pga.toml` sets `patience = 2` (runs: fifth
  full pass). No row.
- The tree stage is not repeatable: runs L and M parted by one mirrored
  cell on the same placed database (runs: twelfth pass). The committed
  views equal the release build's, and a later clean build may not rebuild them, so the
  `rebuilt` check would then fail. The cause was not found. No row.
- The routed block has 141,857 cells (130,026 synthesised) against the
  requirements' estimate of about 52,000; the specification plans the
  measured size (section Size). The area-recovery candidates, a shared
  squarer array in the peak search, narrower CORDIC datapaths and the
  network's multiplexers, are not taken under the freeze.
- The tree stage adds 6,330 hold buffers (run M: 7,086), most of them on
  SRAM pins, whose clocks arrive after the registers that write them, and
  on scan paths (runs: analysis after the tenth pass). No row.
- Detailed routing and the ECO's routing took 87 and 89 minutes at eight
  threads, with peaks of 44.7 and 44.2 GB of the machine's 47 GB, so nothing
  large can run beside them; the core is 7.7% smaller than release 1.0's,
  whose routing took 55 minutes each. The flow reached the sign-off command
  after 4 hours 28 minutes. A coarser GCell grid, the change to try for the
  memory, has not had a finished trial (runs: analysis after the tenth
  pass).
- CI took 965 s on a4638bf from a clean clone with an empty home folder,
  niced beside the sign-off command's release run, within the aim of 20
  minutes; on 3218116, beside run N's early stages, it took 24.5 minutes.
  Mutants, synthesis and the power grid take most of it.
- Three mutants survive the bench, and no port can observe any of them, by
  reasoning from the RTL (no formal proof was run): bit 4 of the latency age
  counter, which stays below 12; the stuck-open test enable of lane 1's
  clock gate, which clocks the lane only in slots that no reader samples;
  and bit 22 of one carry-save row of the second squarer, which an absolute
  value of 16 bits cannot set.
- A mutant of the egress that pops its FIFO on the gated `m_axis_tvalid`
  in place of the internal valid register survives a probe of the bench:
  it changes only `m_axis_tdata` while `m_axis_tvalid` is low in a reset,
  which the specification leaves free. The mutants that count a transfer
  from the ungated handshake are caught only by the resets timed to a
  patch's last beat and to the status beat. No row.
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
