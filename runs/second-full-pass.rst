Second full pass
================

The second pass carries the fixes that the first pass called for. Three runs
were made, each with ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a
fresh clone with an empty build folder (eight threads for placement and
repair, twelve for detailed routing):

- run A, commit ab35829, went through detailed routing and stopped at the
  start of sign-off, when the structure check found the netlist fault below;
- run B, commit e83fb17, the same flow with that fault fixed, was in the
  second iteration of detailed routing when its session ended and the
  machine was replaced; none of its results past global routing exist;
- run C, commit d859bf9, run B's flow with the synthesis fix for the
  comparison with the RTL (below), on a new machine from an empty build
  folder. Its results are the recorded ones. Two earlier starts on this
  machine were stopped: one at commit 6e5f935, whose pending list had
  dropped the rtl row, once the comparison showed that the row had to stay,
  and one at commit a420855, in global routing, once the synthesis fix had
  passed that comparison. The second start's clock tree had run A's 5,764
  hold buffers.

Changes since the first pass
----------------------------

- Synthesis keeps the flops' names: ``splitnets`` and ``rename -wire`` on the
  flops before ``dfflibmap``, so that sign-off's comparison with the RTL pairs
  registers by name.
- Repair has a list of cells not to use of its own (``REPAIR_DONT_USE``),
  which frees the SDFH sizes. The worst setup path of the first pass started
  at an SDFHx1 that drove 26 fF.
- Placement buffers every data port (149 input and 150 output buffers in
  run A), and electrical repair keeps 20% of slew and 10% of capacitance in
  hand, at placement and at global routing.
- Scan chains take one clock-gate domain after another inside their strip,
  climbing the left halves of the domains and coming back down the right
  halves, and start and end in the domain whose lowest flops lie lowest. A
  trial stitch of the earlier placement gave 3 to 6 domains a chain, lengths
  of 810 and 811, and a clean floorplan and scan check.
- Hold is repaired to a margin of 10 ps in place of 5.
- The hand-off timing views are written from the SDC without
  ``set_driving_cell``. On the first pass's database the FF view's
  clock-to-output of ``m_axis_tvalid`` at 1.44 fF fell from 291.5 to 283.1 ps.
- The final stage reads its SPEF back for each corner before it reports. Read
  straight after extraction in a session of two corners, the first pass's
  report had given +121.2 ps of setup and -39.0 ps of hold; read back, the
  same database gives -16.29 and -10.28 ps, the sign-off figures.
- Clock tree (runs B and C): the clock port keeps the net ``clk`` and the
  port buffer drives ``clk_root``.
- Synthesis (run C): state machines keep the RTL's encoding and the register
  arrays are mapped to flops before generic synthesis (see the comparison
  with the RTL below).

Run A: the netlist fault
------------------------

Run A's stage figures (slack at SS, hold at FF, propagated clocks from the
clock tree on):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Cell area (um2)
   * - synthesis (130,793 cells)
     - 238
     -
     -
     -
     - 27,909 with macros
   * - placement repair
     - 494
     - +1.5
     - 0
     - not timed
     - 30,645 (46%)
   * - clock tree, repair at SS and FF
     - 315
     - +0.1
     - 0
     - +2.7
     -
   * - global routing and repair
     - 851
     - -11.0
     - -70.5
     - -9.3
     - 30,681 (46%)
   * - detailed routing
     - 3,904
     -
     -
     -
     -

Hold repair at the clock tree inserted 5,764 buffers, against 9,804 in the
first pass. Global routing used 18.0% of the resources with no overflow.
Detailed routing ended with the same single marker as the first pass, an M4
spacing between ``acc_rdata[0]`` and the obstruction of ``u_phase_ram``. On
the routed database with extracted parasitics read for each corner, setup was
-34.6 ps at SS, hold -14.2 ps at FF, with 28 pins over the transition limit.

The clock-tree stage had moved the ``clk`` port onto a net of its own
(``clk_port``) and let the port buffer drive the old net ``clk``. The netlist
writer names a port's net after the port, so the written netlist had ``clk``
driven by both the port and ``clkbuf_port``, and the buffer's input open:

.. code-block:: text

   BUFx24_ASAP7_75t_SL clkbuf_port (.A(clk_port),
       .Y(clk));

Sign-off's structure check failed it (one undriven pin, one net with drivers
that can fight). The checks that simulate or compare the netlist would have
read a clock port with no load behind it, so run A was stopped and the stage
fixed. The pass
before had not reached a written netlist with this stage.

