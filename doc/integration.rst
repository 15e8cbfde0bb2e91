Pencader-PGA integration
========================

``pga`` is one flat ASAP7 hard macro of 231.12 by 276.48 um with a single
clock, ``clk``, built for 1.125 GHz (889 ps) at SS, 0.63 V, 100 C. It sits
between the backprojection engine, which feeds its input stream on the west
edge, and the NoC bridge, which takes its output stream on the east edge.
The clock, reset, flags and scan pins are on the south edge. Every figure
below comes from the build of release 1.1 and of the committed hand-off
views, run N of the thirteenth pass finished in the fourteenth pass (runs:
thirteenth and fourteenth pass), unless another run is named. It is not
signed off: the project's clock tree check fails on insertion delay at SS
(385.2 ps against 350 ps; see Clock), and the release build was not one
clean ``make signoff``. Release 1.0 (doc: release 1.0) has the old outline
and the old reset behaviour at the stream ports.

Views
-----

The hand-off folder of the build holds the views below. The small ones are
also committed under ``handoff/``, and ``make handoff-views`` rebuilds them
from the final database and compares them byte for byte. Each committed view
begins with a line that names its generator.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Content
   * - ``pga.lef``
     - abstract with the outline, the signal and supply pins and the
       obstructions
   * - ``pga_slow.lib``, ``pga_fast.lib``
     - timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C) for the
       late paths, written by OpenSTA from the final database and its
       extracted parasitics, with the block's derate shares on the setup and
       hold arcs
   * - ``pga_slow_early.lib``, ``pga_fast_early.lib``
     - the same models for the early paths, with early clock-to-output arcs
   * - ``func.sdc``, ``shift.sdc``
     - the block's constraints of the functional and the scan shift mode
   * - ``clock_arrivals.csv``
     - clock arrival at the registers of each port group, at SS and FF
   * - ``pga.gds``
     - layout, with the SRAMs as empty cells to be filled from their own
       views
   * - ``pga.v``
     - final netlist without fillers, with taps and tie cells
   * - ``pga_logical.v``
     - final netlist without the physical-only cells (taps, fillers, decaps)
   * - ``pga_physical.v``
     - final netlist with every cell and the supply pins, for LVS
   * - ``pga.spef``
     - extracted parasitics of the final database

Outline and pins
----------------

The outline is 231.12 by 276.48 um with its origin at the lower left corner,
and the LEF places the macro at ``FOREIGN pga 0 0``. The block keeps its cells
and rows 2.16 um inside the outline, so the core is 226.8 by 272.16 um. All
signal pins are 0.024 by 0.24 um shapes that touch the outline. The outline,
the core and the pin positions below were read from the floorplan database of
run N of the thirteenth pass.

.. list-table::
   :header-rows: 1
   :widths: 12 36 8 44

   * - Edge
     - Pins
     - Layer
     - Position (um)
   * - west
     - ``s_axis_tdata[0:127]``
     - M4
     - y = 30.204 for bit 0 up to 246.3 for bit 127, at a pitch of 1.632
       or 1.68 on a 0.048 um grid, with bits 0 to 63 below the control
       pins and 64 to 127 above
   * - west
     - ``s_axis_tlast``, ``s_axis_tready``, ``s_axis_tuser``,
       ``s_axis_tvalid``
     - M4
     - y = 135.756, 137.436, 139.068 and 140.7
   * - east
     - ``m_axis_tdata[0:127]``
     - M4
     - the same y positions as the input stream, bit for bit
   * - east
     - ``m_axis_tlast``, ``m_axis_tready``, ``m_axis_tuser``,
       ``m_axis_tvalid``
     - M4
     - y = 135.756, 137.436, 139.068 and 140.7
   * - south
     - ``error``, ``scan_en``, ``clk``, ``rst_n``, ``done``
     - M5
     - x = 112.572, 114.06, 115.548, 117.084 and 118.572
   * - south
     - ``scan_in[i]``, ``scan_out[i]``
     - M5
     - one pair a chain, from x = 8.652 for ``scan_in[0]`` to 222.492 for
       ``scan_out[15]``, each ``scan_out[i]`` 1.2 um east of ``scan_in[i]``
   * - north
     - none
     -
     -

Supplies and grid
-----------------

``VDD`` and ``VSS`` are the block's only supply pins. Each is eleven vertical
M9 straps, 1.6 um wide at a pitch of 21.6 um, from y = 2.151 to 274.329 um.
``VSS`` straps start at x = 4.06 um and ``VDD`` straps at x = 7.26 um. These
straps were read from the power grid database of run N of the thirteenth
pass, where the M5 to M8 straps keep the pitches given below. The top must
land its own M9 supply straps on these shapes, at the same positions and
width. The block's static drop was computed with ideal supplies at exactly
these 22 shapes, so a top grid that feeds fewer of them or through a weaker
path adds its own drop to the block's figures.

Inside, M1 and M2 rails follow the rows, M5 and M6 straps run at a 5.4 um
pitch (the M5 straps cross every SRAM to reach its M4 supply pins), and M7,
M8 and M9 form a mesh at a 21.6 um pitch. M8 and M9 carry only power.

