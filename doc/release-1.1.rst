Pencader-PGA release 1.1
========================

Release 1.1 is ``pga``, the phase-gradient autofocus engine, as one flat
ASAP7 hard macro of 231.12 by 276.48 um for 1.125 GHz at SS (0.63 V,
100 C), with its hand-off views and the integration guide.

Changes from release 1.0
------------------------

- Reset at the stream ports: ``s_axis_tready`` and ``m_axis_tvalid`` are low
  from the cycle after the first edge that samples ``rst_n`` low until the
  reset ends, so no beat is transferred while the logic behind a port is in
  reset, and a beat offered meanwhile waits (doc: interface description,
  section Reset timing). The RTL freeze is 6bce1d5.
- Outline: 231.12 by 276.48 um in place of 235.44 by 293.76 um, sized so
  that the synthesised cells, taps and macros fill 46.02% of the core at
  the floorplan (doc: specification, section Floorplan and clocking). The pins keep their
  edges and order; their positions follow the new outline (doc: integration
  guide, section Outline and pins).
- All hand-off views are new. A top that used release 1.0 takes the new
  abstract, models, clock arrival table and GDS together.

Release commit
--------------

The release commit is a4638bf, tagged ``v1.1``. The release build is run N
(runs: thirteenth pass), whose stages up to the ECO's routing were built
with ``make handoff routed-image THREADS=8`` from an empty build folder in
a fresh clone of 9e79c93; the same clone, pulled to f489f69, found each of
those stages up to date by the content of its inputs and built the rest,
from the stage ``eco_swap`` on (runs: fourteenth pass). The hand-off views
under ``handoff/`` were then renewed from that build in 638041e, and ``make
signoff`` ran on 638041e. a4638bf adds only the figures that this run
recorded in ``runs/signoff.csv``. No stage of the flow reads ``handoff/``
or ``runs/``. The commits after a4638bf add these notes, the records, the
README's status and the integration guide's figures; none of them changes
what ``make signoff`` builds or checks.

Verdicts
--------

- ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on 638041e: the sign-off
  command gave SIGNOFF PASS, 28 checks passed and six not applicable (lock,
  frozen, antenna, levels, faults, record: the clone had no locked limits
  beside it, and the record was written, not compared); ``make signoff``
  ended with status 0 after 63 minutes. Setup +2.6 ps at SS, hold +0.2 ps
  at FF, worst transition 304.5 ps against 320 ps, static drop 2.00% on VDD
  and 2.14% on VSS at 113.05 mW, 141,857 placed cells, die 63,900.1 um2.
- ``signoff run signoff/pga.toml --release --out build/signoff/release -j
  4`` on the release build, from a clone of a4638bf beside the locked
  limits: SIGNOFF PASS with the release bars, 30 checks passed (lock,
  rebuilt, goals and record among them) and four not applicable (frozen,
  antenna, levels, faults), in 55 minutes. Its figures lie within 2% of
  the recorded ones.
- The project's own checks in ``make signoff``: floorplan and scan rules
  (start 46.02%, utilization 50.0%, SLVT 29.1%, 16 chains of 810 or 811
  flops), scan flush, four-state reset, hand-off views (8 of 8 equal) and
  hand-off trial (28 of 28 figures within 3 ps at SS and at FF) passed, with
  the self-tests. The clock tree check failed on insertion delay (see Open
  items); its row stands in the pending list.
- CI (``.ci/run`` from a clean clone with an empty home folder) passed on
  a4638bf in 965 s, beside the release run.

Hand-off views
--------------

