First full pass
===============

The first pass took the full RTL from synthesis to GDS and through a whole
sign-off run. It was built with ``make signoff SIGNOFF_ARGS=--record`` at
commit 521bf06 on the branch first-pass (RTL of commit ddd2b88, the clock-tree stage before the changes
of the clock tree trials), eight threads for placement and repair and twelve
for detailed routing. The stages that failed on the way (deprecated routing
options, missing fillers of the LVT and SLVT rows, an unknown option of the
timing-model writer, and GRT-0229 in incremental global routing) were fixed
one at a time and the run resumed from the stage that changed.

Stage figures
-------------

Slack is at SS, 5% OCV and 27 ps of uncertainty, with propagated clocks from
the clock tree on.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Cell area (um2)
   * - synthesis (130,793 cells)
     - 253
     -
     -
     -
     - 27,909 with macros
   * - placement repair
     - 205
     - -3.8
     - -4.6
     - not timed
     - 29,961
   * - clock tree, repair at SS and FF
     - 284
     - -26.7
     - -109.1
     - -6.6
     - 30,845
   * - global routing and repair
     - 1,079
     - -22.9
     - -126.9
     - -2.7
     - 30,880
   * - detailed routing
     - 4,424
     -
     -
     -
     -

The vectoring CORDIC, which held the five failing endpoints of the earlier
placement (-22.8 ps), no longer appears: with each step in a module of its own
its adders are mapped for delay, for 3,234 more cells. Clock-tree synthesis
added 793 buffers and hold repair 9,804 buffers, most of them on the SRAM data
and address pins, whose hold requirement is 50 ps. Global routing had no
overflow, with 18.1% of the resources used (M2 31.8%, M3 30.9%, M7 4.8%).

Detailed routing took 74 minutes and peaked at 47 GB, nearly the machine's
48 GB. It converged from 32,040 violations after the first iteration to one,
which stayed to the end:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:acc_rdata\[0\] inst:u_phase_ram/u_macro
     bbox = (109.3500, 84.6240) - (109.3740, 84.6720) on Layer M4

The worst path at global routing ends on a bank's chip enable. The host write
path from the ingress state drives 14 fF and 16 fF of wire with an AND2x2 and
an OR3x1 at RVT (slews of 114 ps and 243 ps), and repair left it:

.. code-block:: text

   u_ingress/word[3]$_DFFE_PP_/CLK         374.15
   u_network/_40255_/Y (AND2x2_ASAP7_75t_R) 972.44   slew 114.32
   u_network/_40287_/Y (OR3x1_ASAP7_75t_R) 1151.54   slew 243.01
   u_bank_ram[2]/u_macro/ce_in             1208.29   slack -22.93

Clock tree
----------

``scripts/check_clock_tree.tcl`` on the tree of this pass read 323.8 to
410.0 ps of insertion and 86.2 ps of skew, so both limits are missed. The
causes and three trials are in the record of the clock tree trials. The
trials' stage (buffer at the pin, ICGx4 gates, a buffer for each SRAM) is now
the committed one; run through global routing on the same placement it gave
316.4 to 389.4 ps and 73.0 ps of skew, -23.5 ps of setup slack (TNS
-187.6 ps) and -11.9 ps of hold, with no overflow. It has not been routed in
detail, because a second detailed routing next to the sign-off run would not
fit in memory.

Sign-off run
------------

The whole run (``signoff run signoff/pga.toml --record``, four jobs) took
80 minutes, most of it in the router's checker (``routing``, 4,774 s). It
ended in SIGNOFF FAIL, because the pending list of that commit still held
rows for checks that had not run before and now passed, and the command fails
a row under which nothing fails. Those rows were removed after the run. The
checks that fail on the block itself are rtl, routing, slack, clocks and
electrical, each with a row. Its verdicts on the routed block:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants
     - passed; coverage 99.8% of lines and 99.3% of branches
   * - size, structure, equiv, gatesim, crossings
     - passed; all twelve runs pass on both netlists from four starts
   * - rtl
     - failed: 6,099 RTL registers unmatched, 6,718 next states differ
   * - placement, macros, grid, antenna, power, ir, corners, parasitics
     - passed; ASAP7 has no antenna rules
   * - drc, lvs
     - passed; the deck ran on 144 of 720 windows, and 58,742 markers lie in
       the 18 rules that stock blocks break too
   * - slack
     - failed: setup -16.3 ps at SS (9 endpoints), hold -10.3 ps at FF
       (32 endpoints) in both modes
   * - electrical
     - failed: 111 pins over 320 ps of transition, 2 over capacitance, 47
       ports without a buffer
   * - clocks
     - failed: clock pin transition 91.2 ps at TT on 72 pins (limit 60)
   * - sdc, constrained, exceptions
     - passed

