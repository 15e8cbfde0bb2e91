Verification plan
=================

The engine is checked against the bit-exact reference model in ``model/``. The
model generates each test case into ``tests/cases/``, and the self-checking
top-level testbench ``tb/pga_tb.sv`` drives the input beats and compares every
output beat with the model's. The testbench is written from the specification
and the interface description, not from the RTL.

Case files
----------

``model/gen_cases.py`` writes two files for each case ``NAME``:

* ``tests/cases/NAME.in.hex``: the input beats in order, one per line
* ``tests/cases/NAME.out.hex``: the expected output beats in order

Each line is 33 hexadecimal digits for ``$readmemh`` into a 132-bit word:
bit 129 is ``tuser``, bit 128 is ``tlast`` and bits 127:0 are ``tdata``. The
first lines are ``//`` comments that name the generator and the case. A file
that holds several packets simply lists them in order, so a case may hold
several configurations and patches, and the output file then holds one output
(patch plus phase-estimate packet) for each well-formed patch.

The expected status beats carry the model's values in every field that the
model defines. The testbench masks ``processing_cycles`` and ``latency`` in
beat 32 and the whole of beat 33, and checks them as follows:

* ``processing_cycles`` equals T1 - T0 as the testbench counts them, where T0
  is the edge that transfers the last patch beat and T1 the first edge that
  samples ``m_axis_tvalid`` high
* ``latency`` is at least 11 and at most 12
* each iteration length is not zero for the iterations run, zero after them,
  and their sum is below ``processing_cycles``

The testbench also counts the malformed packets it sends and checks one
``error`` pulse for each, and one ``done`` pulse for each output.

Around every reset the testbench requires ``s_axis_tready`` and
``m_axis_tvalid`` to be low from the edge after ``rst_n`` is first sampled low
until two edges after it is first sampled high. It counts a beat transferred at
any edge, so a beat taken while a port should be closed is not offered again
and fails the run. At the first edge that samples reset and the three after
it, where ``done`` and ``error`` may stay live, a pulse needs a transferred
beat that ended its packet. Every image packet must hold 1,792 beats and
every phase-estimate packet 34.

Runs
----

Each run is one ``+test=NAME`` of the testbench, with a watchdog.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Purpose
   * - ``workload``
     - sustained workload: defocused point targets on speckle with a known
       quadratic phase error, limit 3 and threshold 0 so that exactly three
       iterations run; prints ``FIGURE iteration_cycles N`` (the longest
       iteration from the status beat) and ``FIGURE rtw_latency_cycles N``,
       and gives the activity for power
   * - ``converge``
     - random phase error on point targets, limit 8, a threshold that is
       reached before the limit
   * - ``peaks``
     - limit 1; lines with their peak at samples 0, 255, 1, 2, 3 and 5 mod
       4 cases, and lines with equal peaks (lowest index wins), then a patch
       of equal peaks whose components are runs of ones, so that the
       magnitude carries through most of its bits
   * - ``limit8``
     - limit 8, threshold 0, window floor code 1 (two samples)
   * - ``floor``
     - window floor code 8 (full width in every iteration), limit 2; then a
       focused band-limited point at sample 100.25 with no phase error, which
       must stay in place, and the patch whose half of the conjugate sums are
       exactly zero
   * - ``weak``
     - weak speckle with a few targets
   * - ``saturate``
     - full-scale input, with the saturation count checked
   * - ``malformed``
     - configuration without ``tlast``, out-of-range limit and floor, a patch
       with early ``tlast``, one without ``tlast``, a configuration inside a
       patch, then a good configuration and patch
   * - ``stalls``
     - random gaps on the input and long back-pressure on the output
   * - ``reset_ingress``
     - reset at its minimum length in the middle of a patch, a beat offered in
       the first cycle after release, then a full patch. A second reset comes
       near the end of a patch while a sender outside the reset goes on
       offering beats. The patch's last beat waits for ``s_axis_tready`` and
       is dropped as a malformed patch before a full patch.
   * - ``reset_iteration``
     - reset at its minimum length during the conjugate products of the
       first iteration, then a new patch
   * - ``reset_egress``
     - reset at its minimum length during egress with ``m_axis_tready`` held
       low, a beat offered in the first cycle after release, then a new patch.
       A reset while idle follows, after which a sender that shares the reset
       offers limit 1, floor 4 and threshold 0 at the third edge and then a
       patch. Another reset comes during egress with ``m_axis_tready`` held
       high, and the image packet of the next patch must be 1,792 beats. The
       last reset comes at the edge that sends the status beat, and the
       iteration beat, still waiting, must raise no ``done``.
