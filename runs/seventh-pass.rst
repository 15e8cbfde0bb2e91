Seventh pass
============

The seventh pass, run H, is ``make signoff SIGNOFF_ARGS=--record THREADS=8``
in a clean clone of commit bcdbe21 with an empty build folder. It is the
first full run with the reference register of the SDC's port budgets taken
after the parasitics in every stage that times a built tree (commits
8242c51 and 885824b, runs: sixth pass), and with the two changes of commit
bcdbe21 below.

Changes before the run
----------------------

The ECO's slew margin
~~~~~~~~~~~~~~~~~~~~~

Run G's one pin over the transition limit, ``u_network/_34219_/A2`` at
326 ps, is the load of a two-pin net, ``u_network/_15363_``, whose driver
``u_network/_34213_`` (AO21x1) sits 113 um south of it. Read in a session of
our own (scratch script, not kept) on run G's databases:

.. list-table::
   :header-rows: 1

   * - Database
     - Wire capacitance
     - Transition at the load, SS
   * - detailed routing, as the ECO's repair read it
     - 17.3 fF
     - 203 ps
   * - final, after the ECO's reroute
     - 27.4 fF
     - 326 ps

At 203 ps the net lay inside the ECO's 35% margin (208 ps), so the repair
left it, and the reroute gave it 61% more wire. The margin is now 40%
(192 ps), which covers that growth. On run G's detailed routing database
with the extracted parasitics, 1,593 pins are over 208 ps and 2,275 over
192 ps, so the wider margin brings about 680 more pins under repair.

The hand-off views
~~~~~~~~~~~~~~~~~~

The hand-off views now read the SDC after the SPEF, as the ECO and final
stages do, so their port budgets count from a register chosen on the
extracted arrivals. Written in a scratch folder from run G's final
database, the fast timing model's clock-to-output tables moved by about
7 ps against run G's.

Run H
-----

Started at 16:33 from an empty build folder (a first start at 16:17 on
commit 65fe2da was stopped during placement to take commit bcdbe21; the
stages before placement were kept, since their inputs had not changed).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 203
     - in the first start, kept
   * - placement repair
     - 422
     - +0.8 ps of setup on ideal clocks; cell area 29,878 um2, 45%
   * - clock tree
     - 294
     - budgets from ``u_network/record1[48]``; before repair -51.3 ps of
       setup, -72.2 ps of hold; after it -0.1 ps and -42.8 ps (TNS
       -939.5 ps at FF); 7,086 hold buffers; cell area 30,692 um2
   * - global routing
     - 1,329
     - budgets from ``u_phase/u_cordic_rotate/z[155]``; -196.2 ps before
       repair, -74.2 ps (TNS -618.1 ps) and hold -34.6 ps after it; no
       overflow, 18.44% usage; cell area 30,801 um2
   * - detailed routing
     - 3,421
     - no marker after the last iteration (1,880, 48, 0 in the last
       three); peak 43,635 MB
   * - ECO repair
     - 1,145
     - see below
   * - ECO routing
     - 3,365
     - no marker; peak 44,157 MB
   * - final (fill, extraction)
     - 181
     - setup -4.4 ps, hold +5.3 ps

The ECO's repair read the block with the SDC taken after the extracted
parasitics; its port budgets counted from
``u_peak_addr/slot_magnitude[1][14]``:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup, extracted values read again (ps)
     - Hold, same reading (ps)
     - Changes
   * - before the repair
     - -84.5
     - -36.8
     - 76 pins over the transition limit
   * - electrical and hold repair
     - -84.5
     - +2.3
     - 857 buffers on 482 nets, 363 cells resized; 534 hold endpoints,
       164 hold buffers
   * - setup round 1
     - -35.4
     - -2.7
     - 121 cells resized, 8 buffers
   * - setup round 2
     - -29.8
     - -2.7
     - 62 cells resized, 7 buffers
   * - setup round 3
     - -14.6
     - -2.7
     - 34 cells resized, 4 buffers
   * - setup round 4 (gain under 2 ps, last round)
     - -13.5
     - -2.7
     - 8 cells resized, 3 buffers
   * - electrical and hold repair, twice
     - -13.5
     - +0.2
     - 149 buffers, 15 cells resized; 11 hold buffers

