Eighth pass
===========

The eighth pass, run I, is run H's flow again from its ECO on, with the
two ECO changes below (commits d66c631 and 260064c): ``make handoff
routed-image THREADS=8`` in a clone of commit 260064c whose build folder
holds run H's stages up to detailed routing, which the content stamps found
up to date, then ``make signoff SIGNOFF_ARGS=--record THREADS=8`` there. A
first start on commit d66c631 alone was stopped at the start of its ECO
routing, once the cause below was found.

Why the ECO left the port path
------------------------------

Run H's last setup miss, -5.0 ps at sign-off, runs from the input port
``m_axis_tready`` through ``hold11698`` (BUFx2, RVT), a hold buffer that the
ECO's first hold repair put ahead of the port's input buffer ``input1``
(BUFx2, SLVT, five loads, 18.1 fF), to ``u_egress/m_axis_tdata[82..98]``.
Two sessions of our own (scratch scripts, not kept) read that path at SS:

.. list-table::
   :header-rows: 1

   * - Database and reading
     - Budgets count from
     - Worst endpoint (ps)
   * - ECO repair's output, placement estimates with the ECO's extracted
     values read over them, the SDC alone
     - ``u_peak_addr/slot_magnitude[1][14]``, 332.0 ps
     - -5.9
   * - final, its own SPEF
     - ``u_sequencer/issue[14]``, 331.2 ps
     - -4.4

The session on the ECO's output read the path as sign-off did, but the
ECO's own reading did not: its last total negative slack was -22.0 ps, all
of it in lane 0, where twelve endpoints at -5.9 to -0.2 ps would have added
about 30 ps. The difference is the ECO's extra hold uncertainty at the
registers that capture from input ports (ECO_PORT_HOLD_MARGIN_PS, set with
``set_clock_uncertainty -hold`` on their clock pins). A two-cell design in a
session of our own (one flop behind an input port, the SDC's 27 ps and 8 ps
of uncertainty on the clock):

.. list-table::
   :header-rows: 1

   * - Uncertainty on the flop's clock pin
     - Setup uncertainty in the report
     - Hold uncertainty in the report
   * - none
     - 27 ps
     - 8 ps
   * - ``-hold 18``
     - none
     - 18 ps
   * - ``-hold 18`` and ``-setup 27``
     - 27 ps
     - 18 ps

With a hold value of its own, the pin takes no setup uncertainty at all,
neither its own nor the clock's. So run H's ECO timed the setup of all 344
port registers 27 ps short, the resizer's rounds and the first start's
sizing saw ``m_axis_tready``'s paths at about +21 ps, and left them. The
ECO now sets the SDC's setup uncertainty on those pins as well (commit
260064c).

Sizing on the extracted values
------------------------------

A resize keeps a net's pins, so the extracted values of the nets around a
resized cell stay in place: in a session on run H's final database with
placement estimates set up and the SPEF read over them, as in the ECO,
``input1`` as BUFx4f read +15.22 ps at ``u_egress/m_axis_tdata[95]``, the
same as in a session with the SPEF alone. ``flow/eco_size.tcl`` uses this:
for each endpoint under the ECO's 15 ps setup margin, worst first, each
combinational cell on its worst path is tried at the larger or faster cells
of its family, smallest first, and the endpoint's resizes stay only if the
block's worst and total setup slack and its hold stay. The ECO runs it after
its setup rounds and again after its last hold repair.

Tried on run H's final database with its SPEF (scratch sessions):

- ``u_egress/m_axis_tdata[95]``: -4.4 to +22.8 ps with ``hold11698`` as
  BUFx3 SLVT and ``input1`` as BUFx3 SLVT, 30 trials in 1.5 s. Every other
  endpoint from the port rose with it.
- ``u_lane[0]/part_ri[61]``: +0.2 to +13.5 ps with three resizes on a path
  of 32 cells, 74 trials in 81 s. A trial in a lane's datapath took 1.1 s,
  3.4 s when the block's slacks were read after each trial, so the block is
  read once per endpoint and each sizing step stops after
  ECO_SIZE_SECONDS (900 s), saying how many endpoints it did not try.

Run I
-----

The first start, on commit d66c631, repeated run H's ECO to the
picosecond up to its fourth setup round, as it should with the same inputs
and threads; its sizing then took lane 0 from -13.5 ps to +8.8 ps with nine
resizes on the ECO's reading, and it saw nothing from ``m_axis_tready``. It
was stopped two minutes into its ECO routing. The second start, on commit
260064c, began at 22:31 with every stage up to detailed routing up to date.

The ECO's repair, on its own reading (extracted values read again after
each step):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ps)
     - Hold (ps)
     - Changes
   * - before the repair
     - -84.5
     - -36.8
     - 76 pins over the transition limit
   * - electrical and hold repair
     - -84.5
     - +2.3
     - 857 buffers on 482 nets, 363 cells resized; 164 hold buffers
   * - setup round 1
     - -35.4
     - -2.7
     - 93 endpoints under the margin (run H: 63); 121 cells resized,
       9 buffers
   * - setup round 2
     - -29.8
     - -2.7
     - 54 endpoints (run H: 22); 69 cells resized, 7 buffers
   * - setup round 3
     - -14.6
     - -2.7
     - 15 endpoints; 34 cells resized, 4 buffers
   * - setup round 4
     - -13.5
     - -2.7
     - 8 endpoints; 8 cells resized, 3 buffers; the rounds stop (gain
       under 2 ps)
   * - sizing
     - +8.8
     - -2.7
     - 7 endpoints under 15 ps, all in lane 0; 9 cells resized in three
       passes, 207 trials in 329 s
   * - electrical and hold repair, twice
     - +8.8
     - +0.2
     - 149 buffers, 15 cells resized; 11 hold buffers
   * - sizing again
     - +8.8
     - +0.2
     - one endpoint under 15 ps (``u_lane[0]/product_rr[33]``), no resize
       that gains it

