Fourth full pass
================

The fourth pass takes the ECO on the routed database through a full run of
the flow, run E, with three changes made for it: the ECO's own repair
margins, a gap between the accumulator and phase macros, and routing
sessions that hold only the database.

Changes since the third full pass
---------------------------------

- ECO as a flow step (commit 87f2435): repair on extracted parasitics,
  global routes for the touched nets, every other wire removed with its
  guides kept (``flow/eco_repair.tcl``), then detailed routing of the whole
  block inside the guides in a session of its own (``flow/eco_route.tcl``).
- ECO margins (commit ad2c7ff): 15 ps of setup and 35% of transition, where
  the flow's other stages use 0 ps and 20%. On run D's routed database the
  ECO had read +0.4 ps of setup on its estimate and sign-off -4.3 ps after
  the reroute, and a network net left at 255.8 ps of transition, inside the
  20% margin, came back at 360.7 ps (runs: third full pass). The repair with
  the new margins, run alone on the same database, reached +15.1 ps on its
  estimate with 1,900 cells new, resized or moved and 3,848 nets rerouted,
  in 340 s.
- Floorplan (commit bb992a8): the phase macro sits one halo (2.16 um) below
  the accumulator macro. Abutted, the accumulator's ``rd_out[0]`` pin, on
  net ``acc_rdata[0]``, lay 48 nm above the phase macro's obstruction, and
  the router's one marker in every pass and in the ECO trial was the M4
  spacing between the two.
- Routing sessions (commit 505e1cb): the detailed router's two sessions read
  the database and the layer range only (``flow/routing.tcl``), and route at
  eight threads in place of twelve. See run E below.

Run E
-----