2,194 cells were new, resized or moved, and 4,256 nets took new global
routes (run G: 1,620 and 3,216). Six pins stayed over the transition limit
on the reading with the extracted values read again, on nets that a buffer
split.

The ECO's routing took 56 minutes, with a peak of 44,157 MB, and ended with
no marker (33,558, 3,266, 2,155, 46, 2, 2, 0 violations over its
iterations). The final stage, which reads the SDC after the extracted
parasitics and took ``u_sequencer/issue[14]`` for the budgets' reference,
read setup -4.4 ps (TNS -26.9 ps) and hold +5.3 ps. Its worst path is an
input port path:

.. code-block:: text

   setup, SS (final stage): m_axis_tready to u_egress/m_axis_tdata[95]
   clock network delay (reference)                 331.18
   input external delay                  445.00    776.18
   m_axis_tready (in)                      1.44    777.62
   hold11698/Y (BUFx2_ASAP7_75t_R)        29.80    807.42
   input1/Y (BUFx2_ASAP7_75t_SL)          39.44    846.86
   u_egress: NOR2x1, NOR2x2, BUFx3, BUFx2,
     OA211x2, AO21x1, BUFx2              299.89   1150.75   data arrival
   capture clock network delay           301.97   1190.97
   uncertainty -27.00, setup -17.65                1146.32   data required
   slack (VIOLATED)                                  -4.43

A hold buffer, ``hold11698`` (BUFx2, RVT), sits between the port and its
input buffer, so every register that ``m_axis_tready`` reaches takes its
29.8 ps. It is absent from the clock tree, global routing and detailed
routing databases and present in the ECO's repair database (a session of
our own, scratch script, not kept): the ECO's hold repair put it there,
under the 18 ps of hold uncertainty that the registers capturing from an
input port take in the ECO. The setup rounds that followed remove no
buffer, and their last reading, with another reference register, put the
worst path in lane 0 at -13.5 ps.

Sign-off
~~~~~~~~

After the GDS and the hand-off views, ``signoff run signoff/pga.toml``
(four jobs) ran every check in both modes and corners, alone on the
machine, and our own checks followed. ``make signoff`` ended at 20:40 with
status 2, 4 hours 7 minutes after its start, on the verdict:

.. code-block:: text

   SIGNOFF FAIL pga (not signed off): 26 passed; failed: electrical; open:
   slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Electrical failed only on its pending row: no pin is over a limit, and the
command asks for the row to be removed, which it now is.

.. list-table::
   :header-rows: 1

   * - Check
     - Run G
     - Run H
   * - setup at SS, func
     - +8.3 ps, lane 0
     - -5.0 ps, 13 endpoints, 34.0 ps in all; the five reported run from
       ``m_axis_tready`` to ``u_egress/m_axis_tdata[82, 87, 92, 95, 98]``
   * - setup at TT and FF; shift mode
     - met
     - met, +108.3 ps at TT, +169.7 ps at FF; shift +3,476.6 ps at SS
   * - hold at FF, both modes
     - -0.7 ps, 2 input port endpoints
     - met, +5.3 ps, ``u_network/tail9[14]`` to
       ``u_lane[1]/pass_im_sum[7]`` (scan input)
   * - hold at TT and SS, both modes
     - met, +7.7 ps at TT
     - met, +14.5 ps at TT, +26.4 ps at SS
   * - transition and capacitance
     - 1 pin at 326 ps at SS
     - none over; worst transition 285.9 ps at SS
       (``u_phase/u_cordic_rotate/_12688_/A``), capacitance 15.6 fF
   * - rtl
     - passed
     - passed, 6 of 6 items
   * - routing, drc, lvs
     - passed
     - passed
   * - ir
     - 1.82% on VDD, 1.27% on VSS
     - 1.82% (12.7 mV) on VDD, 1.23% on VSS
   * - power
     - 114.1 mW
     - 114.1 mW
   * - clocks
     - passed; port-register skew 20.6 ps at SS
     - passed; port-register skew 21.2 ps at SS, 24.6 ps at FF; clock pin
       transition 28.6 ps at TT
   * - equiv, gatesim, bench, coverage, mutants, crossings, structure,
       placement, grid
     - passed
     - passed

