Clock tree and routing trials
=============================

These trials look for the cause of the clock spread that failed run C of the
second full pass, on run C's own databases, and try the fixes it calls for
from run C's placement. No full run of ``make signoff`` was made with them.
Every figure is at SS unless named otherwise; clock arrivals are the late
arrivals of the rising edge at the registers' clock pins, without the
derates of the sign-off timing.

Where run C's spread comes from
-------------------------------

Run C's final database, with the final stage's SPEF, gives these arrivals for
each clock domain (the ungated tree and the seven clock gates):

.. list-table::
   :header-rows: 1

   * - Domain
     - Registers
     - Gate clock pin (ps)
     - Extracted (ps)
     - Placement estimate, M5 (ps)
   * - ungated tree
     - 3,664
     -
     - 308.9 to 396.3
     - 291.8 to 365.6
   * - ``u_network``
     - 3,896
     - 132.1
     - 300.3 to 395.3, mean 350.7
     - 301.8 to 366.5
   * - ``u_lane[0]``
     - 822
     - 225.9
     - 314.3 to 445.1
     - 315.0 to 386.1
   * - ``u_lane[1]``
     - 822
     - 229.8
     - 320.6 to 361.6
     - 327.3 to 364.7
   * - ``u_lane[2]``
     - 825
     - 199.3
     - 292.4 to 348.5
     - 293.7 to 346.8
   * - ``u_lane[3]``
     - 825
     - 177.5
     - 302.8 to 341.8 (registers)
     - 306.2 to 352.8
   * - ``u_peak_addr``, ``u_egress``, ``u_ingress``
     - 2,158
     - 194.9 to 231.1
     - 290.8 to 369.3
     - 297.6 to 371.4

The network's domain is not late as a whole: the builder feeds its gate 45
to 100 ps ahead of the others, and its mean arrival, 350.7 ps, is within
10 ps of the ungated tree's (359.2 ps).
The second full pass's record read the 116 ps between the worst path's
launch and capture clocks as the network arriving late; it is the spread
inside each domain, 95 ps in the network and 131 ps in lane 0, that makes
it. Splitting the network's gate is therefore not the fix, and no RTL change
follows from these reports.

The late end of the tree is one branch of lane 0. Ten of its leaves, at
y = 63 to 113 um, arrive 40 to 60 ps later than the placement estimate said.
They hang on one level-2 net, ``clknet_2_1_0_u_lane[0]/lane_clk``, whose
driver at (106, 92) um feeds their ten leaf buffers, between x = 127 and
142 um, and one dummy load:

.. code-block:: text

   estimate   Steiner length 120 um   wire 20.7 fF   leaf stage 57.2 ps
   routed     172 um: M4 37.9, M5 106.2, M6 22.2   34.6 fF   4.28 kohm
   extracted  leaf stage 103.0 ps   (u_lane[0]/part_ir[41] clock at 1265.1 - 889)

Over the 76 clock nets longer than 60 um, ``scripts/clock_wire_rc.py`` reads
26.8 ohm and 0.152 fF per routed micron, and 16% more routed length than the
placement estimate: 31.1 ohm and 0.176 fF per estimated micron, where the
flow had estimated clock wires on M5 at 19.3 ohm and 0.172 fF. A scratch
reading over all 822 clock nets, short leaf nets on M2 and M3 included, gave
54.5 ohm per micron.

Global-route parasitics show the same shape: run C's global-route database
read lane 0's branch at up to 463.6 ps, against 445.1 ps extracted. The same
tree routed again in trial 1 below read it at 415.5 ps, so the global routes
of that branch alone move its arrival by about 50 ps from run to run.

Trials
------

Trees alone, built on run C's placement from a copy of the stage script with
no timing repair, read on the placement estimate with clock wires at
0.0291 kohm and 0.164 fF per micron (an earlier reading of the same
extraction, which turned the estimate's wire capacitance into length with
M5's capacitance):

.. list-table::
   :header-rows: 1

   * - Tree
     - Register arrivals (ps)
     - Lane 0 (ps)
     - Lane depth
     - Leaf buffers
   * - stage settings (clusters of 20, 30 um)
     - 315.6 to 394.3
     - 303.9 to 380.9
     - 2 to 3
     - 671
   * - clusters of 10, 20 um
     - 311.4 to 384.3
     - 315.8 to 383.4
     - 3 to 4
     - 1,325
   * - ``-distance_between_buffers 40``
     - 314.5 to 394.3
     - 303.9 to 380.9
     - 2 to 3
     - 671

The clock wire setting changes only the builder's delay buffers (16 in
place of 15); its topology is the same. The tree of clusters of 10, globally
routed with no repair, read 309.0 to 409.8 ps on global-route parasitics
(lane 0 up to 409.6 ps).

