Pencader-PGA release 1.0
========================

Release 1.0 is ``pga``, the phase-gradient autofocus engine, as one flat
ASAP7 hard macro of 235.44 by 293.76 um for 1.125 GHz at SS (0.63 V,
100 C), with its hand-off views and the integration guide.

Release commit
--------------

The release commit is 1e13db6, tagged ``v1.0``. Run M of the twelfth pass
(runs: twelfth pass) started ``make signoff THREADS=8`` from an empty build
folder in a fresh clone of d8d48a0. 1e13db6 differs from d8d48a0 only in
the committed hand-off views under ``handoff/``. These were renewed from
run M's own hand-off folder after ``make handoff`` wrote it and before run
M's sign-off run started, so the sign-off command and the project's own
checks read 1e13db6. No stage of the flow reads ``handoff/``. The commits
after 1e13db6 add these notes, the records, the README's status, run M's
figures in the integration guide and in the pending row's wording, and
the layout picture; none of them changes what ``make signoff`` builds or
checks, though the sign-off command reads the pending list.

Verdicts
--------

- Run M's ``make signoff``: the sign-off command gave SIGNOFF PASS, 30
  checks passed (the goals, the record and the committed views among them)
  and four not applicable (frozen, antenna, levels, faults); ``make
  signoff`` ended with status 0 after 4 hours 24 minutes. Setup +5.6 ps at SS, hold
  +4.9 ps at FF, no transition or capacitance over its limit, static drop
  1.80% on VDD at 114.0 mW, 143,061 placed cells, die 69,162.9 um2.
- ``signoff run signoff/pga.toml --release --out build/signoff/release`` on
  run M's build, beside the sign-off run of ``make signoff``: SIGNOFF PASS
  with the release bars, the same 30 checks passed, in 67 minutes.
- The project's own checks in ``make signoff``: floorplan and scan rules,
  scan flush, four-state reset, hand-off views (8 of 8 equal) and hand-off
  trial (28 of 28 figures within 3 ps at SS and at FF) passed, with the
  self-tests. The clock tree check failed (see Open items); its row stands
  in the pending list, which the sign-off command's release bars do not
  read for the project's own checks.
- CI (``.ci/run`` from a clean clone with an empty home folder) passed on
  d8d48a0 in 894 s and on 5ae1845, which adds these notes, in 1,153 s.

Hand-off views
--------------

``make handoff`` writes the views into ``build/pga/handoff/``. The small
text views are also committed under ``handoff/``, and the sign-off
command's ``rebuilt`` check found all eight equal to run M's. Sizes and
SHA-256 sums of run M's views:

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - View
     - Bytes
     - SHA-256
   * - ``pga.gds``
     - 263,731,990
     - ``7feec29413d11a11104fb15a0580ffa331c69da85d9200453c3ede747cde0910``
   * - ``pga.v``
     - 27,578,179
     - ``8309c08c73488770acb8eaddc9d74ee4e714582246d39c8adc025e0876c930fb``
   * - ``pga_logical.v``
     - 26,990,412
     - ``0232655d778dc4680ad3d6d21d863da298e1115406df99d464225beb699d57da``
   * - ``pga_physical.v``
     - 103,447,811
     - ``841c33c55351062213ded092411aac803d93411a6a90406b096efe299305e960``
   * - ``pga.spef``
     - 241,479,484
     - ``02d4a2ec2fe43be2eb6bc5ad293aa56efde77e4b4eee74511ae8fb76b0b19ed7``
   * - ``pga.lef``
     - 49,906
     - ``cf647117a415f3a06b6a57159b73467c90dbb5022c7a774b4b549936d82e3b3c``
   * - ``pga_slow.lib``
     - 251,184
     - ``7b7fda3fce86f549cb30d293003263fa7a461b4d1824102ce14dc0c00ebb5856``
   * - ``pga_slow_early.lib``
     - 251,190
     - ``fd005d31dcaf156cbc3211bcb6087debd6068b8da908babe2fca6fb60f4f7af6``
   * - ``pga_fast.lib``
     - 250,724
     - ``65ddc4ffff93f7a3f68102c0f54cd6f4a0890e7a367bc7e8afcf1b3f2399bc2a``
   * - ``pga_fast_early.lib``
     - 250,730
     - ``74f684dd62668d3e4abcd9bdd7a8c362bc9f3b0fcc88788fb7f8fe4c9ae47f5d``
   * - ``func.sdc``
     - 2,277
     - ``7db32fef731a7c2a377e071dd6bc027aa29c9d21a48fc963ec558c94f678a93e``
   * - ``shift.sdc``
     - 1,285
     - ``f05e79486057fbdb79bd2bc57b6467874e22e592a016b16dd6cfdc0469a29750``
   * - ``clock_arrivals.csv``
     - 2,701
     - ``468ad148112580f1671e747066868d6c80da9858c16b97b15a703fec3521e115``

The GDS leaves the SRAMs as empty cells to be filled from their own views.
The final netlist ``pga.v`` has no fillers; ``pga_logical.v`` leaves out
every physical-only cell, and ``pga_physical.v`` holds every cell with the
supply pins. The integration guide says how each view is used.

Bench figures
-------------

The sustained workload of the testbench (runs: sustained workload), read
by the sign-off command's bench check in run M:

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

- Clock tree: insertion delay 287.2 to 375.6 ps against 350 ps and skew
  88.5 ps against 80 ps at SS over all sinks with extracted parasitics
  (pending row ``clock_tree``). The port registers' skew, which the
  sign-off command judges, is 22.2 ps against 44.5 ps.
- The tree stage is not repeatable run to run (one mirrored cell between
  runs L and M), so a later clean build may give other models and another
  clock arrival table than the committed ones.
- The hand-off models' setup and hold shares are measured on the block at
  the trial's own pins and input transition; elsewhere they are constant
  offsets that were not checked against the block.
- SRAM timing and power rest on the kit's typical-only views (10% derate)
  and are estimates.
- Not checked: a top-level DRC or LVS with the abstract, the GDS or the
  physical netlist; flat timing of the block inside a top; timing at TT
  and the shift mode's models.

The README lists every open item and known weakness with its reason.