``make handoff`` writes the views into ``build/pga/handoff/``. The small
text views are also committed under ``handoff/``, and the sign-off
command's ``rebuilt`` check found all eight equal to the release build's.
Sizes and SHA-256 sums of the release build's views:

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - View
     - Bytes
     - SHA-256
   * - ``pga.gds``
     - 248,811,400
     - ``f91d426f4f9b5c3d018c4c62e8f9747d0d3edcfed12b363f599afbde2c6e2fb6``
   * - ``pga.v``
     - 27,371,710
     - ``d5be8955e791bf123224eafe04a6b7ade3457d1e0cf35ddec01c0c9adbc4635e``
   * - ``pga_logical.v``
     - 26,805,895
     - ``1301ac10f858fd950b9cce4aa2fe0a7614e4f4cba6fbdf563aaeeee22fd03359``
   * - ``pga_physical.v``
     - 92,015,771
     - ``e28e49b96fbaf622e804d5c9d01c8879ac993bd0e197f9986ea74bbe3028dde8``
   * - ``pga.spef``
     - 234,099,558
     - ``0ab8deb95e7356d09b3ad50bb46458f175e0f4f4c1b8cac6a683f176e0176993``
   * - ``pga.lef``
     - 49,985
     - ``a52aecb20ee84d4ec40bc171709b9e4fdbf5fac949a2b2eedf7072989e967e0f``
   * - ``pga_slow.lib``
     - 251,215
     - ``6911581d0699a3a17499c130c471ca14c1b036dab8e97ca11b4bf5b72bd9fd03``
   * - ``pga_slow_early.lib``
     - 251,221
     - ``9e805589f1909af677bf7f299b5869218f6c1f141ed5509c951c95e3939abab7``
   * - ``pga_fast.lib``
     - 250,751
     - ``cfa4160bf1a529e22be384e6b220931dbadb06044b954a3e403d42bd6a7ae565``
   * - ``pga_fast_early.lib``
     - 250,757
     - ``dd8e564545b983119470f6a0e78f88bb90cea17969103f21ff1f413d26edd9f0``
   * - ``func.sdc``
     - 2,277
     - ``7db32fef731a7c2a377e071dd6bc027aa29c9d21a48fc963ec558c94f678a93e``
   * - ``shift.sdc``
     - 1,285
     - ``f05e79486057fbdb79bd2bc57b6467874e22e592a016b16dd6cfdc0469a29750``
   * - ``clock_arrivals.csv``
     - 2,699
     - ``6eb2489f082df16011a158201a52e6700107d184c2091ecb5fce8df881cc00d5``

The GDS leaves the SRAMs as empty cells to be filled from their own views.
The final netlist ``pga.v`` has no fillers; ``pga_logical.v`` leaves out
every physical-only cell, and ``pga_physical.v`` holds every cell with the
supply pins. The integration guide says how each view is used.

Bench figures
-------------

The sustained workload of the testbench (runs: sustained workload), read
by the sign-off command's bench check on the release build:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - Iteration time, four lanes
     - at most 27,000 cycles
     - 24,706
   * - Read-to-write-back latency
     - at most 12 cycles
     - 12

Open items
----------

- Clock tree: insertion delay 321.8 to 385.2 ps against 350 ps at SS over
  all sinks with extracted parasitics (pending row ``clock_tree``). Skew is
  63.4 ps, within 80 ps.
- The locked die-area goal (at most 69,163 um2) names release 1.0's outline;
  it passes, but the floorplan check's outline and start rules hold the new
  one (pending row ``die_area_goal``).
- The release build was not one clean run (see Release commit), and a
  clean build of the release commit was not run. The tree stage is not
  repeatable run to run, so a later clean build may give other models and
  another clock arrival table than the committed ones.
- Setup at SS has 2.6 ps and hold at FF 0.2 ps to spare.
- The hand-off models' setup and hold shares are measured on the block at
  the trial's own pins and input transition; elsewhere they are constant
  offsets that were not checked against the block.
- SRAM timing and power rest on the kit's typical-only views (10% derate)
  and are estimates.
- Not checked: a top-level DRC or LVS with the abstract, the GDS or the
  physical netlist; flat timing of the block inside a top; timing at TT
  and the shift mode's models.

The README lists every open item and known weakness with its reason.