Two stage runs from run C's placement, in scratch clones of commit cb3a8f0
with the tree stage of commit 0a2ecd0 (registers moved off branch nets; the
clock wires as above) and the global-route stage in two rounds of repair and
full reroute. Trial 1 kept the stage's clusters, trial 2 used clusters of 10
and 20 um. Eight threads each, side by side:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run C
     - Trial 1
     - Trial 2
   * - clock tree: WNS, hold (ps)
     - -1.4, +6.1
     - -2.1, +2.6
     - -3.9, +3.2
   * - clock tree: hold buffers
     - 6,214
     - 6,718
     - 6,832
   * - global route before repair: WNS, hold (ps)
     - -207.9, -35.1
     - -186.7, -35.9
     - -178.2, -12.8
   * - after repair and one reroute: WNS, hold (ps)
     - -88.6, -10.4 (TNS -1.693 ns)
     - -56.3, +7.5
     - -50.4, -1.5
   * - after a second round: WNS, hold (ps)
     -
     - -77.7, +0.9 (TNS -0.525 ns)
     - -77.0, -16.6 (TNS -0.693 ns, hold TNS -2.97 ns)
   * - global-route usage, overflow
     - 18.58%, 0
     - 18.65%, 0
     - 18.96%, 0
   * - stage time (s)
     - 1,015
     - 1,699
     - 1,718

The tree stage moved two registers in both trials:
``u_sequencer/issue[39]`` to a leaf net 41.7 um from its driver, and
``u_network/read_data[257]`` to one 12.7 um away. The second round of repair
made both trials worse after its reroute: every full reroute moves the
critical paths by tens of picoseconds either way. The flow keeps one round
(commit b2ccff1). Clusters of 10 gave a better hold reading before repair
and no better setup after it, with twice the leaf buffers, so the stage
keeps clusters of 20.

Trial 1's worst path after global routing lies inside lane 0, between a
register on the late branch and one on an early leaf:

.. code-block:: text

   u_lane[0]/x_re[9]$_DFF_P_/CLK        391.94   (clock network delay)
   u_lane[0]/part_rr[16]$_DFF_P_/D      1227.70  arrival
   capture clock                         297.58  (clock network delay, derated)
   slack -77.68 ps (SS)

Trial 1 routed
--------------

Trial 1 went on through detailed routing (3,673 s at twelve threads; the
machine had 1 GB left at the router's peak, as in run C) and the final
stage. Its figures, beside run C's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run C
     - Trial 1
   * - setup, final stage's reading (ps)
     - -120.5, TNS -1.316 ns
     - -96.3, TNS -0.648 ns
   * - hold at FF, final stage's reading (ps)
     - -15.2, TNS -1.79 ns
     - -4.0, TNS -0.004 ns
   * - router markers
     - 1 (M4, ``acc_rdata[0]`` by ``u_phase_ram``)
     - the same 1
   * - insertion delay, late, our check (ps)
     - 303.5 to 445.1, mean 352.0
     - 292.0 to 404.8, mean 334.9
   * - skew over all sinks, late, our check (ps)
     - 141.6
     - 112.8
   * - lane 0's registers, extracted (ps)
     - 314.3 to 445.1
     - up to 404.8

The sign-off command's timing checks (``--only slack,clocks,electrical``,
so no sign-off) read trial 1's database the same way: setup -96.3 ps at SS
on 30 of 27,130 endpoints (TNS -0.648 ns), hold -4.0 ps at FF on 2 endpoints
in both modes, hold met at TT, and 40 pins over the 320 ps transition limit
at SS, worst 362.8 ps, all in the network (run C: 48 pins, worst 404 ps).
The clocks check passed all its items, the clock pin transition included;
its one failure was the pending row of that miss, which had nothing left to
fail. That run's verdict was SIGNOFF FAIL on that row alone, with slack and
electrical open.

The worst setup path is trial 1's path at global routing, inside lane 0. Its
data path spends 288 ps in five buffers that synthesis put on the fanout of
``x_re[9]``, a multiplier operand bit, ahead of 487 ps of logic:

.. code-block:: text

   u_lane[0]/x_re[9]$_DFF_P_/CLK        378.61   (clock network delay)
   u_lane[0]/x_re[9]$_DFF_P_/QN   v     453.74
   u_lane[0]/_11812_/Y  BUFx3    10     492.56
   u_lane[0]/_11813_/Y  BUFx12f  19     584.06
   u_lane[0]/_11938_/Y  BUFx4f   10     633.25
   u_lane[0]/_11957_/Y  BUFx4f   10     673.41
   u_lane[0]/_11958_/Y  BUFx4f   10     741.84
   u_lane[0]/part_rr[16]$_DFF_P_/D      1229.33  arrival
   capture clock                         282.50  (derated)
   slack -96.33 ps (SS)

These chains come from ABC's ``buffer -c`` in the synthesis script, which
buffers by fanout alone, before placement; the repair keeps them. In run C,
``c_re[6]`` of lane 0 reached its loads through a chain of ten such buffers.

Next fixes
----------

- Remove the synthesis buffers before placement and let electrical repair
  build the fanout trees from the placement, so that operand bits such as
  ``x_re[9]`` reach the multipliers through a tree and not a chain.

- Give lane 0's long branch, and any level-2 net that spans more than about
  40 um, a level of the tree more, or a route fixed before the signals', so
  that its delay neither doubles nor moves from one global route to the next.
- Route the clock nets first with a double-width rule, which the help of the
  sign-off command records as clean on this kit, so that signal congestion
  does not detour them.
- Keep one round of repair at global routing; the ECO on the routed database
  remains the way to the last picoseconds, once its detailed routing fits
  in memory.
