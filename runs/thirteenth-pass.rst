Thirteenth pass: port hold and the 46% outline
==============================================

The thirteenth pass rebuilt the block after two changes that move it: the
stream handshakes now close at the first edge that samples ``rst_n`` low,
and the outline was sized again so that the frozen RTL starts at 46% of the
core. Run N is the clean build of both.

Changes
-------

- RTL (commit 6bce1d5): the ingress and the egress each keep a copy of the
  reset tree's first two stages and AND ``s_axis_tready`` and
  ``m_axis_tvalid`` with their inverse. Both units count a transfer only
  from the gated handshake. Before, the handshakes stayed live until the
  unit's leaf reset arrived at the third edge, so with the minimum reset of
  two cycles a beat was taken at E0+3 and lost, and an output packet cut by
  the reset sent two or three more beats after ``rst_n`` rose.
- Outline (commit cc7ad2c): 231.12 x 276.48 um in place of 235.44 x
  293.76 um. Release 1.0's die came from an estimate that counted scan
  flops, taps and repair ahead of time, and its core started at 42.5%.
- The floorplan check gained a start rule, judged on the floorplan
  database against 46% within 0.5 points, the largest step of the 2.16 um
  core grid being 0.44 points. On release 1.0's outline it fails:

  .. code-block:: text

     start utilization 42.48%, cells 15807.6 um2, taps 321.5 um2, macros 12289.2 um2, core 66895.4 um2
     FAIL start: 42.48% is outside 46% +- 0.5

- The testbench judges ``s_axis_tready`` and ``m_axis_tvalid`` at every edge
  of a reset and frames packets by the beats actually taken. The runs
  ``reset_ingress`` and ``reset_egress`` gained a sender that shares the
  reset and sends a configuration at the first edge after release, a sender
  that runs through the reset, and a reset in mid-egress followed by a new
  patch whose image packet must be exactly 1,792 beats. All three fail on
  release 1.0's RTL (the configuration beat is lost and the patch runs at
  limit 8, a patch's last beat is taken inside the reset with no ``error``,
  and the next image packet has 1,795 beats) and pass on the new RTL.

Run N
-----

Run N ran ``make handoff routed-image THREADS=8`` from an empty build folder
in a fresh clone of commit 9e79c93, from 07:41, and then ``make signoff``
in the same clone on the release commit (see Sign-off). CI ran beside the
stages from synthesis to global routing, niced, and nothing ran beside
detailed routing or the ECO.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 338
     - 130,026 cells, 27,847 um2 with the macros
   * - floorplan, power grid, scan replacement
     - 199
     - start 46.02% (28,406 um2 of 61,726)
   * - global placement, scan stitching, placement repair
     - 868
     - setup -8.5 ps with ideal clocks, 48%
   * - clock tree
     - 335
     - 6,330 hold buffers (run M: 7,086), setup -9.3 ps, hold -13.0 ps
   * - global routing
     - 1,317
     - setup -61.0 ps, TNS -1.176 ns, hold +0.5 ps, no overflow (19.80%
       usage); run M: -83.1 ps, -1.605 ns, -12.8 ps
   * - detailed routing (peak 44,750 MB)
     - 5,199
     - no violation after six iterations (31,684, 3,026, 1,823, 41, 5, 5,
       0); run M took 3,291 s
   * - ECO repair
     - 1,752
     - setup +15.2 ps on the extracted values after four rounds and nine
       resizes, hold -2.0 ps with the ports' 10 ps repair margin; 2,272
       cells new, resized or moved
   * - ECO routing (peak 44,154 MB)
     - 5,356
     - no violation after six iterations; run M took 3,280 s
   * - final stage
     - 214
     - setup -10.6 ps, TNS -212.8 ps, hold +0.2 ps, extracted;
       utilization 50.0%, 141,857 cells
   * - GDS, hand-off (models SS and FF, port timing SS)
     - 25, 134, 127, 89
     -

Detailed routing and the ECO's routing each took about half as long again
as in run M (87 and 89 minutes against 55), since the core is 7.7% smaller
for the same logic and the router's first iteration left 31,684 and 32,677
violations. Both peaked near 44 GB, so nothing else ran beside them.

Setup after the ECO's reroute
-----------------------------

The ECO read +15.2 ps on its own estimate after four rounds and nine
resizes, and the final stage read -10.6 ps after the reroute, so the
reroute took 25.9 ps, against 0.4 to 4.7 ps in runs I to M. Every failing
endpoint is a data register of the egress output stage, and every failing
path starts at ``m_axis_tready``, whose 445 ps input delay counts from the
budget reference register (350.4 ps late at SS):

.. code-block:: text

   Startpoint: m_axis_tready (input port clocked by clk)
   Endpoint: u_egress/m_axis_tdata[117]$_DFFE_PP_
                           350.94  350.94   clock network delay (propagated)
                           445.00  795.94 v input external delay
        2    8.71   41.44   30.98  828.44 v input1/Y (BUFx2_ASAP7_75t_SL)
        1    5.00   35.42   60.33  888.77 v u_egress/hold10015/Y (BUFx2_ASAP7_75t_R)
        9    7.82   36.53   37.84  926.61 v u_egress/_06176_/Y (AO31x2_ASAP7_75t_SL)
        ...
                           294.77 1183.77   clock network delay (propagated)
                                   -10.65   slack (VIOLATED)

