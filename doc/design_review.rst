Design review
=============

The plan of Pencader-PGA was reviewed before design work by reviewers who had
only the requirements and the plan, and again later from the same two
documents. Each row is a fault that the review showed with a concrete case, the
fix now in the specification (or the reason for none) and the test or run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 38 10 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Correction multiply bin by bin across four lines: a word holds four
       bins and the banks have no write mask, so the word waits for its fourth
       bin and is written 14 to 15 cycles after its read, over the limit of 12.
     - serious
     - One word a cycle through the four lanes, each lane with the phasor of
       its own bin. The four phasors of a word are held for the same word of
       every line, so the phasor rate stays low. The path stays at 11.
     - bench run ``workload`` (``rtw_latency_cycles``); bank conflict
       assertion in the network
   * - 2
     - Shifted first stage with a peak off a word boundary: each shifted word
       needs two stored words, and with alternating lines the older one was
       read two cycles earlier, giving 13.
     - serious
     - The shifted first stage runs one line at a time at a full pair a cycle
       and keeps the previous read, so the older word is one cycle old and the
       path is 12.
     - bench run ``peaks`` (peaks at 1, 2 and 3 mod 4); ``rtw_latency_cycles``
   * - 3
     - Centring the peak at sample 128 multiplies bin ``k`` by ``(-1)^k``, so
       every gradient is half a turn plus the error. The wrapped values split
       between +32,700 and -32,700, their mean falls near 0 and the loop never
       converges.
     - serious
     - Half a turn is added to each gradient before the mean is taken.
     - model note on convergence; bench run ``converge``
   * - 4
     - Forward halving with ties toward plus infinity adds a quarter LSB per
       stage on the sum path. The unscaled inverse turns this into a spike of
       about 64 LSB at sample 0, and a round trip every iteration compounds
       it. Weak lines then find their peak on the spike.
     - serious
     - Halving rounds with ties to even (products keep ties toward plus
       infinity). The patch is kept as its scaled spectrum and only the
       incremental correction is applied to it.
     - model note (noise after one and eight iterations); bench runs
       ``weak`` and ``limit8``
   * - 5
     - Conjugate products rounded to Q1.15: the median windowed bin is about
       72 LSB and 98% of products round to 0, leaving noise in the gradient.
     - serious
     - Conjugate products leave the lane unrounded (Q2.30) and are summed at
       full width before the 32-bit saturating accumulation.
     - bench runs ``weak`` and ``workload``
   * - 6
     - Gate-level simulation starts the accumulator and phase macros random,
       so the first gradient and the total phase start from garbage, and a
       reset mid-iteration leaves partial sums for the next patch.
     - serious
     - The first accumulator pass of every iteration writes without reading,
       and the first iteration writes the total phase without reading it.
     - bench run ``reset_iteration``; gate simulation from random and all-ones
       starts (sign-off)
   * - 7
     - Synchronous reset during egress under back-pressure: a closed clock
       gate keeps ``m_axis_tvalid`` high and a stale beat through reset.
     - serious
     - ``pga_clock_gate`` is opened while its leaf reset is asserted, so one
       leaf reset cycle clears every register behind it.
     - bench run ``reset_egress``; four-state reset check
   * - 8
     - Full-scale input with I and Q both near full scale has a magnitude up
       to root two, so a forward stage overflows, and focusing raises peaks.
     - serious
     - Every lane output saturates at points that the model defines, and the
       status counts saturated samples.
     - bench run ``saturate``
   * - 9
     - A false path on ``scan_out`` removes the hold check of a clocked port,
       and ``scan_in`` without an input delay counts as asynchronous.
     - moderate
     - Both are timed in the functional mode with the south-edge figure of
       490 ps. Every chain begins and ends on registers near the south edge.
     - sign-off timing in both modes; floorplan and scan rule check
   * - 10
     - The first iteration had no correction sweep to hide its conjugate
       products under, which pushed one iteration to 27,484 cycles.
     - moderate
     - Every iteration does the same work, two transforms a line, and the
       budget is about 24,800 cycles without any overlap.
     - bench run ``workload`` (``iteration_cycles``)
   * - 11
     - Choosing the lane count by cell count could select two lanes, whose
       iteration time breaks the 27,000-cycle target.
     - moderate
     - The lane count is fixed at four (see row 16).
     - trial synthesis record
   * - 12
     - A four-bit timestamp wraps at 16, so a latency of 27 would read 11.
     - minor
     - Five bits, saturating at 31.
     - bench checks the status field
   * - 13
     - The limits set ``cells`` to twice the plan and give insertion delay and
       skew no goal.
     - moderate
     - No change to the limits. ``cells`` is a ceiling. The sign-off latency
       and skew figures leave out the SRAM clock pins, so the flow's own
       clock script measures both against 350 ps and 80 ps.
     - clock script in ``make signoff``; first full pass: 390.8 ps and 85.1 ps, both missed
   * - 14
     - A focused band-limited point at sample 100.25 is centred at 128.25.
       Each in-band pair gives -64 and the band-edge pair +16,320, so the
       sum over 256 pairs is 0, mean removal does nothing, and the integrated
       ramp moves the image by a quarter sample.
     - serious
     - The band-edge pair (bins 127 and 128) is left out of the mean, the
       convergence test and the integration, which runs from bin 128 round to
       bin 127.
     - bench run ``floor`` (second patch); model note
   * - 15
     - A patch with 8192 at samples 64 and 192 and 16384 at 128 gives exactly
       zero conjugate sums in half of the bins. With ``atan(0, 0) = 0`` these
       become half-turn gradients after the half turn is removed, and a
       focused patch is corrupted.
     - serious
     - An empty sum has a gradient of exactly zero after the half turn is
       removed, in the model and in the phase unit.
     - bench run ``floor`` (third patch); model note
   * - 16
     - At eight lanes the two single-port banks of a line feed only four
       lanes, and four lines in flight would need eight working lines. At two
       lanes the shifted first stage needs 13 cycles. Neither count meets its
       limits with this schedule.
     - moderate
     - The lane count is fixed at four.
     - specification, section Units
   * - 17
     - A reset of the minimum two cycles, with the sender sharing ``rst_n``:
       ``s_axis_tready`` is still high at the third edge after ``rst_n`` is
       first sampled low, where the ingress's leaf reset clears it, so the
       configuration beat offered after release is taken there and lost, and
       the patch runs at the reset configuration. On the output side
       ``m_axis_tvalid`` stays high for three edges and sends beats of the
       cut packet after ``rst_n`` has risen.
     - serious
     - The ingress and the egress keep their own copies of the reset tree's
       first two stages and hold ``s_axis_tready`` and ``m_axis_tvalid`` low
       from the first edge that samples ``rst_n`` low.
     - bench runs ``reset_ingress`` and ``reset_egress``, which judge both
       handshakes at every edge of each reset
   * - 18
     - The outline of 235.44 x 293.76 um came from an estimate that counted
       scan flops, taps and repair ahead of time: the synthesised cells
       (15,808 um2), taps (322 um2) and macros (12,289 um2) fill 42.5% of its
       core against the required 46%, and no check measured the start.
     - moderate
     - The outline is 231.12 x 276.48 um, 46.02% at the floorplan, and the
       floorplan check judges the start on the floorplan database.
     - floorplan check, rule ``start``, and its self-test on the old outline
