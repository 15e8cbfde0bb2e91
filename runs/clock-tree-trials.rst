Clock tree trials
=================

The first clock tree of the committed flow (commit ac6a4ba, stage ``cts``)
misses both clock limits of the specification. ``scripts/check_clock_tree.tcl``
reads it at SS with placement parasitics:

.. code-block:: text

   sinks 12979 (12969 flops, 10 macros) behind 793 tree cells and 8 clock gates
   insertion late 323.8 to 410.0 ps, mean 355.0 ps
   skew late 86.2 ps, early 75.7 ps, flops only late 78.4 ps
   FAIL insertion: 410.0 ps late insertion delay, over 350 ps
   FAIL skew: 86.2 ps skew over all sinks, over 80 ps

The expanded clock paths show where the time goes. The port net from the
``clk`` pin runs 68 um to the first buffer with only the SDC's BUFx4 driving
it (36 ps), and the trunk reaches the die centre at 108 ps. The eight clock
gates are ICGx1 cells, which take 45 to 75 ps to drive their gated trees. The
gate of ``u_network`` holds 3,886 registers and needs the deepest subtree, so
the builder pads every other branch to it with up to six delay buffers (about
85 ps). An SRAM clock pin loads 25 fF, as much as fifty flops, so the leaf that
the flow hangs it on slows to 70 or 75 ps, and the SRAMs and their neighbouring
flops are the latest sinks.

Three trials were run on the placed database of the same commit, each as a
clock tree alone (no timing repair) in a scratch copy of the stage script,
and read with the same check:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from the committed stage
     - Insertion (ps)
     - Mean (ps)
     - Skew (ps)
   * - committed
     - none
     - 323.8 to 410.0
     - 355.0
     - 86.2
   * - e1
     - BUFx24 at the ``clk`` pin, clock gates swapped to ICGx4 SLVT
     - 312.2 to 408.8
     - 344.9
     - 96.6
   * - e2
     - e1, with BUFx12f and BUFx16f only and a 30 um cluster diameter
     - 319.4 to 398.8
     - 359.7
     - 79.4
   * - e3
     - e2, with a BUFx16f of its own for each SRAM clock pin, fed from the
       level above the nearest leaf
     - 318.0 to 390.8
     - 359.8
     - 72.8

The third trial meets the skew limit, but no trial comes near 350 ps of
insertion, because the mean stays at 345 to 360 ps. The depth is set by the
largest gated domain and by the padding that balances the other branches to
it, not by the buffers. The next fix is in the RTL: split the network's clock
gate into one gate for each quarter of its registers, so that no gated
subtree is deeper than the register tree, and keep the e3 changes. These
trials were not carried into the full run, which uses the committed stage.
