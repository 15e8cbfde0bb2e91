Third full pass
===============

The third pass takes the fixes of the clock tree and routing trials through
one full run, run D: ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a
fresh clone of commit 993dbad with an empty build folder (eight threads for
placement and repair, twelve for detailed routing). Trials in scratch
clones ran beside it and after it: the synthesis buffers removed before
placement, the ECO on the routed database split into two sessions, and that
ECO on run D's routed database with the whole block routed again inside its
guides.

Changes since the second full pass
----------------------------------

- Clock tree (commit 0a2ecd0): registers that the builder leaves on a branch
  net, one that drives two or more tree buffers, move to the nearest leaf net
  of their domain; clock wires are estimated at 31.1 ohm and 0.176 fF per
  micron, from run C's extracted tree.
- Global routing (commit b2ccff1): one round of repair and full reroute, a
  setting that the stage refuses below one.
- Detailed routing (commit 993dbad): 16 iterations in place of 64. Run C and
  trial 1 reached their one remaining marker by the seventh iteration.

Run D
-----

Run D ran ``make signoff SIGNOFF_ARGS=--record THREADS=8`` once, without a
stop, in a fresh clone of commit 993dbad with an empty build folder. It
started at 18:34 and ended at 21:46, 3 hours 12 minutes later, with
``make`` exiting with status 0: every failing check had its row in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Cell area (um2)
   * - synthesis (130,416 cells and 10 macros, run C's netlist to the bit)
     - 249
     -
     -
     -
     -
   * - placement repair
     - 478
     - +1.3
     - 0
     - not timed
     - 29,878 (45%)
   * - clock tree, repair at SS and FF
     - 299
     - -3.2
     - -14.6
     - -0.4
     - 30,671 (46%)
   * - global routing, before repair
     -
     - -194.0
     -
     - -34.8
     -
   * - global routing, after one round of repair and reroute
     - 1,194
     - -48.3
     - -927
     - -11.8
     - 30,737 (46%)
   * - detailed routing, 16 iterations
     - 2,897
     -
     -
     -
     -
   * - final, extracted (per-corner SPEF)
     - 216
     - -66.7
     - -1,038
     - -22.5
     -

Hold repair at the clock tree inserted 6,906 buffers. Global routing used
18.5% of the resources with no overflow on any layer:

.. code-block:: text

   Layer   Resource    Demand   Usage (%)   Overflow
   M2       1002315    313762     31.30%       0
   M3       1813308    555012     30.61%       0
   M4       1688547    234387     13.88%       0
   M5       1787499    282160     15.79%       0
   M6       1286372    207389     16.12%       0
   M7       1380932     63705      4.61%       0
   Total    8958973   1656415     18.49%       0

Detailed routing took 48 minutes at twelve threads, with a peak of
46,803 MB, and ended with the one marker of every pass, an M4 spacing
between ``acc_rdata[0]`` and the obstruction of ``u_phase_ram``.

The worst setup path runs again from the network into lane 3, whose leaves
arrive early; the 101 ps between launch and capture clock is more than the
path misses by:

.. code-block:: text

   u_network/lane_a[96]$_DFF_P_/CLK   (SDFHx1, SLVT)   368.84
   u_network/lane_a[96]$_DFF_P_/QN    17.83 fF         473.45
   u_lane[3]/x_re[16]$_DFF_P_/D                        1191.50 arrival
   capture clock                      267.53 network delay
   slack -66.75 ps (SS)

The worst hold path is a scan connection from the peak search into lane 3,
whose clocks arrive 56 ps apart at FF:

.. code-block:: text

   u_peak_addr/partial_sum[4][29]$_DFF_P_/CLK   206.70
   u_lane[3]/out_bottom[25]$_SDFF_PN1_/SI       244.76 arrival
   u_lane[3]/out_bottom[25]$_SDFF_PN1_/CLK      262.64
   slack -22.54 ps (FF)

Sign-off run
~~~~~~~~~~~~

The sign-off run (four jobs) took 84 minutes, most of it in the router's
checker (``routing``, 5,054 s from the start of the run). Its verdict:

.. code-block:: text

   SIGNOFF OPEN pga (not signed off): 25 passed; open: routing, slack,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults,
   record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants
     - passed; lines 99.8%, branches 99.3%; mutants 27 of 30 (one more
       proved equivalent) and 20 of 20, the same three survivors
   * - size, structure, equiv, rtl, gatesim, crossings
     - passed; 116,146 logic cells and 12,960 registers; all twelve bench
       runs pass on both netlists
   * - placement, macros, grid, power, ir, corners, parasitics
     - passed; 45.9% utilization, 113.0 mW at TT on the workload, IR drop
       2.19% (15.3 mV) on VDD and 1.40% on VSS
   * - drc, lvs
     - passed; the deck ran on 144 of 720 windows, and 60,146 markers lie in
       the 17 rules that stock blocks break too
   * - sdc, constrained, exceptions, goals
     - passed
   * - clocks
     - passed every item: clock pin transition at most 41.7 ps at TT
       (against 60) on 12,960 pins; port-register skew 25.3 ps at SS
       (against 44.5)
   * - slack
     - open: setup -66.7 ps at SS (42 of 27,130 endpoints, TNS -1.038 ns),
       hold -22.5 ps at FF (177 endpoints, TNS -0.462 ns) and -12.0 ps at TT
       (2), in both modes
   * - electrical
     - open: 36 pins over 320 ps of transition at SS, worst 411.6 ps at
       ``u_network/_26535_/A``, in both modes
   * - routing
     - open: the one M4 spacing marker

The clocks check confirms on a full run what trial 1 had shown: the tree
stage's move of registers off branch nets cured the clock pin transition
miss of run C.

Own checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan rules
     - passed: 45.9%, SLVT 29.9% of 141,104 cells, 16 chains of 810 flops
   * - clock tree
     - failed (row in the list): insertion 300.8 to 399.3 ps, mean
       348.1 ps, skew 98.6 ps at SS with the extracted parasitics (run C:
       303.5 to 445.1 ps and 141.6 ps); the port register groups within
       334 to 375 ps
   * - scan flush
     - passed: every chain shifted 64 cycles with no mismatch, two seeds
   * - four-state reset
     - passed at 2 and 40 cycles of reset
   * - self-tests
     - passed: each own check rejected its bad inputs

Trial: synthesis buffers removed before placement
-------------------------------------------------

Trial 1's worst path spent 288 ps in five buffers that ABC's ``buffer -c``
had put on a multiplier operand bit. In a scratch clone of commit 601eb39,
the global placement stage ran ``remove_buffers`` ahead of placement, so that
placement repair builds each fanout tree from the placed sinks. The stages up
to scan replacement were trial 1's, the same as run D's. Eight threads, from
18:04 to 19:15, beside run D's first stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run D
     - Buffers removed
   * - synthesis buffers
     - 14,265 kept
     - 14,265 removed
   * - placement repair: buffers inserted, cells resized
     - 1,756, 480
     - 4,690, 1,323 (the stage took 40 minutes, against 8)
   * - placement: setup at the start of repair, after it (ps)
     - -98.6, +1.3
     - -325.1, -4.4
   * - placement: cell area, SLVT share
     - 29,878 um2 (45%), 31.0%
     - 29,519 um2 (44%), 23.4%
   * - clock tree: setup, hold (ps)
     - -3.2, -0.4
     - -6.0, -27.4
   * - clock tree: hold buffers
     - 6,906
     - 924; the repair gave up at -50.1 ps (RSZ-0064) on the scan input of
       ``u_sequencer/latency_max[4]``
   * - global route before repair: setup, hold (ps)
     - -194.0, -34.8
     - -112.3, -23.3
   * - after repair and one reroute: setup, hold (ps)
     - -48.3, -11.8 (TNS -0.927 ns)
     - -106.1, -6.0 (TNS -4.559 ns)
   * - global-route usage, overflow
     - 18.5%, 0
     - 16.6%, 0

Without the synthesis buffers, the global route before repair read 82 ps
better; lane 0's operand bits no longer lead the list. The repair took the
trial to +0.04 ps and +8.8 ps on its own routes, and the full reroute after
it read -106.1 ps. The new worst path carries a control bit of the network
into ``u_peak_addr`` through a slew-repair tree of five buffers and an
inverter that drives 30 loads (``load_slew1413`` to ``load_slew1358``),
ahead of a chain of seven OR gates: electrical repair builds the trees for
slew and capacitance, not for delay, and the timing repair after it had left
the path at +0.04 ps on the routes before the reroute.

The trial is not taken into the flow. Judged at global routing it reads
58 ps worse than run D, and the hold repair of its tree stage stopped short.
The comparison rests on one full reroute each, which moves the worst paths
by tens of picoseconds either way, so a repair at global routing that does
not reroute the whole block is needed before the two can be told apart.

Trial: the ECO in two sessions
------------------------------

The ECO stage (``flow/eco.tcl``) repairs on extracted parasitics and then
routes in the same session, where its detailed routing was killed for memory
in run A and run C. A scratch clone split it: a first session repaired,
legalised, removed the wires of the touched nets and wrote their global
routes; a second session, with no parasitics or timing loaded, ran the
detailed router on that database at six threads, with the placement stage
of the trial above (1.5 GB) as its only neighbour. Both ran on trial 1's
routed database (runs: clock tree and routing trials):

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
   * - extraction before
     - setup -96.3 ps at SS, hold -4.0 ps at FF, 40 pins over the transition
       limit, as the final stage of trial 1 had read
   * - repair
     - 210 buffers on 156 nets for slew; 488 hold buffers; setup +0.13 ps on
       the repair's estimate; 353 s
   * - reroute
     - 809 cells new, resized or moved; 1,641 nets and the marker net opened,
       every one of them with global routes in the written database
   * - detailed routing, second session
     - killed by the kernel's out-of-memory killer after 14 minutes, at
       47.5 GB resident, in the first iteration; at 20% of it the router held
       42.3 GB, where routing from guides alone holds 28.5 GB at the same
       point

The router loads the routed wires of the whole block and works over every
region, however few nets are open, so a session of its own does not save
enough. Removing every wire and keeping the guides gives it the memory
profile of the detailed routing stage, which peaked at 46.4 to 46.8 GB and
has finished in every pass. The repair session of the split was run so on
trial 1's database (140,892 further wires removed, 366 s), and then on run D's.

Trial: the ECO on run D, routed again inside the guides
-------------------------------------------------------

The split ECO, with every wire removed after the repair, ran on a copy of
run D's routed database in a scratch clone of commit 993dbad: the repair
session at four threads while run D's sign-off began, the routing session at
twelve threads alone on the machine once run D had ended (21:46 to 22:41),
and the final stage after it.

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
   * - extraction before
     - setup -66.7 ps at SS, hold -22.5 ps at FF, 36 pins over the
       transition limit, as run D's final stage and sign-off had read
   * - electrical repair (20% slew margin)
     - 224 buffers on 175 nets, 36 cells resized
   * - hold repair to 10 ps
     - 925 buffers on 688 endpoints; +10.0 ps on the repair's estimate
   * - setup repair
     - 56 cells resized (26 up, 30 to a faster Vt); +0.40 ps on the repair's
       estimate
   * - reroute
     - 1,223 cells new, resized or moved; 2,453 nets and the marker net given
       new global routes; the wires of 140,734 further nets removed, their
       guides kept; 353 s, 4.7 GiB resident
   * - detailed routing, whole block inside the guides
     - 3,294 s; 33,120 markers after the first iteration, 3,370 after the
       second, one from the fourth on, the same M4 spacing by
       ``u_phase_ram``; peak 47,165 MB by the router's count, 46.1 GiB
       resident, within 1.1 GiB of the machine's memory
   * - final stage, extracted (per-corner SPEF)
     - setup -4.3 ps at SS (TNS -16.2 ps), hold +5.3 ps at FF; 265 s

Routed again inside unchanged guides, the block kept the repair's gains to
within 5 ps of setup and 5 ps of hold. The ECO takes the place of the direct
path from detailed routing to the final stage (``flow/eco_repair.tcl`` and
``flow/eco_route.tcl``); no full run of ``make signoff`` has carried it.
The routing session is the largest of the flow, so that run must have the
machine to itself from detailed routing to the final stage. The repair
session's guard, which stops the stage when a rerouted net has no global
route, has not been seen to fail.

The sign-off command's timing checks read the ECO's final database the same
way (``signoff run signoff/pga.toml --only slack,electrical,clocks`` with an
output folder of its own, three jobs; no sign-off):

.. list-table::
   :header-rows: 1

   * - Check
     - Run D
     - ECO on run D
   * - setup at SS, func
     - -66.7 ps, 42 endpoints, TNS -1.038 ns
     - -4.3 ps, 6 endpoints, TNS -16.2 ps; worst from
       ``u_network/lane_b[101]`` to ``u_lane[3]/x_re[16]``
   * - setup at SS, shift
     - met
     - met
   * - hold at FF and TT, both modes
     - -22.5 ps at FF (177 endpoints), -12.0 ps at TT (2)
     - met
   * - transition at SS, both modes
     - 36 pins over 320 ps, worst 411.6 ps
     - 2 pins over, worst 360.7 ps at ``u_network/_33773_/A2``
   * - clocks
     - passed; clock pin transition 41.7 ps at TT, port-register skew
       25.3 ps at SS
     - passed; 41.3 ps and 25.1 ps

The run took 34 minutes and ended SIGNOFF PARTIAL, since only these three
checks ran. The hold repair of the ECO and its slew repair hold on the
routed block; the setup miss that remains is 4.3 ps on the network-to-lane-3
paths that set run D's worst slack, and the two pins over the transition
limit are in the network.