The path holds a 60 ps hold buffer, which the port hold margin of the
ECO's repair needs, and the output registers that it captures at are
clocked from 333.0 ps, up to 17 ps before the reference. The port hold
adds its term to the FIFO's pop, which drives the load enables of all 130
output registers. How the 25.9 ps divide between the reroute of the touched
nets, which the ECO timed on placement estimates, and the pop's logic was
not measured. The hold repair had put the 60 ps buffer there, and the port paths' hold
slack at FF is 36.8 ps, so the setup can be taken back from it.

Threshold voltage swaps after the ECO's routing
-----------------------------------------------

A new stage, ``eco_swap`` (``flow/eco_swap.tcl``), extracts the routed
database, runs the ECO's sizing restricted to each cell's threshold voltage
twins, whose outline and pins are the same, and applies the swaps in a
second session on the unextracted database, since a database written
after extraction loses the router's patches. It was run after run N, on a
copy of the flow whose other stages are links to run N's, with
``make -o eco_route eco_swap`` and ``make -o eco_swap final``:

.. code-block:: text

   eco swap: before, setup -10.6 ps, total -212.8 ps, hold 0.2 ps
   eco size: u_egress/hold10015 BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_L
   eco size: u_egress/m_axis_tdata[117]$_DFFE_PP_/D -10.6 -> 2.1 ps, 9 cells on its path, 1 trials in 180 ms; kept 1 resizes
   eco swap: 1 swaps, setup 2.1 ps, total 0.0 ps, hold 0.2 ps

The final stage then read setup +2.1 ps, TNS 0 and hold +0.2 ps (248 s
and 220 s). A scratch trial of the same swap to SLVT read +6.0 ps, with the
worst path back in lane 0 and the hold slack of the ``m_axis_tready``
paths at 29.5 ps. On that final database the sign-off command's slack check alone
(``signoff run --only slack``, own output folder) passed, 36 of 36 items,
setup +2.6 ps and hold +0.2 ps. The committed views and every figure of the
README are run N's, built before the stage; the next ``make signoff``
starts at this stage.

Own checks
----------

The project's own checks ran on run N's build beside the sign-off command,
with the targets that ``make signoff`` runs after it (12:12 to 12:25):

.. code-block:: text

   start utilization 46.02%, cells 15807.6 um2, taps 309.4 um2, macros 12289.2 um2, core 61725.9 um2
   utilization 50.0%
   SLVT 29.0% of 141857 cells
   floorplan check: clean
   insertion late 321.8 to 385.2 ps, mean 350.7 ps
   skew late 63.4 ps, early 54.4 ps, flops only late 63.4 ps
   FAIL insertion: 385.2 ps late insertion delay, over 350 ps
   scan_flush PASS
   reset_four_state: s_axis_tready rises 3 cycles after release (limit 4)
   reset_four_state PASS
   hand-off trial slow: 28 of 28 figures within 3 ps of the block
   hand-off trial fast: 28 of 28 figures within 3 ps of the block

The hand-off views equalled the committed ones (8 of 8), and every
self-test failed its bad input, the floorplan check's new start case among
them. In the four-state check, ``s_axis_tready`` and ``m_axis_tvalid`` are
known from the first edge, since the port hold registers take ``rst_n``
directly. The clock tree's skew is within its target for the first time in
a full build (63.4 ps), and its insertion delay is further over it than
run M's.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` started at 12:10 on
e507f6b and found every stage up to date. The sign-off command failed two
checks and passed every other one that had finished when the session
landed at 13:30; the routing check and the bookkeeping checks after it were
still running, so ``make signoff`` did not reach the own checks and gave no
status::

    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  gatesim      24 of 24 items passed, 1157 s
    PASS  rtl          6 of 6 items passed, 1388 s
    FAIL  electrical   11 of 13 items passed, 2362 s
            fail slew/func/SS: 5 pins over; worst u_network/_33231_/A 0.3498 ns (at most 0.32), u_network/_34955_/A 0.3498 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed, 2364 s
            fail setup/func/SS: -0.010152 ns (at least 0), m_axis_tready to u_egress/m_axis_tdata[117]$_DFFE_PP_/D; 38 of 27138 endpoints miss, by 0.1935 ns in all
    PASS  lvs          7 of 7 items passed, 3238 s
    PASS  drc          3 of 3 items passed, 3459 s
    PASS  clocks       10 of 10 items passed, 4099 s
    PASS  ir           2 of 2 items passed, 4290 s
    PASS  macros       15 of 15 items passed, 4471 s

Static drop 2.00% (14.0 mV) on VDD and 2.14% (15.0 mV) on VSS. The five
pins over the transition limit sit on two nets: ``u_network/_04269_``, which
drives three NOR2 gates at 349.8 ps, and the net of
``u_network/read_data[700]``, which also feeds a scan input, at 341.2 ps.
Neither is on the swap stage's paths, so the stage leaves them open.

Open
----

- Setup: the swap stage closes it on run N's database; it has not run
  inside ``make signoff``.
- Transition: five pins, 349.8 ps at worst against 320 ps.
- Clock tree: insertion delay 321.8 to 385.2 ps against 350 ps.
- The routing check of run N did not finish, and no ``--release`` run was
  made. The hand-off views are run N's, before the swap stage.
- CI took 24.5 minutes on 3218116, niced beside run N's first stages.
