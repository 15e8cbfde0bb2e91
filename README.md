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

**Status: not signed off.** The RTL, the testbench and the model agree bit for
bit, and the flow reaches placement. Clock tree, routing and the full sign-off
run are not built yet. Every open item is listed in `signoff/pending`.

![placed block](doc/images/placed.png)

The placed block after placement repair, from the committed flow with global
placement that is not timing-driven (runs: first placement, second run): eight
sample banks in two rows, the accumulator and phase memories between the south
banks, input pins on the west edge, output pins on the east edge, and clock,
reset, flags and scan pins on the south edge.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Iteration time, four lanes | at most 27,000 cycles | 24,706 | bench `workload` (`signoff --only bench`) |
| Read-to-write-back latency | at most 12 cycles | 12 | bench `workload` |
| Bench runs matching the model | 12 of 12 | 12 of 12 | `signoff --only lock,design,bench` |
| Mutants caught | 26 of 30 and 14 of 20 | passed, 3 survivors listed | `signoff --only mutants` |
| Synthesised cells | about 52,000 planned, 156,000 ceiling | 127,559 (not met) | runs: trial synthesis |
| Setup slack at placement, SS, 5% OCV | about -45 ps or better | -22.8 ps, TNS -71 ps | runs: first placement, second run |
| Clock period | 889 ps | 889 ps in the constraints | constraints/func.sdc |
| Insertion delay, skew | 350 ps, 80 ps | not built | |
| Static IR drop | 3% per rail | not built | |
| SLVT share | at most 35% of cells | 31% | runs: first placement, second run |
| Scan chains | 16, lengths within 5% | 16 of 808 or 809 flops | runs: first placement, second run |
| Utilization | 46% at the start | 45.1% after placement repair | runs: first placement, second run |

## Using it

The tools are the installed ones: the `signoff` command (the project's
sign-off), Yosys, OpenROAD with the ASAP7 platform of OpenROAD-flow-scripts,
Verilator, Icarus Verilog and Python 3 with numpy and pytest.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, generated files up to date, `signoff run signoff/pga.toml --only lock,design,bench,mutants`, the flow through global placement with its checks, `signoff --early` on the placed database, and the floorplan and scan rule check with its self-test |
| `make place` | synthesis, floorplan, power grid, scan replacement, global placement, scan stitching and placement repair, each stage saved under `build/pga/` |
| `make placed-image` | the layout picture above |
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
| `tests/cases/` | generated bench cases and the floorplan check's bad input |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | the Yosys and OpenROAD flow, stage by stage |
| `scripts/` | the floorplan and scan rule check |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, unit interfaces, verification plan, model note, design review |
| `runs/` | the run table and the records of runs that decided something |

## Open items and known weaknesses

Sign-off has not been run as a whole, because the flow stops at placement.
`signoff/pending` lists every check that a whole run would fail, and the
project's own checks that are not written yet (scan flush, four-state reset,
insertion delay and skew). The other known weaknesses are:

- The design has about 2.4 times the planned 52,000 cells. Most of them are the
  XOR and XNOR gates of the lane multipliers, the sixteen squarers of the peak
  search and the CORDIC adders (runs: trial synthesis).
- The placed slack of -22.8 ps comes from global placement that is not
  timing-driven. The committed flow's default, timing-driven global
  placement, takes 74 minutes at four threads and has been run only with the
  earlier ABC script (-47.2 ps). Five CORDIC endpoints still fail.
- CI takes about 32 minutes, against an aim of 20, mostly in mutants,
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
- The shift mode gets no hold repair in the flow yet, and the chains have not
  been shifted in simulation.