Keep-outs
---------

The LEF obstructs M1 to M9 and the threshold-voltage layers from y = 0 to
274.343 um over the full width, so the top may not route over the block on
any layer and reaches it only at the pins. A strip of 2.14 um along the north
edge is left open by the abstract writer: both figures were read from the
committed abstract. The writer obstructs every occupied layer over the
bounding box of the block, which ends at the top of the ``VSS`` M5 straps,
0.023 um above the core. The block has no cells in the strip, but whether
its layout holds no shape there was not checked, so the top should treat
the whole outline as blocked. The LEF gives
no halo. The block itself keeps 2.16 um between its outline and its rows.

Clock
-----

``clk`` enters on M5 at x = 115.548 um (run N) on the south edge and drives a
buffered tree of 831 cells through 10 to 16 levels to 12,964 flops and the ten
SRAM clock pins. The pin presents 1.92 to 2.50 fF to the top's tree
(pins and wire of the port net). The block was timed with a
``BUFx4_ASAP7_75t_R`` driving every input, ``clk`` included, and no other
input transition. That cell gives the clock 17.5 to 19.4 ps of transition at
the port net's load at SS and 8.7 to 10.0 ps at FF, and with the port net it
takes 5.6 ps (late) of every arrival at SS and 3.1 ps at FF.

The insertion delay at SS is 321.8 to 385.2 ps (late, from the clock edge at
the pin), over the target of 350 ps, which stands open in the pending list.
The skew over all sinks is 63.4 ps, within the target of 80 ps.

The clock arrival table gives, for each port group and for all flops
together, the earliest, mean and latest arrival, late and early, at SS and
FF. Its rows for the ``clk`` port net give the driving cell's share. At SS,
the block captures the input stream at a mean of 365.8 ps late and launches
the output stream at 343.7 ps. The port budgets below count from the budget
reference register, the flop whose arrival (350.4 ps late and 301.5 ps early
at SS) lies nearest the mean over all flops. The table names the flop that a
session of one corner chooses. A session that times both corners at once, as
the flow's stages do, chooses another flop near the mean. A neighbour whose
registers see the clock at the reference arrival, less the driving cell's
share, gets the budgets as stated. A neighbour register clocked later than
that loses the difference from the input budget when it launches into the
block, and gains it on the output budget when it captures from the block.

Port budgets
------------

The budgets are the block's constraints in the functional mode, counted from
the clock arrival at the budget reference register. An input budget is the
time that the neighbour may take to bring a signal to the pin. An output
budget is the time that the neighbour needs from the pin to its capturing
register, setup included. The block's SDC finds the reference register with
a procedure of the sign-off command, which a top that holds only the model
cannot run, so the top takes the budgets from this table.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Edge
     - Input, max / min (ps)
     - Output, max / min (ps)
   * - ``s_axis_tdata``, ``tuser``, ``tlast``, ``tvalid``, ``tready``
     - west
     - 355 / 0
     - 355 / 0
   * - ``m_axis_tdata``, ``tuser``, ``tlast``, ``tvalid``, ``tready``
     - east
     - 445 / 0
     - 445 / 0
   * - ``done``, ``error``
     - south
     -
     - 490 / 0
   * - ``rst_n``, ``scan_in``
     - south
     - 490 / 0
     -
   * - ``scan_out``
     - south
     -
     - 490 / 0

Every budget is met at SS. ``m_axis_tready`` has the least margin: its
paths to the load enables of the output registers meet the 445 ps input
budget with 2.6 ps to spare.

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF.
The clock carries 27 ps of setup and 8 ps of hold uncertainty. Cell and net
delays are derated by 5% each way, and the SRAM arcs by 10%. In the scan shift
mode every port has 1000 ps each way at 200 MHz.

Timing models
-------------

Each corner has two models: ``pga_slow.lib`` and ``pga_fast.lib`` for the
maximum (late) paths, ``pga_slow_early.lib`` and ``pga_fast_early.lib`` for
the minimum (early) paths. A top reads them as it reads any cell's late and
early views, for example ``read_liberty -max pga_slow.lib`` and
``read_liberty -min pga_slow_early.lib`` in OpenSTA. OpenSTA writes each
corner's model in a session of its own, from the final database with its
extraction and from the functional SDC without its ``set_driving_cell`` and
``set_load``: the writer counts the clock port's driving cell into every arc
and the SDC's load into the output arcs, whose tables then add the top's own
load a second time.

The writer sets the SDC's derates aside and gives each output one
clock-to-output arc, the late one. The flow completes the models in two
ways (``scripts/model_derates.py``):

* Setup and hold. A top's derates scale delay arcs but not checks, so each
  input's setup and hold arcs carry the block's own derate share: the
  difference between the block's derated and underated figures at that pin,
  22 to 36 ps at SS.
* Early clock-to-output. The early models' arcs are the late arcs moved, per
  transition, by the block's underated early arrival less its late one at
  that pin, -17 to -52 ps at SS.

The clock-to-output arcs are underated. The top applies its own cell derate
to them, as to any cell; with the block's 5% each way it reads the block's
own derated figures.