The worst setup path at global routing runs from a network register, whose
gated clock arrives 387.7 ps after the edge, to a lane register clocked at
309.4 ps. The 78 ps between the two domains costs more than the path misses by:

.. code-block:: text

   u_network/lane_b[97]$_DFF_P_/CLK        387.71
   u_lane[3]/_21051_/Y (AO221x2, LVT)     1144.51   12.76 fF, slew 70.35
   u_lane[3]/x_re[15]$_DFF_P_/D            1183.33
   capture clock                           1198.37   (309.37 network delay)
   slack -10.99 ps (SS)

The worst hold path at global routing is a scan connection inside the gated
network domain, between flops whose leaves arrive 98.6 ps apart at FF; four
hold buffers were not enough once the repaired placement was routed again:

.. code-block:: text

   u_network/write_data[79]$_DFF_P_/CLK     231.61
   u_network/write_data[191]$_DFF_P_/SI     312.55 arrival
   u_network/write_data[191]$_DFF_P_/CLK    330.20
   slack -9.27 ps (FF)

ECO trial on run A's routed database
------------------------------------

``flow/eco.tcl`` (``make eco``) was run on run A's routed database while run
B began. It extracts, reads the SPEF back for each corner, repairs, legalises
the new and resized cells with every routed cell locked, destroys the wires of
every net on a changed cell and of the nets of routing markers, and routes
again. With the global-route stage's layer adjustments set before
``global_route -start_incremental`` the incremental global route was clean; a
first try without them stopped with GRT-0116 on the first pass's database.

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
   * - extracted timing before
     - setup -34.6 ps at SS (9 endpoints, TNS -104.5 ps), hold -14.2 ps at
       FF, 28 pins over the transition limit
   * - electrical repair (20% slew margin)
     - 281 buffers on 204 nets, 36 cells resized
   * - hold repair to 10 ps
     - 356 buffers; +10.0 ps on the repair's estimate
   * - setup repair
     - 12 cells resized, 9 of them to a faster Vt; +0.01 ps on the repair's
       estimate
   * - reroute
     - 685 cells new, resized or moved; 1,361 nets and the marker net
       ``acc_rdata[0]`` opened
   * - detailed routing, six threads
     - stopped by the kernel's out-of-memory killer at 20% of the first
       iteration, at 44 GB: the router works on the whole block however few
       nets are open, and run B's synthesis shared the machine

The repair's figures rest on the parasitics of the routed wires and estimates
for the new ones; they are not sign-off figures. The ECO stays off the path to
the final stage until its routing has run on its own on this machine, and
the layouts of runs B and C do not contain it.

Comparison with the RTL
-----------------------

Sign-off's rtl check reads the final database, so it was run on its own
(``signoff run signoff/pga.toml --only rtl``, 323 s) on a copy of run C's
scan-stitched placement standing in for the final database, with run C's
synthesised netlist. Keeping the flops' names did not cure it:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 323 s
     pass outputs: 134 of 134 outputs proved equal to the RTL
     fail registers: 6718 of 12876 registers' next states differ from the RTL
     pass clocks: 12779 of 12779 registers' clocks and edges proved equal
     pass resets: 12779 of 12779 registers' resets and sets proved equal
     fail macros: 74 of 1230 macro inputs differ from the RTL
     note: 304 registers of the RTL have no partner
     note: 222 registers of the final netlist have no partner

The count of differing next states is the first pass's to the register. Of
the 7,623 points that the check left unproved, 615 differ outright: the
butterfly outputs, sums and products of the lanes (``out_top``,
``out_bottom``, ``sum_re``, ``sum_im``, ``product_rr``, ``product_ir``), the
magnitudes, partial carries and absolute values of the peak search's
squarers, and the lanes' ``kind_added``. 6,103 further registers, most of them
the network's 1,024-bit read and write words, depend on those. The registers
left unpaired on the netlist side carry the RTL's names (``beat[0]`` to
``beat[10]`` of the ingress, ``kind_added[0]`` and ``[1]`` of each lane, the
peak search's partial sums).

Each later trial below changed ``flow/synth.tcl`` in a scratch clone, ran
the flow to the floorplan, and ran the same check on the floorplan database
(no scan yet); the first row is the scan-stitched placement above:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Next states differing
     - Unpaired RTL registers
     - SRAM inputs
     - Result
   * - as in run A (recoded state machines, memory passes)
     - 6,718 of 12,876
     - 304
     - 74 of 1,230 differ
     - FAIL
   * - keep attribute on every flop
     - 186 of 13,167
     - 0
     - proved
     - FAIL
   * - ``synth -nofsm``
     - 174 of 13,164
     - 15
     - proved
     - FAIL
   * - ``synth -nofsm`` and ``memory_map`` ahead of it
     - 0 of 13,164
     - 0
     - proved
     - PASS (162 s)