Excerpt of sign-off's worst path (run H, func, SS; times in ns):

.. code-block:: text

   setup: m_axis_tready to u_egress/m_axis_tdata[95]
   reference u_reduce/stored_re[18]/CLK                          0.3317
   input external delay                               0.4450     0.7767
   m_axis_tready (in)                                 0.0014     0.7782
   hold11698/Y (BUFx2_ASAP7_75t_R)                    0.0298     0.8080
   input1/Y (BUFx2_ASAP7_75t_SL), 18.1 fF, 80.7 ps    0.0394     0.8474
   u_egress/_06184_ ... _06611_ (seven cells)         0.3039     1.1513
   data arrival                                                  1.1513
   capture  u_egress/u_data_gate/u_icg/GCLK (ICGx4)              1.1044
            u_egress/m_axis_tdata[95]/CLK                        1.1910
            uncertainty -0.0270, setup -0.0176                   1.1463
   slack (VIOLATED)                                             -0.0050

Own checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan rules
     - passed: 46.3%, SLVT 29.3% of 143,482 cells, 16 chains of 810 flops
   * - clock tree
     - failed (row in the list): insertion 284.1 to 403.8 ps, mean
       332.3 ps, skew 119.8 ps at SS with the extracted parasitics; the
       latest sinks are lane 0's ``part_ri`` and ``part_ir`` registers,
       the earliest lane 3's pass registers
   * - scan flush
     - passed: every chain of 810 flops
   * - four-state reset
     - passed
   * - self-tests
     - passed: each check rejected its bad inputs

CI
~~

``.ci/run`` with an empty home folder passed from a clean clone of commit
bcdbe21 in 1,112 s, while run H was in its clock tree and global routing
stages, and from a clean clone of commit dc9c2f0, which carries run H's
pending rows and recorded figures, in 887 s after the sign-off run.

The port path on run H's final database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A session of our own on run H's final database and SPEF, with the SDC read
after the SPEF as the final stage reads it (scratch scripts, not kept):

- All 12 endpoints that miss setup on that reading start at
  ``m_axis_tready`` and end at ``u_egress/m_axis_tdata[82..98]``, from
  -4.43 to -0.24 ps. Sign-off counted 13 with its own reference register.
- The port's input buffer ``input1`` is a BUFx2 driving five loads, 18.1 fF,
  at 80.7 ps of transition at SS. Swapped for a BUFx4f in that session,
  with the extracted wires unchanged and no reroute, the three worst
  endpoints read +15.2, +16.2 and +16.4 ps, and the worst hold from the
  port at FF went from +29.6 ps (``u_egress/m_axis_tvalid``) to +21.0 ps.
- The ECO's setup rounds resized 225 cells but not this buffer; why the
  repair passed it by was not found in this pass.

What run H decided
~~~~~~~~~~~~~~~~~~

- A clean run of the whole flow, with the SDC read after the parasitics in
  every stage that times a built tree, ends with hold met at every corner:
  run G's 0.7 ps miss at the input ports was the reference register.
- The 40% slew margin leaves no pin over the transition limit after the
  ECO's reroute.
- The ECO's extra hold uncertainty at the port registers costs setup where
  a port reaches both short and long paths: it put a hold buffer on
  ``m_axis_tready`` ahead of its input buffer, and the long paths behind it
  miss by up to 5.0 ps. The flow's final stage read the same path at
  -4.4 ps, so the flow now sees what sign-off sees.
- The clock tree does not repeat, and lane 0's latest sinks moved from
  388.4 ps in run G to 403.8 ps here.
- Next: find why the ECO's setup rounds leave the port's input buffers
  unsized, and size them there (``input1`` to BUFx4f read +15.2 ps on run
  H's final database), as a scripted ECO on run H's routed database; then
  lane 0's clock tree as in the sixth pass's record.