The hand-off trial (``make handoff-trial``) times the LEF and both models of
a corner in a small wrapper with OpenSTA and compares them with the block's
own extracted timing at the same pins. The wrapper puts a neighbour register
on five input stream pins, ``s_axis_tready``, four output stream pins,
``m_axis_tready``, ``done``, ``error`` and ``rst_n``, clocks each neighbour at
its group's mean arrival from the table less the driving cell's share, and
drives and loads the pins as the budgets assume. It carries the block's clock
uncertainty and global derates, as a top with the same sign-off rules would.
Each figure is counted from the clock edge at the ``clk`` pin, and the
block's own is timed without a driving cell, as the models are written. The
LEF and the models agree on all 301 signal pins.

On run M's final database all 28 figures at SS and all 28 at FF lie within
the tolerance of 3 ps: setup and hold within 0.1 ps, clock-to-output within
0.5 ps (run L's gave the same). The tolerance covers the models' rounding and the interpolation of
their load tables and stays well below the 10 ps of hold margin that the
flow repairs to. The trial's self-test moves one clock-to-output arc of the
SS model by 20 ps and sees the trial fail on that figure alone.

The setup and hold shares are measured on the block at the SDC's input
transition, at the same pins that the trial then reads, so at those pins the
trial checks that the shares reach the arcs, not an independent figure. The
clock-to-output figures rest on the writer's arcs, the top's derates and the
early shifts, and are independent of the block's derated figures. At other
input transitions and loads the shares are constant offsets on the writer's
tables, which was not checked against the block.

The models also list ``VDD`` and ``VSS`` as plain input pins, where the LEF
has them as supply pins.

Reset
-----

``rst_n`` is synchronous and active low, and must stay low for at least two
clock cycles. It is retimed at the south edge and reaches each unit through a
second stage and a leaf register, three edges after it is first sampled low.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - During and after reset
   * - ``s_axis_tready``, ``m_axis_tvalid``, ``done``, ``error``
     - as given in the interface description, section Reset timing. The
       handshakes close at the first edge that samples ``rst_n`` low, so a
       neighbour may share ``rst_n`` with the engine or run through its
       reset.
   * - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``
     - not reset, and meaningful only while ``m_axis_tvalid`` is high
   * - ``scan_out``
     - driven by the last flop of its chain in both modes, so it toggles in
       operation

A reset ends any transfer or pass, and the configuration returns to its
reset values. The SRAMs are not reset and need no initial contents.

Scan
----

Full scan uses 16 chains of 810 flops each, 12,960 in all. Chain ``i`` runs
from ``scan_in[i]`` to ``scan_out[i]``. ``scan_en`` is held at 0 in
operation and at 1 in the shift mode, where the clock runs at 200 MHz and
every clock gate passes it. The chains are stitched by location after
placement. The flops, sorted from west to east, fall into 16 equal vertical
strips, and chain ``i`` takes the ``i``-th strip from the west. Inside its
strip a chain climbs the west half of each clock-gate domain in turn and comes
back down the east halves, so it starts and ends next to its pins on the
south edge. The order of every flop is in the final database and the physical
netlist.

SRAMs
-----

The block holds ten SRAM macros: eight ``fakeram_256x128`` banks, one
``fakeram_256x64`` accumulator and one ``fakeram7_256x32`` phase memory. Only
a typical Liberty view exists for them, which both corners read, so their
arcs carry a derate of 10% each way and every figure that rests on them is an
estimate. The derate shares on the models' setup and hold arcs are measured
with every derate of the SDC, the SRAMs' included. The clock-to-output arcs
are underated and take the top's derate instead.

Power and static drop
---------------------

At TT in the functional mode, over the sustained workload of 75,648 ns, the
block takes 114.0 mW, of which 49.9 mW is in the SRAMs and 15.1 mW in the
clock network. Leakage is 1.86 mW. The static drop, with ideal supplies at the
22 M9 pin shapes, is 1.80% (12.6 mV) on ``VDD`` and 1.28% (8.96 mV) on
``VSS``, against a limit of 3%. The activity comes from a simulation without
cell delays, so glitch power is left out, and the SRAMs count only the power
that their views and the sign-off limits give them.

What was not checked
--------------------

* The models' figures at the ports outside the trial's 14 pins, and the scan
  pins in either mode; and the models at other input transitions and loads
  than the budgets assume.
* The netlists' connectivity against the final database. For run J the logical
  netlist was read into OpenSTA, where it links against the SS views with
  143,493 instances and no warning, and the physical one into OpenROAD with
  the abstracts of the kit, where it holds the same 1,269,230 instances with
  the same masters as the final database. No LVS was run with either.
* A top-level DRC or LVS with the abstract, the GDS or the physical netlist.
* Flat timing of the block inside a top. A top that times the block flat
  may read hold inside it a few picoseconds worse than the block alone.
* Whether any output path passes an SRAM, whose 10% derate the
  clock-to-output arcs would leave to the top's derate of 5%.
* Whether the layout holds any shape in the open north strip of the abstract.
* Timing at TT, and the shift mode's models (the models are of the
  functional mode).
