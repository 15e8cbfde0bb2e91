Sustained workload
==================

The ``workload`` run of the testbench sends one patch of 16 defocused points on
speckle with limit 3 and threshold 0, so that exactly three iterations run. It
was run by ``signoff run signoff/pga.toml --only lock,design,bench`` on the RTL.

.. code-block:: text

   cycle 84934: output 0 phase estimate received, 3 iterations, processing 80944 cycles
   FIGURE iteration_cycles 24706
   FIGURE rtw_latency_cycles 12

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - Iteration 1
     - 27,000 cycles
     - 21,727
   * - Iterations 2 and 3
     - 27,000 cycles
     - 24,706
   * - Read-to-write-back latency
     - 12 cycles
     - 12 (the shifted first stage; every other pass takes 11)
   * - Processing, last input beat to first output beat
     - 
     - 80,944 cycles, equal to the testbench's own count

The later iterations are 118 cycles under the budget of the specification
(24,824), which allowed 12 cycles for each drain where the sequencer uses 11
to 15. Iteration 1 has no phase estimate or correction. The margin to the
target is 8.5%.