The stage took 1,628 s, changed 2,208 cells and rerouted 4,282 nets; the
cells were 14.3% LVT, 56.4% RVT and 29.3% SLVT.

The rest of the run:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - ECO routing
     - 3,561
     - no marker; peak 43,910 MB
   * - final (fill, extraction)
     - 172
     - budgets from ``u_sequencer/issue[43]``; setup +5.3 ps
       (``u_lane[0]/c_im[10]`` to ``u_lane[0]/part_ri[61]``), no negative
       endpoint; hold +4.8 ps
   * - GDS, hand-off views, picture
     - 185
     - 22, 80, 73 and 10 s
   * - sign-off command
     - 3,986
     - SIGNOFF PASS, 28 checks passed
   * - our own checks and their self-tests
     - 
     - see below

Sign-off
~~~~~~~~

The pending list's setup row was removed on the final stage's reading
(commit 318e7fa, which changes no flow input), since sign-off fails a row
whose check passes, and the clone took that commit. ``make signoff
SIGNOFF_ARGS=--record THREADS=8`` then found every stage up to date and ran
the sign-off command alone on the machine from 00:05; ``make`` ended with
status 0. The verdict is SIGNOFF PASS: 28 checks passed, and
frozen, antenna, rebuilt, levels, faults and record do not apply.

.. list-table::
   :header-rows: 1

   * - Check
     - Run I
   * - slack
     - setup +5.33 ps at SS (lane 0, as in the final stage), +120.8 ps at
       TT and +176.4 ps at FF, where the worst path is ``m_axis_tready`` to
       ``u_egress/m_axis_tdata[95]``; hold +4.8 ps at FF
       (``u_network/tail9[14]`` to ``u_lane[1]/pass_im_sum[7]``), +14.6 ps
       at TT, +26.6 ps at SS; shift mode +3,488 ps of setup
   * - electrical
     - no pin over; 288.2 ps of transition and 15.9 fF at worst
   * - clocks
     - 12,970 clock pins; port-register skew 21.6 ps at SS and 24.1 ps at
       FF against 44.45 ps; clock pin transition 28.8 ps at TT
   * - ir, power
     - 1.82% (12.7 mV) on VDD, 1.23% on VSS, at 114.2 mW
   * - routing, drc, lvs
     - passed
   * - rtl, equiv, gatesim, bench, coverage, mutants
     - passed; the same three mutants survive
   * - the rest
     - passed

Own checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan rules
     - passed: 46.3%, SLVT 29.3% of 143,483 cells, 16 chains of 810 flops
   * - clock tree
     - failed (row in the list): insertion 284.7 to 407.2 ps, mean
       332.9 ps, skew 122.5 ps at SS with the extracted parasitics; the
       latest sinks are lane 0's ``part_ri`` and ``part_ir`` registers,
       the earliest lane 3's pass registers, as in run H
   * - scan flush
     - passed: every chain of 810 flops
   * - four-state reset
     - passed
   * - self-tests
     - passed: each check rejected its bad inputs

CI
~~

``.ci/run`` with an empty home folder passed from a clean clone of commit
d66c631 in 887 s, while the first start's ECO ran, and from a clean clone
of commit 77ce425, which carries run I's figures, in 926 s after the
sign-off run.

What run I decided
~~~~~~~~~~~~~~~~~~

- With the setup uncertainty kept on the port registers, the ECO's rounds
  see the input port paths, and sign-off reads them at +120.8 ps at TT
  and above lane 0 at SS: ``m_axis_tready``'s paths no longer limit the
  block.
- Sizing on the extracted values closes what the resizer's rounds leave:
  lane 0 went from -13.5 ps to +8.8 ps on the ECO's reading, and the
  block's worst, still in lane 0, read +5.3 ps after the reroute at the
  final stage and at sign-off alike: the reroute took 3.5 ps of the
  ECO's 15 ps margin.
- Run I is not a clean run: its stages up to detailed routing are run
  H's, taken by their content stamps. The clock tree stage does not repeat
  (runs: fourth full pass), so a clean ``make signoff`` on this commit may
  end elsewhere; it takes about 5 hours 30 minutes.
- Next: a clean ``make signoff``; lane 0's clock tree (its far leaves
  behind ``clkbuf_2_1_0``, runs: sixth pass).

After the run
~~~~~~~~~~~~~

Two comments in ``flow/eco_size.tcl`` and ``flow/eco_repair.tcl`` were
corrected after run I to name the missing setup uncertainty as the cause;
no command changed, but the ECO stage's content stamp did, so a build of a
later commit redoes the ECO on.
