Trial synthesis
===============

The first synthesis of the full engine, at four lanes, was made with the
flow's ``synth`` stage (Yosys with the Kogge-Stone adder map and ABC mapping
for delay at 889 ps, LVT flops, LVT, RVT and SLVT logic at the slow corner).
A second run left out the Kogge-Stone map to see how much of the count the
adders cause. A third used the delay-driven ABC script that the flow now
uses (see the record of the first placement), which adds buffers and upsized
gates and takes 550 s instead of 190 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Flops
     - Cell area (um2, macros included)
   * - Kogge-Stone adders (flow default)
     - 112,000
     - 12,711
     - 25,890
   * - Yosys default adders
     - 102,668
     - 12,711
     - 25,173
   * - Kogge-Stone adders, delay-driven ABC script (flow now)
     - 127,559
     - 12,711
     - 27,620

The ten macros take 12,289 um2. The largest units are:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - ``pga_network``
     - 22,541
   * - ``pga_peak_addr``
     - 18,133
   * - ``pga_lane``, each of four
     - 10,207
   * - ``pga_cordic_vector``
     - 9,499
   * - ``pga_egress``
     - 5,201
   * - ``pga_cordic_rotate``
     - 5,164

The count is about twice the planned 52,000. It stays under the limit of
1.5 times the ``cells`` ceiling that sign-off applies to the synthesised
netlist, but the plan's figure is missed. Most cells are two-input XOR and
XNOR gates of the multipliers, the sixteen squarers of the peak search and the
CORDIC adders, and ABC's delay mapping at the full clock rate duplicates much of
that logic. Leaving out the Kogge-Stone map saved 8%.

The lane count was not varied. The schedule of the specification exists only
for four lanes (the specification, section Units), so counts at two and eight
lanes would describe designs that cannot meet their limits. LANES stays at
four, and the cell count is to be brought down in the units themselves: a
shared squarer array in the peak search, narrower CORDIC datapaths, and a
look at the network's multiplexers.
