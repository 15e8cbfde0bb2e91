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

**Version 1.0. Status: SIGNOFF PASS from a clean build, run M of the
twelfth pass, on the release commit 1e13db6 (tag `v1.0`).** Run M (runs:
twelfth pass) ran `make signoff THREADS=8` from an empty build folder in a
fresh clone of d8d48a0: every stage from synthesis to GDS and the hand-off
views, every check of the sign-off command in both modes and corners, and
the project's own checks. 1e13db6 differs from d8d48a0 only in the
committed hand-off views, which were renewed from run M's own hand-off
folder before its sign-off run started, so the sign-off command read
1e13db6. Its verdict is SIGNOFF PASS, 30 checks passed with the goals and
the committed views among them, and `make signoff` ended with status 0.
Setup holds by +5.6 ps and hold by +4.9 ps, no pin is over a transition or
capacitance limit, and routing, DRC and LVS passed. The die is fixed at
235.44 x 293.76 um. The project's floorplan, scan flush, four-state reset,
hand-off views and hand-off trial checks passed; the clock tree check fails
its insertion delay and skew targets, which stays open in `signoff/pending`.
`signoff run signoff/pga.toml --release` on run M's build gave SIGNOFF
PASS as well; the sign-off command does not judge the project's own clock
tree check, so release 1.0 carries that open item. The
commits after 1e13db6 add the release notes (doc: release 1.0), the
records, this status, the pending row's figures and the layout picture.

![routed block](doc/images/routed.png)

The routed block (runs: twelfth pass, run M): eight sample banks in two rows, the
accumulator and phase memories between the south banks, input pins on the
west edge, output pins on the east edge, and clock, reset, flags and scan pins
on the south edge. Supply nets are hidden.

## Targets and results

Figures from the routed block are from run M of the twelfth pass (a clean
`make signoff` on the release commit), read by the sign-off command unless
the run column names one of the project's own scripts.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Iteration time, four lanes | at most 27,000 cycles | 24,706 | bench `workload` |
| Read-to-write-back latency | at most 12 cycles | 12 | bench `workload` |
| Bench runs matching the model | 12 of 12 | 12 of 12, also on both netlists | signoff bench, gatesim |
| Coverage | 90% of lines and branches | 99.8% and 99.3% | signoff coverage |
| Mutants caught | 26 of 30 and 14 of 20 | 27 of 30 (one more proved equivalent) and 20 of 20, 3 survivors listed | signoff mutants |
| Cells | about 143,000 placed (specification, section Size); at most 156,000 synthesised | 130,416 synthesised, 143,061 placed | signoff size |
| Die area | at most 69,163 um2, fixed at RTL freeze | 69,162.9 um2 (235.44 x 293.76 um) | signoff size, scripts/check_floorplan.tcl |
| Clock period | 889 ps | 889 ps | constraints/func.sdc |
| Setup slack, SS, 5% OCV | 0 or better | +5.6 ps (lane 0); +123.1 ps at TT | signoff slack |
| Hold slack, FF | 0 or better | +4.9 ps; +12.7 ps at TT, +24.4 ps at SS | signoff slack |
| Insertion delay | at most 350 ps at SS | 287.2 to 375.6 ps, mean 333.3 ps, extracted (not met); port registers at 309.3 ps on average by the sign-off command | scripts/check_clock_tree.tcl, signoff clocks |
| Clock skew | at most 80 ps at SS | 88.5 ps over all sinks (not met); 22.2 ps at the port registers, against 44.5 ps | scripts/check_clock_tree.tcl, signoff clocks |
| Clock pin transition, TT | at most 60 ps | 29.0 ps, 12,960 pins | signoff clocks |
| Transition and capacitance | 320 ps, 23.04 fF | none over; 255.6 ps and 16.5 fF at worst | signoff electrical |
| Static IR drop | 3% per rail | 1.80% (12.6 mV) on VDD, 1.28% on VSS, at 114.0 mW (estimate: SRAM power from typical views) | signoff ir, power |
| SLVT share | at most 35% of cells | 29.5% of 143,061 cells | scripts/check_floorplan.tcl |
| Scan chains | 16, lengths within 5% | 16 of 810 flops, flushed in shift mode | scripts/scan_flush.sh |
| Utilization | 46% at the start | 46.3% after routing | scripts/check_floorplan.tcl |
| DRC, LVS | no violation beyond a stock block's | both passed; routing passed with no marker | signoff drc, lvs, routing |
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
| `make gds` | the clock tree, global and detailed routing, the ECO on the routed database (repair in rounds on extracted parasitics, gate sizing on the extracted values, then detailed routing again inside the global routes), fill, the final database, netlist and SPEF, and the GDS |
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

