Runs
====

Each row is a flow run that decided something; the sustained workload of the
testbench has its own record. The records beside this file give
the cause and the fix. Slack is at the slow corner, with ideal clocks before
the clock tree is built and propagated clocks after it. Hold is at the fast
corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - trial synthesis, default ABC script
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 13,850 without macros
   * - first placement (record: first placement)
     - global placement
     - -240.65
     - -122.0
     - not timed
     - 
     - 
     - 
   * - first placement
     - placement repair
     - -47.2
     - -12.8
     - not timed
     - 0 (global route estimate)
     - not run
     - 28,319
   * - delay-driven ABC, placement not timing-driven
     - global placement
     - -186.1
     - -24.4
     - not timed
     - 
     - 
     - 15,580 without macros
   * - delay-driven ABC, placement not timing-driven
     - placement repair
     - -22.8
     - -0.071
     - not timed
     - not measured
     - not run
     - 29,692
   * - first full pass (record: first full pass)
     - clock tree
     - -26.7
     - -0.109
     - -6.6 ps
     - 
     - 
     - 30,845
   * - first full pass
     - global routing
     - -22.9
     - -0.127
     - -2.7 ps
     - 0 (18.1% usage)
     - 
     - 30,880
   * - first full pass
     - detailed routing and sign-off
     - -16.3
     - -0.069
     - -10.3 ps
     - 0
     - 1 router marker; drc passed
     - 18,270 in cells and 12,289 in macros (sign-off's figures)
   * - committed clock-tree stage (records: clock tree trials, first full pass)
     - global routing
     - -23.5
     - -0.188
     - -11.9 ps
     - 0 (18.0% usage)
     - not routed
     - 30,868
   * - second full pass, run A (record: second full pass)
     - clock tree
     - +0.1
     - 0
     - +2.7 ps
     - 
     - 
     - 
   * - second full pass, run A
     - global routing
     - -11.0
     - -0.070
     - -9.3 ps
     - 0 (18.0% usage)
     - 
     - 30,681
   * - second full pass, run A
     - detailed routing, extracted (flow's reading)
     - -34.6
     - -0.105
     - -14.2 ps
     - 0
     - 1 router marker; stopped at sign-off on the netlist fault
     - 
   * - second full pass, run C (record: second full pass)
     - clock tree
     - -1.4
     - -0.004
     - +6.1 ps
     - 
     - 
     - 30,620
   * - second full pass, run C
     - global routing
     - -88.6
     - -1.693
     - -10.4 ps
     - 0 (18.6% usage)
     - 
     - 30,673
   * - second full pass, run C
     - final, extracted (flow's reading)
     - -120.5
     - -1.316
     - -15.2 ps
     - 0
     - 1 router marker
     - 
   * - second full pass, run C, ECO trial
     - ECO repair; its detailed routing killed for memory
     - -1.3 (repair's estimate)
     - -0.001
     - +10.0 ps (repair's estimate)
     - 
     - not routed
     - 
   * - clock tree and routing trials, trial 1, run C's placement (record:
       clock tree and routing trials)
     - clock tree
     - -2.1
     - -0.004
     - +2.6 ps
     - 
     - 
     - 30,657
   * - trial 1
     - global routing, two rounds of repair
     - -77.7
     - -0.525
     - +0.9 ps
     - 0 (18.65% usage)
     - 
     - 30,726
   * - trial 1
     - final, extracted (flow's reading)
     - -96.3
     - -0.648
     - -4.0 ps
     - 0
     - 1 router marker
     - 
   * - trial 2, clusters of 10
     - clock tree
     - -3.9
     - -0.008
     - +3.2 ps
     - 
     - 
     - 30,912
   * - trial 2
     - global routing, two rounds of repair
     - -77.0
     - -0.693
     - -16.6 ps
     - 0 (18.96% usage)
     - not routed
     - 30,960
   * - third full pass, run D (record: third full pass)
     - clock tree
     - -3.2
     - -0.015
     - -0.4 ps
     - 
     - 
     - 30,671
   * - third full pass, run D
     - global routing
     - -48.3
     - -0.927
     - -11.8 ps
     - 0 (18.5% usage)
     - 
     - 30,737
   * - third full pass, run D
     - final, extracted (flow's reading)
     - -66.7
     - -1.038
     - -22.5 ps
     - 0
     - 1 router marker
     - 
   * - synthesis buffers removed (record: third full pass)
     - global routing
     - -106.1
     - -4.559
     - -6.0 ps
     - 0 (16.6% usage)
     - not routed
     - 30,617
   * - ECO on run D's routed database, routed again inside the guides
       (record: third full pass)
     - ECO repair and detailed routing; final, extracted (flow's reading)
     - -4.3
     - -0.016
     - +5.3 ps
     - 
     - 1 router marker
     - 
   * - fourth full pass, run E (record: fourth full pass)
     - clock tree
     - +0.3
     - 0
     - -42.8 ps
     - 
     - 
     - 30,694
   * - fourth full pass, run E
     - global routing
     - -40.8
     - -0.821
     - -13.4 ps
     - 0 (18.4% usage)
     - 
     - 30,763
   * - fourth full pass, run E
     - detailed routing at twelve threads
     - killed for memory at 46.7 GiB
     - 
     - 
     - 
     - not finished
     - 
   * - fourth full pass, run E, routing at eight threads
     - ECO repair and detailed routing; final, extracted (flow's reading)
     - -11.7
     - -0.059
     - -12.1 ps
     - 0
     - none before the ECO; 1 router marker after it
     - 
   * - fourth full pass, run E
     - sign-off's timing checks only (slack, electrical, clocks)
     - -0.1
     - -0.0001
     - -12.1 ps
     - 
     - not run
     - 
   * - fifth full pass, run F (record: fifth full pass)
     - clock tree
     - +0.3
     - 0
     - -42.8 ps
     - 
     - 
     - 30,694
   * - fifth full pass, run F
     - global routing
     - -67.3
     - -3.667
     - -16.0 ps
     - 0 (18.46% usage)
     - 
     - 30,811
   * - fifth full pass, run F
     - ECO repair and detailed routing; final, extracted (flow's reading)
     - -41.4
     - -0.193
     - +7.3 ps
     - 0
     - no router marker before or after the ECO
     - 
   * - fifth full pass, run F
     - full sign-off run, SIGNOFF FAIL (rtl; slack open)
     - -41.4
     - -0.182
     - -0.3 ps
     - 
     - routing, drc and lvs passed
     - 18,300 (sign-off's cell area)
   * - sixth pass, run G: run F's routed database, ECO in rounds (record: sixth pass)
     - ECO repair, four setup rounds (extracted values read again)
     - -11.3
     - 
     - +4.1 ps
     - 
     - 
     - 
   * - sixth pass, run G
     - ECO detailed routing; final, extracted (flow's reading, SDC read before the parasitics)
     - -6.8
     - -0.042
     - +4.4 ps
     - 0
     - no router marker
     - 
   * - sixth pass, run G
     - full sign-off run, SIGNOFF FAIL (electrical; slack open)
     - +8.3
     - 0
     - -0.7 ps
     - 
     - routing, drc and lvs passed
     - 18,333 (sign-off's cell area)
   * - seventh pass, run H: clean ``make signoff`` on commit bcdbe21 (record: seventh pass)
     - clock tree
     - -0.1
     - -0.0001
     - -42.8 ps
     - 
     - 
     - 30,692
   * - seventh pass, run H
     - global routing
     - -74.2
     - -0.618
     - -34.6 ps
     - 0 (18.44% usage)
     - 
     - 30,801
   * - seventh pass, run H
     - ECO repair, four setup rounds (extracted values read again)
     - -13.5
     - -0.022
     - +0.2 ps
     - 
     - no marker before the ECO
     - 
   * - seventh pass, run H
     - ECO detailed routing; final, extracted (flow's reading, SDC read after the parasitics)
     - -4.4
     - -0.027
     - +5.3 ps
     - 0
     - no router marker
     - 
   * - seventh pass, run H
     - full sign-off run, SIGNOFF FAIL (electrical on its stale row only; slack open)
     - -5.0
     - -0.034
     - +5.3 ps
     - 
     - routing, drc and lvs passed
     - 18,363 (sign-off's cell area)
   * - eighth pass, run I: run H's stages to detailed routing, then the ECO with sizing and the port registers' setup uncertainty, commit 260064c (record: eighth pass)
     - ECO repair, four setup rounds and sizing (extracted values read again)
     - +8.8
     - 0
     - +0.2 ps
     - 
     - no marker before the ECO
     - 
   * - eighth pass, run I
     - ECO detailed routing; final, extracted (flow's reading)
     - +5.3
     - 0
     - +4.8 ps
     - 0
     - no router marker
     - 
   * - eighth pass, run I
     - full sign-off run, SIGNOFF PASS
     - +5.3
     - 0
     - +4.8 ps
     - 
     - routing, drc and lvs passed
     - 18,364 (sign-off's cell area)
   * - ninth pass, run J: clean ``make signoff`` from an empty build folder on commit f11290f (record: ninth pass)
     - clock tree; global routing (every database the same as run H's)
     - -74.2
     - -0.618
     - -34.6 ps
     - 0 (18.44% usage)
     - 
     - 30,801
   * - ninth pass, run J
     - ECO repair and routing; final, extracted (every database the same as run I's)
     - +5.3
     - 0
     - +4.8 ps
     - 0
     - no router marker
     - 
   * - ninth pass, run J
     - full sign-off run, SIGNOFF PASS
     - +5.3
     - 0
     - +4.8 ps
     - 
     - routing, drc and lvs passed
     - 18,364 (sign-off's cell area)
   * - tenth pass, run K: clock tree on M6 and M7, commit 19f13c6 (record: tenth pass)
     - clock tree; global routing
     - -113.3
     - -1.525
     - -1.9 ps
     - 0 (18.37% usage)
     - 
     - 30,702
   * - tenth pass, run K
     - ECO repair and routing; final, extracted, before the swaps
     - -19.8 (+10.3 on the ECO's reading)
     - -0.031
     - +5.7 ps
     - 0
     - no router marker
     - 
   * - tenth pass, run K: final stage with threshold voltage swaps, commit 058c1a0 (reverted)
     - full sign-off run, SIGNOFF FAIL
     - +9.5
     - 0
     - +5.7 ps
     - 
     - routing, drc and lvs failed (7,678 M3 corner spacing, 48,899 V1 enclosure)
     - 18,274 (sign-off's cell area)
   * - clock tree attempts, harness on run J's tree (record: clock tree
       attempts)
     - clock tree; clock nets routed and extracted alone: 268.0 to 335.3 ps,
       skew 67.3 ps (run J's block: 284.7 to 407.2 ps, 122.5 ps)
     - -0.1
     - 
     - 
     - 
     - 768 to 1,040 router markers after two iterations, clock nets alone
     - 
   * - clock tree attempts, (a) wide trunk on 102 nets
     - clock tree; clock nets alone: 268.6 to 339.8 ps, skew 71.2 ps
     - 
     - 
     - 
     - 
     - 
     - 
   * - clock tree attempts, (b) clock gates cloned by location, 35 gates
     - clock tree; clock nets alone: 248.6 to 329.2 ps, skew 80.6 ps; 6,350
       hold buffers
     - -1.5
     - 
     - 
     - 
     - 
     - 
   * - clock tree attempts, (c) run K's tree, one router iteration
     - clock tree; clock nets alone: 268.4 to 331.8 ps, skew 63.5 ps (run
       J's tree after one iteration: 267.1 to 334.8 ps, 67.8 ps)
     - 
     - 
     - 
     - 
     - 
     - 
   * - eleventh pass, run L: clean ``make signoff`` from an empty build folder
       on commit ec641d7, outline fixed by the settings (record: eleventh pass)
     - clock tree; global routing (every database the same as run J's)
     - -74.2
     - -0.618
     - -34.6 ps
     - 0 (18.44% usage)
     - 
     - 30,801
   * - eleventh pass, run L
     - ECO repair and routing; final, extracted (every database the same as
       run J's)
     - +5.3
     - 0
     - +4.8 ps
     - 0
     - no router marker
     - 
   * - eleventh pass, run L
     - full sign-off run, SIGNOFF PASS (29 checks, the die-area goal among
       them)
     - +5.3
     - 0
     - +4.8 ps
     - 
     - routing, drc and lvs passed
     - 18,364 (sign-off's cell area)
   * - twelfth pass, run M: clean ``make signoff`` from an empty build folder
       on commit d8d48a0, the release build (record: twelfth pass)
     - clock tree; global routing (placement equal to run L's; the tree
       stage mirrored one cell fewer)
     - -83.1
     - -1.605
     - -12.8 ps
     - 0 (18.43% usage)
     - 
     - 30,766
   * - twelfth pass, run M
     - ECO repair and routing; final, extracted
     - +5.6
     - 0
     - +4.9 ps
     - 0
     - no router marker
     - 
   * - twelfth pass, run M
     - full sign-off run on the release commit 1e13db6, SIGNOFF PASS (30
       checks, the committed hand-off views among them), and
       ``--release``, SIGNOFF PASS
     - +5.6
     - 0
     - +4.9 ps
     - 
     - routing, drc and lvs passed
     - 18,338 (sign-off's cell area)
   * - thirteenth pass, run N: ``make handoff routed-image`` from an empty
       build folder on commit 9e79c93, the port hold and the outline of
       231.12 x 276.48 um (record: thirteenth pass)
     - placement repair
     - -8.5
     - -0.011
     - not timed
     - 
     - 
     - 29,855 with the macros
   * - thirteenth pass, run N
     - clock tree; global routing
     - -61.0
     - -1.176
     - +0.5 ps
     - 0 (19.80% usage)
     - 
     - 30,672 with the macros
   * - thirteenth pass, run N
     - ECO repair and routing; final, extracted
     - -10.6
     - -0.213
     - +0.2 ps
     - 0
     - no router marker
     - 
   * - thirteenth pass, run N
     - sign-off on e507f6b, SIGNOFF FAIL in slack and electrical, the
       routing check unfinished at landing
     - -10.2
     - -0.194
     - +0.2 ps
     - 
     - drc and lvs passed
     - 
   * - thirteenth pass, threshold voltage swaps on run N's routed database
       (stage ``eco_swap``, run after run N)
     - final, extracted; sign-off's slack check alone passed (+2.6 ps)
     - +2.1
     - 0
     - +0.2 ps
     - 
     - 
     - 
   * - fourteenth pass, run N from ``eco_swap`` on, on f489f69: swaps for
       transition and setup (record: fourteenth pass)
     - final, extracted
     - +2.1
     - 0
     - +0.2 ps
     - 
     - 
     - 
   * - fourteenth pass, run N
     - full sign-off run on 638041e, SIGNOFF PASS (28 checks), the release
       build
     - +2.6
     - 0
     - +0.2 ps
     - 
     - routing, drc and lvs passed
     - 18,259 (sign-off's cell area)
   * - run N's release build with the locked outline limits of d7c50e2
     - ``signoff run --only lock,bench,size,placement,goals`` beside the
       locked limits: SIGNOFF PARTIAL, 5 checks passed, the three outline
       goals among them (231.12 x 276.48 um, 63,900.1 um2)
     - 
     - 
     - 
     - 
     - 
     - 18,259 (sign-off's cell area)