The worst setup path starts at a twiddle register of lane 0. Its scan flop of
the smallest size drives 26 fF at a slew of 334 ps, and the repair could not
upsize it, because ``DONT_USE`` bars every scan flop (``SDF*``) so that
synthesis maps none:

.. code-block:: text

   u_lane[0]/c_im[0]$_DFF_P_/CLK                 0.3412
   u_lane[0]/c_im[0]$_DFF_P_/QN   25.72 fF  0.3339 slew  0.5257
   u_lane[0]/part_ri[18]$_DFF_P_/D                1.1859 arrival
   slack -0.0163 ns (SS)

The worst hold path is a scan connection from a lane register to a network
register. The stitching joins them by location, across two gated domains
whose leaves arrive 44 ps apart at FF:

.. code-block:: text

   u_lane[0]/part_ir[59]$_DFF_P_/CLK      0.1901
   u_network/read_data[734]$_DFF_P_/SI    0.2306 arrival
   u_network/read_data[734]$_DFF_P_/CLK   0.2340
   slack -0.0103 ns (FF)

The comparison with the RTL fails on matching. Flops whose output nets keep
Yosys's internal names (``u_ingress._1705_``) find no partner, and the next
states downstream of them then differ from free start states. Gate-level
simulation of the same netlist passes, so the cause is taken to be the names,
not the function, but that is not proved.

Next fixes, in order: keep flop names through synthesis (``splitnets`` and
``rename -wire`` before ``dfflibmap``); let repair resize scan flops; buffer
the ports; stitch chains within a clock-gate domain; carry the buffered SRAM
clock pins of the committed clock-tree stage through routing; then an ECO on
the routed database for the remaining hold, transition and routing markers.

Own checks
----------

``make signoff`` then ran our own checks on the final database and every
self-test (all self-tests passed), and ended with exit status 1: the sign-off
verdict was FAIL and the floorplan check failed without a pending row.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan flush
     - passed: 16 chains of 810 or 811 flops shifted in Verilator
   * - four-state reset
     - passed at 2 and 40 cycles of reset; ``s_axis_tready`` rises 3 cycles
       after release
   * - clock tree
     - failed: insertion 305.7 to 390.8 ps (mean 336.3), skew 85.1 ps
   * - floorplan and scan rules
     - failed on utilization (93.8%), because the check counted the filler
       cells. With fillers left out (the fix that followed) the same database
       passes every rule: 46.2%, SLVT 29.6% of 143,645 cells, chains of 810
       or 811 flops

The clock arrival at each port register group, late, at SS with the
extracted parasitics (``scripts/check_clock_tree.tcl``):

.. list-table::
   :header-rows: 1

   * - Ports
     - Registers
     - Count
     - Min (ps)
     - Mean (ps)
     - Max (ps)
   * - s_axis inputs
     - capturing
     - 186
     - 321.2
     - 342.0
     - 351.2
   * - s_axis_tready
     - launching
     - 1
     - 323.1
     - 323.1
     - 323.1
   * - m_axis outputs
     - launching
     - 131
     - 346.3
     - 353.9
     - 362.1
   * - m_axis_tready
     - capturing
     - 144
     - 342.6
     - 353.1
     - 362.1
   * - done, error
     - launching
     - 2
     - 324.0
     - 333.9
     - 343.8
   * - rst_n
     - capturing
     - 1
     - 329.8
     - 329.8
     - 329.8
   * - scan_in
     - capturing
     - 16
     - 316.6
     - 334.3
     - 342.6
   * - scan_out
     - launching
     - 16
     - 314.9
     - 333.2
     - 344.7

The sign-off command reads the mean register arrival as 313 ps at SS and the
registers on port paths within 23 ps of it, inside its 30 ps rule.

Congestion at global routing, after repair (no overflow on any layer):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)
   M2             1001986        319004           31.84%
   M3             1813308        560955           30.94%
   M4             1688547        236013           13.98%
   M5             1787499        249669           13.97%
   M6             1286372        193576           15.05%
   M7             1380932         65777            4.76%
   Total          8958644       1624994           18.14%