Closed in release 1.0: every target in the table above except the clock
tree's insertion delay and skew, every check of the sign-off command at the
release bars, and the project's own floorplan, scan flush, four-state reset,
hand-off views and hand-off trial checks with their self-tests (run M).
Open: the `clock_tree` row of `signoff/pending` and the weaknesses below.

## Open items and known weaknesses

Each of these stands in `signoff/pending` with its figure, from run M of the
twelfth pass, read by the sign-off command and the project's own checks,
unless another run is named or the item says it has no row.

- The hand-off models' setup and hold arcs carry the block's derate share,
  measured at the SDC's input transition on the same pins that the hand-off
  trial reads, so there the trial checks that the shares reach the arcs,
  not an independent figure; at other transitions the shares are constant
  offsets that were not checked against the block. The clock-to-output
  figures are independent and came within 0.5 ps (doc: integration guide,
  section Timing models). The models list `VDD` and `VSS` as plain inputs.
  No row.
- Setup holds by 5.6 ps at SS, in lane 0 (`u_lane[0]/x_im[7]` to
  `u_lane[0]/part_ii[40]`). The ECO read the block at +5.2 ps and the
  reroute gave 0.4 ps back (runs: twelfth pass); in runs I, J and L the
  reroute took 3.5 ps (runs: eighth pass, eleventh pass). No row.
- The ECO's repair gave the registers that capture from input ports 10 ps
  more hold uncertainty with a pin-level `set_clock_uncertainty -hold`, and
  OpenSTA then timed their setup with no uncertainty at all, so in run H
  the ECO passed by paths from `m_axis_tready` that sign-off read at
  -5.0 ps. The ECO now sets the setup uncertainty on those pins as well; a
  two-cell design showed both the loss and the fix (runs: eighth pass). No
  row.
- The ECO's sizing on extracted values stops after 900 s per step and logs
  the endpoints that it did not try; in runs I and J it needed 329 s and
  51 s.
  Why the resizer's own rounds leave paths that one resize closes was not
  found. No row.
- The clock tree misses insertion delay (287.2 to 375.6 ps against 350) and
  skew (88.5 ps against 80) at SS with extracted parasitics; run L's tree
  read 284.7 to 407.2 ps and 122.5 ps, with its latest sinks in lane 0 and
  its earliest in lane 3. Three attempts were judged at
  the tree stage with the clock nets routed and extracted alone: wider
  trunk wires, which the kit's extraction reads at the narrow width's
  resistance; clock gates cloned by location, which added 13 ps of skew; and
  run K's M6 and M7 layers (runs: clock tree attempts). Alone, run J's tree
  reads 268.0 to 335.3 ps and 67.3 ps; in the block its clock nets carry
  1,682 fF of coupling to signal wires out of 4,267, and lane 0's slow branch
  detours over 170 um of M5 and M6. Run K's full build with the tree on M6
  and M7 read 280.5 to 356.7 ps and 76.2 ps, the best so far. Its sign-off
  failures came from its final stage writing the database after extraction,
  which drops the router's patches, not from the layers (runs: analysis after
  the tenth pass). The next full build takes those layers with the tree
  builder's double-spacing rule on every net above the leaves; run M, the
  release build, kept run L's flow and was not that build.