Two causes stood out. Yosys recoded the state machines, whose new state
registers (``u_ingress._1705_`` and the like) found no partner, so that every
register downstream of a state machine was left unproved. And the memory
passes merged the words of the peak search's register arrays, which the RTL
writes element by element, into wide words whose bits
(``absolute_i[0][16]`` and up) match no RTL register. Commit d859bf9 keeps
the RTL's state encodings and maps the arrays to flops before generic
synthesis; run C is the first to carry it through the flow.

Run C
-----

Run C ran ``make signoff SIGNOFF_ARGS=--record THREADS=8`` once, without a
stop, in a fresh clone of commit d859bf9 with an empty build folder. It
started at 07:12 and ended at 10:09, 2 hours 57 minutes later, with
``make`` exiting with status 2.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Cell area (um2)
   * - synthesis (130,416 cells and 10 macros)
     - 250
     -
     -
     -
     -
   * - placement repair
     - 480
     - +1.3
     - 0
     - not timed
     - 29,878 (45%)
   * - clock tree, repair at SS and FF
     - 231
     - -1.4
     - -3.8
     - +6.1
     - 30,620 (46%)
   * - global routing and repair
     - 1,015
     - -88.6
     - -1,693
     - -10.4
     - 30,673 (46%)
   * - detailed routing
     - 2,977
     -
     -
     -
     -
   * - final, extracted (per-corner SPEF)
     - 169
     - -120.5
     - -1,316
     - -15.2
     -

Hold repair at the clock tree inserted 6,214 buffers. Global routing used
18.6% of the resources with no overflow on any layer:

.. code-block:: text

   Layer   Resource    Demand   Usage (%)   Overflow
   M2       1002304    316174     31.54%       0
   M3       1813308    560675     30.92%       0
   M4       1688547    240860     14.26%       0
   M5       1787499    284805     15.93%       0
   M6       1286372    197770     15.37%       0
   M7       1380932     64036      4.64%       0
   Total    8958962   1664320     18.58%       0

Detailed routing took 50 minutes at twelve threads. The router's own peak
was 46,785 MB, and at its peak 47,160 MiB of the machine's 48,327 MiB were
in use, so nothing else can run beside it. It ended with the one marker of both earlier
passes, an M4 spacing between ``acc_rdata[0]`` and the obstruction of
``u_phase_ram``.

Setup is lost between gated clock domains. The worst path at the final stage
starts in the network, whose one gate drives about 3,900 registers and whose leaves
arrive late, and ends in lane 3, whose leaves arrive early. The 116 ps
between the two clocks is more than the path misses by:

.. code-block:: text

   u_network/lane_b[99]$_DFF_P_/CLK   (SDFHx1, SLVT)   385.54
   u_network/lane_b[99]$_DFF_P_/QN    19.39 fF         522.31
   u_lane[3]/x_re[16]$_DFF_P_/D                        1243.79 arrival
   capture clock                      269.32 network delay
   slack -120.49 ps (SS)

The worst hold path is a scan connection inside the network's own domain,
whose leaves arrive 72 ps apart at FF:

.. code-block:: text

   u_network/gather_lo[119]$_DFF_P_/CLK    200.84
   hold6160/Y (BUFx2)                      255.31
   u_network/hold_hi[55]$_DFF_P_/SI        255.34 arrival
   u_network/hold_hi[55]$_DFF_P_/CLK       272.84
   slack -15.18 ps (FF)

On placement parasitics after the tree, our clock-tree check read 306.9 to
386.1 ps of insertion and 79.2 ps of skew, so the spread between domains grows
by routing. A trial of the tree stage with ``-balance_levels`` on run C's
placement gave the same tree to the picosecond (insertion 306.9 to 386.1 ps,
6,214 hold buffers), so it is not the cure. Splitting the network's clock gate
so that no gate drives more than about a thousand registers, and so shortening
its subtree, is the next change. It is an RTL change after freeze, and this
report is its reason.
A later reading of run C's database, domain by domain, places the spread
inside the domains and not between the network and the lanes, and the split
was not made (runs: clock tree and routing trials).

Sign-off run
~~~~~~~~~~~~