Run E started ``make signoff SIGNOFF_ARGS=--record THREADS=8`` at 23:57 in
a fresh clone of commit bb992a8 with an empty build folder. A start on
commit ad2c7ff had been stopped during synthesis, when the marker's cause
was found, and its folder removed. CI (``.ci/run`` with an empty home
folder) passed on commit bb992a8 beside run E's first stages, in 1,140 s.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Cell area (um2)
   * - synthesis (no synthesis input changed since run D)
     - 252
     -
     -
     -
     -
   * - placement repair
     - 424
     - +0.8
     - 0
     - not timed
     - 29,878 (45%)
   * - clock tree, repair at SS and FF
     - 338
     - +0.3
     - 0
     - -42.8
     - 30,694 (46%)
   * - global routing, before repair
     -
     - -180.6
     -
     - -30.4
     -
   * - global routing, after one round of repair and reroute
     - 1,174
     - -40.8
     - -821
     - -13.4
     - 30,763 (46%)
   * - detailed routing, eight threads, no Liberty loaded (commit 505e1cb)
     - 4,121
     -
     -
     -
     -
   * - ECO repair on extracted parasitics
     - 319
     - -62.0 before, -22.1 after (repair's estimate)
     - -80 after
     - -11.1 before, +10.0 after hold repair
     -
   * - ECO detailed routing, whole block inside the guides
     - 3,757
     -
     -
     -
     -
   * - final, extracted (per-corner SPEF)
     - 209
     - -11.7
     - -59
     - -12.1
     -

The clock tree's hold repair inserted 7,115 buffers and reached +10.0 ps on
its own reading; the stage's report after legalisation and mirroring
(42,481 cells mirrored) read -42.8 ps at the write data of
``u_bank_ram[1]``, whose clock arrives 54 ps after the network register
that drives it. Run D's same step had read -0.4 ps. The global routing
stage's hold repair took it to -13.4 ps. Global routing used 18.38% of the
resources with no overflow on any layer.

Detailed routing killed for memory
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At twelve threads, with Liberty and constraints loaded as in every stage,
the first iteration ended at 42,533 MB (peak 45,318 MB) after 20 minutes,
and the kernel's out-of-memory killer stopped the router at 01:21, halfway
through the second, at 46.7 GiB resident. ``make`` ended with status 2.
Run D had peaked at 46,803 MB in the same stage and finished. The router
needs only the database and the layer range: without the libraries and the
SDC a session holds 1.3 GB less (335 MB against 1,663 MB after reading,
measured on run E's global routing database), and fewer threads hold fewer
routing workers at once. Commit 505e1cb made both changes.

Run E went on in the same clone, fast-forwarded to commit 505e1cb, from its
saved global routing database: every stage up to global routing read the
same input content and stayed up to date, and ``make handoff routed-image
THREADS=8`` ran detailed routing, the ECO, the final stage, the GDS and the
hand-off views. The time left in the session did not allow the full
sign-off run (84 minutes in run D), so the sign-off command ran only its
timing checks: ``signoff run signoff/pga.toml --only slack,electrical,clocks``
with an output folder of its own, three jobs. Our clock tree and floorplan
checks ran on the final database. The run is not a sign-off run: routing,
drc, lvs, ir and the other checks were not run on it.

Routing
~~~~~~~

Detailed routing at eight threads took 69 minutes, as long as its first
iteration had taken at twelve (20 minutes 37 seconds against 20 minutes
44 seconds), with a peak of 43,689 MB, 3.1 GB under run D's. It ended with
no marker after eight iterations (20,266, 2,694, 1,784, 55, 2, 1, 1, 0):
the M4 spacing by ``u_phase_ram`` of every earlier pass is gone with the
gap between the macros. Global routing before it used 18.38% of the
resources, with no overflow:

.. code-block:: text

   Layer   Resource    Demand   Usage (%)   Overflow
   M2       1002357    317613     31.69%       0
   M3       1813340    553521     30.52%       0
   M4       1688458    238231     14.11%       0
   M5       1787455    276302     15.46%       0
   M6       1286372    201754     15.68%       0
   M7       1380932     59314      4.30%       0
   Total    8958914   1646735     18.38%       0

The ECO's routing of the whole block inside the guides took 63 minutes at
eight threads, with a peak of 43,868 MB, and ended with one marker after
14 iterations (21,205, 2,843, 1,800, 44, 4, 2, 2, then 1 from the eighth
on): an M2 spacing of 15 by 18 nm between ``u_bank_ram[2]``'s obstruction
and ``u_network/net1114``, at (167.380, 171.981) on the macro's east edge.

ECO
~~~

Extraction before the repair read setup -62.0 ps at SS, hold -11.1 ps at
FF and 62 pins over the transition limit. The repair:

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
   * - electrical repair (35% slew margin)
     - 618 slew misses against the margin; 698 buffers on 464 nets, 235
       cells resized
   * - hold repair to 10 ps
     - 243 buffers on 225 endpoints; +10.0 ps on the repair's estimate
   * - setup repair to 15 ps, sizing and buffering only
     - -77.9 ps at its start, after the two repairs above; 221 cells resized
       (99 up, 122 to a faster Vt), 2 buffers; it stopped at -22.1 ps on
       16 endpoints (RSZ-0062), and rebuffering failed 196 times (RSZ-0075),
       most on drivers in ``u_ingress``
   * - reroute
     - 1,346 cells new, resized or moved; 2,748 nets given new global routes,
       none of them for a marker; the wires of 140,377 further nets removed,
       their guides kept
   * - final stage, extracted
     - setup -11.7 ps at SS (TNS -59.3 ps), hold -12.1 ps at FF (TNS
       -13.5 ps)

The setup repair's start, 16 ps worse than the extraction before it, is the
electrical repair's cost at the wider margin: it buffered long nets such as
the 14.4 fF output of ``u_lane[0]/_15987_``, whose buffers
(``wire9873``, ``wire9872``) sit at the far end, so that an ``AOI211x1``
still drives the wire (224 ps of transition, 95.5 ps of delay on lane 0's
worst path). Sizing alone could not recover that. The reroute then read
10 ps better than the repair's estimate on setup and 22 ps worse on hold.

The final stage's worst setup path enters at ``s_axis_tdata[1]`` and ends at
``u_ingress/cfg_threshold[5]``, a register whose clock arrives at 298.1 ps,
99 ps before the tree's mean at the port registers that the input budget
counts from. The worst hold path is a direct scan connection inside the
network, from ``read_data[155]`` to ``read_data[156]``, whose clocks arrive
215.8 and 267.1 ps at FF. The ECO removes the clock tree's wires with the
rest and routes them again, so the tree's arrivals after it are not the
ones that the hold repair saw; in the ECO trial on run D this had cost
5 ps of hold, here 22.

Timing checks of the sign-off command
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/pga.toml --only slack,electrical,clocks`` on run E's
final database, with an output folder of its own and three jobs, took
30 minutes and ended SIGNOFF PARTIAL, since only these checks ran:

.. list-table::
   :header-rows: 1

   * - Check
     - Run D (full sign-off run)
     - Run E
   * - setup at SS, func
     - -66.7 ps, 42 endpoints, TNS -1.038 ns
     - -0.1 ps, 1 endpoint, from ``u_lane[0]/c_im[6]`` to
       ``u_lane[0]/part_ri[40]``
   * - setup at SS, shift
     - met
     - met
   * - hold at FF, both modes
     - -22.5 ps, 177 endpoints
     - -12.1 ps, 4 endpoints, TNS -14.2 ps; worst from
       ``u_network/read_data[155]`` to ``u_network/read_data[156]/SI``
   * - hold at TT, both modes
     - -12.0 ps, 2 endpoints
     - -4.0 ps, 1 endpoint, the same scan connection
   * - transition at SS, both modes
     - 36 pins over 320 ps, worst 411.6 ps
     - 5 pins over, worst 352.2 ps at ``u_network/_26442_/A``
   * - clocks
     - passed; clock pin transition 41.7 ps at TT, port-register skew
       25.3 ps at SS
     - passed; 31.3 ps on 12,960 pins, and 20.2 ps at SS (against 44.5)

The sign-off command's setup reading differs from the flow's final stage
(-11.7 ps, on an input port path into ``u_ingress``); the command's is the
one that counts.

Own checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan rules
     - passed: 46.1%, SLVT 29.7% of 142,232 cells, 16 chains of 810 flops
   * - clock tree
     - failed (row in the list): insertion 288.9 to 403.6 ps, mean
       333.9 ps, skew 114.7 ps at SS with the extracted parasitics (run D:
       300.8 to 399.3 ps, 98.6 ps); the port register groups within 318 to
       356 ps
   * - scan flush
     - passed: every chain of 810 flops shifted 64 cycles with no
       mismatch, two seeds
   * - four-state reset
     - passed at 2 and 40 cycles of reset
   * - self-tests
     - not run on run E

What run E decided
~~~~~~~~~~~~~~~~~~

- The gap between the stacked macros removes the router marker that every
  earlier pass had; the ECO's routing left a new one by a bank macro.
- Without Liberty and constraints, and at eight threads, the router peaked
  at 43.7 GB in both of its sessions, against 46.7 GiB resident when the
  twelve-thread session was killed and 46.8 GB in run D, and its first
  iteration ran as fast.
- The ECO with its own margins takes setup from -62.0 ps to -0.1 ps and the
  transition misses from 62 pins to 5 by the sign-off command's reading,
  but its full reroute moves the clock tree's wires, and hold ends at
  -12.1 ps where the repair had left +10.0 ps.

Next fixes, none of them run yet: keep the clock nets' wires through the
ECO, so that the tree the hold repair saw is the tree that is signed off;
repair setup in the ECO before the wider slew margin is applied, or buffer
the long nets at their drivers; and a second ECO pass on run E's final
database for the four hold endpoints, the setup endpoint and the five
transition pins, which then needs the full sign-off run that run E did
not reach.