- The rtl check failed in run F's full run, which shared the machine with
  CI and a timing session of ours, and passed alone on the same build and in
  the full runs G, H, I and J, which had the machine to itself (runs: fifth
  full pass, sixth pass, seventh pass, eighth pass, ninth pass). Run F's log
  was not kept, so whether a time-out started the failure is not known. Its
  time doubled from run I to run J with the same verdict, so
  `signoff/pga.toml` sets `patience = 2`. No row.
- The tree stage is not repeatable. Runs H, J and L repeated each other
  stage by stage (run L's databases equal run J's byte for byte), but run M,
  on the same flow and placed database, mirrored 42,466 cells in the tree
  stage's legalisation against run L's 42,467, as runs E and F had parted
  by one mirrored cell before (runs: twelfth pass, fifth full pass). CI ran
  beside run M's tree stage; whether load changes its result was not
  tested. Every
  later database and the hand-off models and clock arrival table differ, so
  a later clean build may not rebuild the committed views, and the
  `rebuilt` check would then fail. The cause was not found. No row.
- The requirements estimated about 52,000 placed cells; the routed block has
  143,061 (130,416 synthesised; run L had 143,483), and the specification
  now plans that size
  (section Size). The area-recovery candidates, a shared squarer array in the
  peak search, narrower CORDIC datapaths and the network's multiplexers, are
  not taken under the freeze.
- The tree stage adds 7,086 hold buffers. 63% serve SRAM pins, whose clocks
  arrive a median 50 ps after the registers that write them against a 50 ps
  hold time, and 24% the scan paths; skew accounts for 39% of them alone and
  for another 52% together with the 10 ps repair margin (runs: analysis after
  the tenth pass). No row.
- Detailed routing holds about 40 GB after its first iteration, and its
  sessions read only the database and the layer range, at eight threads:
  63 and 57 minutes and peaks of 43.9 and 43.6 GB in runs F and H, and 54,
  64, 56 and 59 minutes and 44.1, 43.7, 44.2 and 43.9 GB for the ECO's
  routing in runs F, G, H and I (59 minutes and 43.9 GB in run J), so
  nothing large can run beside them. Routing on the
  routed wires outgrows the memory, so the ECO removes every wire after its
  repair, the clock tree's too, and routes the block again inside the kept
  guides. Keeping the clock wires raised the router's first iteration from
  16,933 violations to 114,883 at 80% of the block, and was withdrawn
  (runs: fifth full pass). The router's log puts the growth in the first
  fifth of its first iteration and shows little change with the thread
  count (12.5 GB at four threads against 13.8 GB at eight at 10% of it); a
  coarser GCell grid is the change to try, and its trial did not finish
  (runs: analysis after the tenth pass). A full `make signoff` took 4 hours 19 minutes
  in run F and 4 hours 7 minutes from placement on in run H; the ECO's
  rounds took its repair from 8 to 21 minutes in run G and 19 minutes in
  run H, and its sizing to 27 minutes in run I. Run J's clean `make
  signoff` took 4 hours 19 minutes, 64 minutes of it in the sign-off
  command, and run L's 4 hours 39 minutes with studies beside its early stages (runs:
  sixth pass, seventh pass, eighth pass, ninth pass, eleventh pass). In
  run M detailed routing took 55 minutes and 43.3 GB and the ECO's routing
  55 minutes and 43.8 GB, and the flow reached the sign-off command after
  3 hours 6 minutes (runs: twelfth pass).
- CI takes 15 to 19 minutes from a clean clone with an empty home folder (commits
  bb992a8, 1178cd2, 42a2e31, ec3367f, 8242c51, 885824b, bcdbe21,
  dc9c2f0, d66c631, 77ce425, 44b51de, 9585713, d8d48a0 and 5ae1845), mostly in mutants,
  synthesis and the power grid.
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