The sign-off run (four jobs) took 76 minutes, most of it in the router's
checker (``routing``, 4,558 s). Its verdict:

.. code-block:: text

   SIGNOFF FAIL pga (not signed off): 24 passed; failed: clocks;
   open: routing, slack, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants
     - passed; lines 99.8%, branches 99.3%; mutants 27 of 30 (one more
       proved equivalent) and 20 of 20, three survivors
   * - size, structure, equiv, rtl, gatesim, crossings
     - passed; the comparison with the RTL proved all 13,164 next states
       (834 s), and all twelve runs pass on both netlists
   * - placement, macros, grid, power, ir, corners, parasitics
     - passed; 45.9% utilization, 113.1 mW at TT on the workload, IR drop
       2.3% on VDD and 1.4% on VSS
   * - drc, lvs
     - passed; the deck ran on 144 of 720 windows, and 60,256 markers lie in
       the 17 rules that stock blocks break too
   * - sdc, constrained, exceptions, goals
     - passed
   * - slack
     - open: setup -120.5 ps at SS (54 endpoints, TNS -1.316 ns), hold
       -15.2 ps at FF (319 endpoints) and -3.6 ps at TT (8), in both modes
   * - electrical
     - open: 48 pins over 320 ps of transition at SS, worst 404 ps;
       capacitance and the port buffers now pass
   * - clocks
     - failed, with no row: 117.6 ps of clock pin transition at TT on one
       of 12,960 pins; port-register skew 28.9 ps at SS against 44.5 ps
   * - routing
     - open: the one M4 spacing marker

The clocks row had been dropped before the run, on the strength of run A's
tree, which read no clock pin over 55 ps on placement parasitics. The one
pin over the limit is ``u_sequencer/issue[39]``, which the finished layout
leaves on ``clknet_4_14__leaf_clk_root_regs``, a net driven by a branch
buffer at y = 131 um that otherwise feeds thirteen leaf buffers, while the
register sits at y = 236 um. The row is back, with that figure.

Own checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan rules
     - passed: 45.9%, SLVT 30.1% of 140,249 cells, 16 chains of 810 flops
   * - clock tree
     - failed (row in the list): insertion 303.5 to 445.1 ps, mean 352.0 ps,
       skew 141.6 ps at SS with the extracted parasitics
   * - scan flush
     - passed: every chain shifted 64 cycles with no mismatch, two seeds
   * - four-state reset
     - passed at 2 and 40 cycles of reset
   * - self-tests
     - failed: the scan flush self-test found no flop whose SE is on the net
       ``scan_en``, because placement now buffers that port, so it could not
       build its first bad netlist

The fault generator now takes the first scan flop whose SE is on any net.
Run on run C's final database after the run
(``scripts/scan_flush_selftest.sh``), the self-test rejected both bad
netlists, and the flop with its SE tied low broke its own chain (11) only.
The other self-tests passed in the run.

ECO trial on run C's routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco THREADS=8`` then ran in run C's clone, beside CI in a clone of its
own, which ended 18 minutes later. The stage's own extraction read run C exactly
as sign-off had (setup -120.5 ps, hold -15.2 ps, 48 slew pins, no
capacitance miss).

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
   * - electrical repair (20% slew margin)
     - 235 buffers on 180 nets, 43 cells resized
   * - hold repair to 10 ps
     - 1,420 buffers; -15.2 to +10.0 ps on the repair's estimate
   * - setup repair
     - 211 cells resized (86 up, 125 to a faster Vt), 3 buffers; -120.4 to
       -1.3 ps on the repair's estimate
   * - reroute
     - 1,864 cells new, resized or moved; 3,707 nets and the marker net
       opened
   * - detailed routing, six threads
     - killed by the kernel's out-of-memory killer at 20% of the first
       iteration, 22 s after CI had ended, with 49.0 GB resident in the
       router alone

The repair's estimate uses wire-load models for the new nets (EST-0027), so
its figures are not sign-off figures. This trial shows that the ECO's
detailed routing does not fit in this machine even when it runs almost alone.
The router loads the whole block at a higher peak than the full routing,
whose peak at twelve threads was 46.8 GB. The ECO needs a smaller routing
window or fewer threads before it can become a step of the flow.

Next fixes
~~~~~~~~~~

In order: split the network's clock gate, so that its leaves arrive with the
lanes'; give the stray register of the sequencer a leaf of its own; then run
the ECO stage on the routed database, alone on the machine, for the
remaining hold, transition and routing marker.

