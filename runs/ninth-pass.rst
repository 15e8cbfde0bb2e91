Ninth pass
==========

The ninth pass, run J, is the clean run that the eighth pass named as next:
``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a fresh clone of commit
f11290f whose build folder was empty, started at 01:59 with the machine to
itself. No flow input changed after run I; the commits since changed the
pending list, the records and two comments in the ECO scripts.

Run J
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 204
     - 
   * - floorplan, power grid, scan replacement
     - 128
     - 13, 112 and 3 s
   * - global placement, scan stitching, placement repair
     - 447
     - 94, 1 and 352 s
   * - clock tree
     - 261
     - setup -0.1 ps, hold -42.8 ps before routing; 7,086 hold buffers
   * - global routing
     - 1,169
     - no overflow (18.44% of the resources); setup -74.2 ps and hold
       -34.6 ps after its repair
   * - detailed routing
     - 3,324
     - no violation; 965,952 um of wire; peak 43,603 MB
   * - ECO repair
     - 1,701
     - setup +8.8 ps on the ECO's reading; 2,208 cells changed, 4,282 nets
       rerouted
   * - ECO routing
     - 3,523
     - no marker; peak 43,898 MB
   * - final (fill, extraction)
     - 179
     - setup +5.3 ps (no negative endpoint), hold +4.8 ps
   * - GDS, hand-off views, picture
     - 192
     - 21, 89, 72 and 10 s
   * - sign-off command
     - 3,836
     - SIGNOFF PASS, 28 checks passed
   * - our own checks and their self-tests
     - 
     - see below

The run took 4 hours 19 minutes to the end of our own checks. Every
database up to detailed routing is the same as run H's, byte for byte, and
those of the ECO, its routing and the final stage are the same as run
I's; the final SPEF differs from run I's only in its date line (all read
with ``cmp`` on the build folders). The content stamps of every stage up to
detailed routing matched run H's; the ECO's differed only by the two
comments. So this time the clock tree stage repeated; it did not between
runs E and F (runs: fifth full pass), and it stays listed as a weakness.

Sign-off
~~~~~~~~

``make signoff`` ended with status 0. The sign-off command ran alone on the
machine from 05:04 and gave SIGNOFF PASS: 28 checks passed, and frozen,
antenna, rebuilt, levels, faults and record do not apply. Its report holds
the same items and figures as run I's; only the checks' times, the report
paths, the simulation time of the bench and the GDS's checksum (the GDS
carries its date) differ, read by a script of our own over the two reports
(not kept). The recorded figures in ``runs/signoff.csv`` came out the same
as run I's, so the file did not change.

.. list-table::
   :header-rows: 1

   * - Check
     - Run J
   * - slack
     - setup +5.33 ps at SS (``u_lane[0]/c_im[10]`` to
       ``u_lane[0]/part_ri[61]``), +120.8 ps at TT and +176.4 ps at FF;
       hold +4.8 ps at FF, +14.6 ps at TT, +26.6 ps at SS; 54,560 timed
       endpoints
   * - electrical
     - no pin over; 288.2 ps of transition and 15.9 fF at worst
   * - clocks
     - 12,970 clock pins; port-register skew 21.6 ps at SS and 24.1 ps at
       FF against 44.45 ps; clock pin transition 28.8 ps at TT
   * - ir, power
     - 1.82% on VDD, 1.23% on VSS, at 114.2 mW
   * - routing, drc, lvs
     - passed
   * - rtl, equiv, gatesim, bench, coverage, mutants
     - passed; coverage 99.8% of lines and 99.3% of branches; the same
       three mutants survive
   * - the rest
     - passed

The rtl check passed in 2,005 s and the mutants in 2,037 s, against 1,041
and 816 s in run I, with the same verdicts.

Own checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan rules
     - passed: 46.3%, SLVT 29.3% of 143,483 cells, 16 chains of 810 flops
   * - clock tree
     - failed (row in the list): 12,970 sinks behind 824 tree cells and 8
       clock gates; late insertion 284.7 to 407.2 ps, mean 332.9 ps, skew
       122.5 ps at SS with the extracted parasitics; port register groups
       at 316.3 to 355.9 ps
   * - scan flush
     - passed: every chain of 810 flops, two seeds
   * - four-state reset
     - passed: with 2 and 40 cycles of reset, every control output known
       from edge 4, ``s_axis_tready`` high 3 cycles after release
   * - self-tests
     - passed: each check rejected its bad inputs

CI
~~

``.ci/run`` with an empty home folder passed from a clean clone of commit
44b51de, which carries run J's figures, in 975 s after the sign-off run.

What run J decided
~~~~~~~~~~~~~~~~~~

- A clean ``make signoff`` on commit f11290f gives SIGNOFF PASS with
  setup +5.3 ps and hold +4.8 ps. The block on that commit is the one run
  I signed off, cell for cell and wire for wire.
- The clock tree's insertion delay and skew targets stay unmet; the cause
  in lane 0 stands as the sixth pass found it. Next: give the far leaves
  behind lane 0's ``clkbuf_2_1_0`` a branch of their own, or useful skew
  on them, in the clock tree stage, judged at global routing.

