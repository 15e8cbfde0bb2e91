Fourteenth pass: swaps on run N's routed database, and sign-off
================================================================

The fourteenth pass finished run N of the thirteenth pass (runs: thirteenth
pass) from its ECO's routing on. Run N had missed setup at SS by 10.2 ps on
the paths from ``m_axis_tready`` and the transition limit on five pins. The
``eco_swap`` stage now mends both with threshold-voltage twins on the routed
database, and ``make signoff`` on the result gave SIGNOFF PASS. The clock
tree's insertion delay stays open.

Changes
-------

- ``flow/eco_swap.tcl`` (e03c926): before its setup sizing, the choose step
  reads the timer's transition report, tries the driver of each net with a
  pin over its limit at its faster twins, slowest first, and keeps the
  first twin that brings every pin of the net within its limit while the
  block loses no setup and its hold, with ``scan_en`` low and with it free,
  stays at or above the lower of its value before and the hold target.
  Every line of the report is parsed, and a line that is neither the
  report's frame nor a violation, or a count that differs from the timer's,
  stops the stage.
- ``flow/eco_swap.tcl`` (f489f69): the apply step splits each line of its
  swap list on its space. The first build stopped there, since reading the
  line as a Tcl list dropped the database's escapes from
  ``u_network/read_data\[700\]$_DFF_P_`` and ``findInst`` found nothing; a
  line that is not two fields now stops the stage.

The cause of the transition miss
--------------------------------

The five pins are one net. ``u_network/_04269_`` runs 73 um from the QN pin
of ``u_network/read_data[700]``, an ``SDFHx1`` in LVT, to three NOR2 gates,
and also feeds the scan input of the flop beside it. With 23.3 fF of wire
and 2.4 fF of pins the flop's output reached 341.2 ps at its own pin and
349.8 ps at the gates, against 320 ps. By the kit's tables the same flop in
SLVT is about 14% faster at that load, and its twin has the same outline
and pins, so no wire changes. The next larger flop, ``SDFHx3``, is two
sites wider and would have needed legalisation and new routing.

Run
---

The stages up to the ECO's routing are run N's, built from an empty build
folder in a fresh clone of 9e79c93; in the same clone, pulled to f489f69,
``make handoff routed-image THREADS=8`` found each of them up to date by
the content of its inputs and ran the rest:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - eco_swap
     - 291
     - see below
   * - final stage
     - 199
     - setup +2.1 ps, TNS 0, hold +0.2 ps, extracted; 141,857 cells
   * - GDS, hand-off (models SS and FF, port timing SS and FF, netlists)
     - 31, 139, 135, 110, 100, 17
     -

The stage's log::

   eco swap: before, setup -10.6 ps, total -212.8 ps, hold 0.2 ps
   eco swap: 5 pins over their transition limit: u_network/_33231_/A u_network/_34955_/A u_network/_27406_/A {u_network/read_data[694]$_DFF_P_/SI} {u_network/read_data[700]$_DFF_P_/QN}
   eco swap: transition, u_network/read_data[700]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL: 0 pins over, setup -10.6 ps for -10.6, total -212.8 for -212.8, hold 0.2 for a floor of 0.2, with scan_en free 0.2 for 0.2; kept
   eco swap: 0 pins over their transition limit after the swaps
   eco size: u_egress/hold10015 BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_L
   eco size: pass 1 resized 1 cells; setup 2.1 ps, total 0.0 ps, hold 0.2 ps; 1 trials in 19 s
   eco swap: 2 swaps, setup 2.1 ps, total 0.0 ps, hold 0.2 ps
   eco swap: 2 swaps applied

The renewed hand-off views differ from run N's only in the four timing
models, in the arcs of the swapped paths (commit 638041e, which also takes
the setup and transition rows out of the pending list).

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on 638041e in the same
clone from 14:37 to 15:41 and ended with status 0. Every stage was up to
date. The sign-off command::

    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  gatesim      24 of 24 items passed, 871 s
    PASS  rtl          6 of 6 items passed, 1432 s
    PASS  lvs          7 of 7 items passed, 1437 s
    PASS  electrical   13 of 13 items passed, 2188 s
    PASS  slack        36 of 36 items passed, 2190 s
    PASS  drc          3 of 3 items passed, 2354 s
    PASS  ir           2 of 2 items passed, 2955 s
    PASS  routing      5 of 5 items passed, 3326 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pga: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The lock check was not applicable in that clone, which has no locked
limits beside it; the release run below compared them. Figures: setup
+2.6 ps at SS, the four worst of the report's five paths from
``m_axis_tready`` to the egress output registers (+2.6 to +6.0 ps) and the
fifth, at +6.0 ps, in lane 0; hold +0.2 ps at FF, from
``u_network/write_addr[61]`` to the SRAM ``u_bank_ram[4]``; worst transition
304.5 ps on ``u_network/_33231_/A`` against 320 ps; static drop 2.00%
(14.0 mV) on VDD and 2.14% (15.0 mV) on VSS at 113.05 mW; wire length
959,760 um; 54,576 timed endpoints. The worst setup path::

   Startpoint: m_axis_tready (input port clocked by clk)
   Endpoint: u_egress/m_axis_tdata[117]$_DFFE_PP_
                             0.4450    0.7954 v input external delay
        2    8.7274    0.0415    0.0310    0.8280 v input1/Y (BUFx2_ASAP7_75t_SL)
        1    5.0010    0.0298    0.0483    0.8763 v u_egress/hold10015/Y (BUFx2_ASAP7_75t_L)
        9    7.8209    0.0365    0.0371    0.9134 v u_egress/_06176_/Y (AO31x2_ASAP7_75t_SL)
        ...
                                          0.0026   slack (MET)

The project's own checks in ``make signoff``: the floorplan check was clean
(start 46.02%, utilization 50.0%, SLVT 29.1% of 141,857 cells, 16 chains of
810 or 811 flops), the scan flush, the four-state reset check, the hand-off
views (8 of 8 equal), the hand-off trial (28 of 28 figures at SS and at FF
within 3 ps) and every self-test passed. The clock tree check failed on
insertion delay alone, as in run N, and stands open in the pending list::

   insertion late 321.8 to 385.2 ps, mean 350.7 ps
   skew late 63.4 ps, early 54.4 ps, flops only late 63.4 ps
   FAIL insertion: 385.2 ps late insertion delay, over 350 ps
   own check clock_tree: FAIL, open in signoff/pending

The release run
---------------

``signoff run signoff/pga.toml --release --out build/signoff/release -j 4``
ran on the same build from 15:42 to 16:37, from a clone of a4638bf, which
adds the recorded figures to 638041e, beside the locked limits. CI ran
beside it, niced, and passed on a4638bf in 965 s::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  slack        36 of 36 items passed, 1981 s
    PASS  drc          3 of 3 items passed, 3051 s
    PASS  routing      5 of 5 items passed, 3409 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pga: 30 passed; not applicable: frozen, antenna, levels, faults

a4638bf is tagged ``v1.1`` (doc: release 1.1).

Open
----

- Clock tree: insertion delay 321.8 to 385.2 ps against 350 ps.
- The build is not one clean run: its stages up to the ECO's routing were
  built on 9e79c93 and the rest on f489f69, in one build folder that the
  stage stamps showed to be up to date. A clean build of the release commit
  takes about 5 hours 45 minutes and was not run.
