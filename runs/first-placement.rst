First placement
===============

The first run of the flow on the full RTL went from synthesis to placement
repair with timing-driven global placement at four threads. It used the
RTL as it stood before the lanes' first multiplier stage was split into
17x4 digit products, and the default ABC script. The stage times were
200 s for synthesis, 203 s for the power grid, 4,463 s for global placement
and 1,690 s for placement repair.

Global placement ended at -240.65 ps. The worst paths all ran through the
lanes' product adders:

.. code-block:: text

   u_lane[1]/product_ii[32]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  838.84 1079.48 -240.65 (VIOLATED)
   u_lane[1]/product_ii[33]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  833.50 1065.03 -231.53 (VIOLATED)
   u_lane[2]/sum_re[33]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)      838.84 1013.97 -175.13 (VIOLATED)

The path has 21 cells in a row, a chain of OA211 and OA21 gates. ABC's
default script had mapped the Kogge-Stone adders back into a ripple carry.
Placement repair brought the run to the figures below, with the worst paths
in the lane partial products and the vectoring CORDIC.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - WNS at placement, SS, ideal clock, 5% derates, 27 ps uncertainty
     - -47.2 ps
   * - TNS
     - -12.8 ns
   * - Instances after repair
     - 131,296 (10,564 taps, 21,029 repair buffers, 12,711 scan flops)
   * - Cell area
     - 28,319 um2, 45.7% of the 222.48 x 278.64 um core
   * - Vt mix
     - 27% LVT, 63% RVT, 9% SLVT
   * - Scan chains
     - 16 chains of 794 or 795 flops
   * - Congestion, global route of the placed database
     - 10.8% usage, no overflow

The fix was a delay-driven ABC script of our own in the synthesis stage. A
second run with it, from the same floorplan rules and with global placement
that is not timing-driven (to judge the change in minutes rather than an
hour), ended global placement at -186.1 ps and -24.4 ns of TNS, against
-240.65 ps and -122.0 ns. Its worst path is no longer an adder but an
unbuffered net of 66 fF into the peak unit's absolute-value stage, which
placement repair buffers.

Placement repair on that second run (the committed flow with
``GPL_TIMING_DRIVEN=0``, 560 s for the stage) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Delay-driven ABC
   * - WNS at placement
     - -47.2 ps
     - -22.8 ps
   * - TNS
     - -12.8 ns
     - -0.071 ns (5 endpoints)
   * - Instances after repair
     - 131,296
     - 140,542
   * - Cell area
     - 28,319 um2
     - 29,692 um2
   * - Utilization (floorplan check)
     - 45.7%
     - 45.1%
   * - SLVT share
     - 9%
     - 31%
   * - Scan chains
     - 794 or 795 flops
     - 808 or 809 flops

The five failing endpoints are all in the vectoring CORDIC of the phase unit:

.. code-block:: text

   u_phase/u_cordic_vector/y[323]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  827.36  850.19  -22.84 (VIOLATED)
   u_phase/u_cordic_vector/y[321]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  830.89  852.45  -21.56 (VIOLATED)
   u_phase/u_cordic_vector/x[178]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  838.60  848.13   -9.54 (VIOLATED)

Each CORDIC stage is a 36-bit add or subtract chosen by the sign of ``Y``,
which fans out to every bit of the stage. The next step is to register that
sign once more, or narrow ``X`` and ``Y`` to the 34 bits that the input range
needs. The SLVT share of 31% is within the limit of 35% but leaves little room
for the clock tree's repairs. The floorplan and scan check is clean on this
database. Congestion was not measured on this run.

