Unit interfaces
===============

This page fixes the signals between the units of ``pga``, so that each unit can
be written and tested on its own. Every module takes ``clk`` and its own leaf
reset ``rst`` (active high, synchronous) from ``pga_reset_tree``. A unit that
gates its clock also takes ``scan_en`` and instantiates ``pga_clock_gate``,
whose enable it holds high while ``rst`` is high. A "pulse" is high for one
cycle. Times are in cycles of ``clk``, counted from the cycle in which the
request is high.

Package and leaves
------------------

``pga_pkg`` holds ``LANES = 4``, the line, word and sample counts and the shared
types. ``pga_reset_tree #(.LEAVES(N))`` has ``rst_n`` in and ``rst[N-1:0]``
out. Leaves: 0 ingress, 1 egress, 2 peak, 3 sequencer, 4 network, 5 to 8 the
lanes, 9 reduce, 10 phase. The ingress and the egress also take ``rst_n``
itself, for their own copies of the tree's first two stages, which close the
stream handshakes three edges before their leaf arrives.

Wrappers
--------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Ports
   * - ``pga_bank_ram``
     - ``clk, ce, we, addr[7:0], wdata[127:0]`` in, ``rdata[127:0]`` out;
       holds ``fakeram_256x128 u_macro``
   * - ``pga_accum_ram``
     - the same with 64-bit data; holds ``fakeram_256x64 u_macro``
   * - ``pga_phase_ram``
     - the same with 32-bit data; holds ``fakeram7_256x32 u_macro``
   * - ``pga_clock_gate``
     - ``clk, enable, test_enable`` in, ``gated_clk`` out; holds the kit's
       integrated clock gate with ``test_enable`` on its scan enable

Read data is valid in the cycle after the one in which ``ce`` is high with
``we`` low, and unknown in a cycle after ``ce`` was low.

Ingress
-------

.. list-table::
   :header-rows: 1
   :widths: 35 10 55

   * - Signal
     - Dir
     - Meaning
   * - ``s_axis_*``
     - 
     - the input stream ports
   * - ``accept``
     - in
     - the sequencer is idle. After a well-formed patch the ingress keeps
       ``s_axis_tready`` low until ``accept`` has been low and is high again
   * - ``host_wr_en, host_wr_bank[2:0], host_wr_addr[7:0], host_wr_data[127:0]``
     - out
     - one bank write a cycle, registered
   * - ``obs_valid, obs_start, obs_end, obs_line[4:0], obs_word[5:0], obs_data[127:0]``
     - out
     - each patch word as it is written, for the peak search; ``obs_start``
       on word 0 and ``obs_end`` on word 63 of a line
   * - ``cfg_limit[3:0], cfg_floor[3:0], cfg_threshold[15:0]``
     - out
     - the configuration, registered
   * - ``patch_done``
     - out
     - pulse in the cycle after the edge that transfers the last beat of a
       well-formed patch
   * - ``error_pulse``
     - out
     - pulse when a malformed packet is dropped

Peak and address
----------------

.. list-table::
   :header-rows: 1
   :widths: 35 10 55

   * - Signal
     - Dir
     - Meaning
   * - ``obs_valid, obs_slot, obs_start, obs_end, obs_line[4:0]``
     - in
     - one observation: slot 0 or 1 keeps a running search each; ``obs_start``
       clears the slot before this data counts; ``obs_end`` stores the slot's
       result as the peak of ``obs_line`` once this data has counted
   * - ``obs_word_lo[5:0], obs_lo[127:0], obs_hi_valid, obs_word_hi[5:0], obs_hi[127:0]``
     - in
     - one or two words of samples with their word indices
   * - ``q_valid, q_line[4:0], q_op[5:0], q_window_log2[3:0]``
     - in
     - address query for operation ``q_op`` (0 to 32) of the shifted first
       stage of line ``q_line``, window width ``2^q_window_log2``
   * - ``a_word_lo[5:0], a_word_hi[5:0], a_rotation[1:0], a_mask_lo[3:0], a_mask_hi[3:0]``
     - out
     - registered answer in the next cycle: words ``(m + op) mod 64`` and
       ``(m + op + 32) mod 64`` to read, ``r``, and the window mask of output
       words ``op - 1`` and ``op + 31`` (bit ``i`` for sample ``i``)
   * - ``peak_index[7:0]``
     - out
     - the stored peak of ``q_line``, for the status and the bench

A stored peak is valid five cycles after the ``obs_end`` observation. The
answer uses the peak of ``q_line`` stored at the time of the query.

Phase unit
----------

.. list-table::
   :header-rows: 1
   :widths: 35 10 55

   * - Signal
     - Dir
     - Meaning
   * - ``start, first_iteration, threshold[15:0]``
     - in
     - start the phase estimate from the accumulators
   * - ``busy, finished, converged, mean_abs[15:0]``
     - out
     - ``finished`` pulses when every correction and total is written;
       ``converged`` and ``mean_abs`` hold from then until the next start
   * - ``acc_rd_en, acc_rd_addr[7:0]``
     - out
     - accumulator reads; the top gives the phase unit the accumulator port
       while ``busy`` is high
   * - ``acc_rd_data[63:0]``
     - in
     - the accumulator macro's read data
   * - ``ph_ce, ph_we, ph_addr[7:0], ph_wdata[31:0]``, ``ph_rdata[31:0]``
     - out, in
     - the phase macro port, given to the phase unit except while the egress
       is busy
   * - ``phasor_start``
     - in
     - pulse: produce the 64 phasor sets of the correction
   * - ``phasor_valid, phasor_data[127:0]``, ``phasor_ready``
     - out, in
     - set ``w`` holds the phasors of bins ``bitrev8(4w+i)``, phasor ``i`` in
       bits ``[32i+31:32i]`` with ``CR`` in the low half; a set is taken when
       valid and ready are both high

Egress
------

.. list-table::
   :header-rows: 1
   :widths: 35 10 55

   * - Signal
     - Dir
     - Meaning
   * - ``start``
     - in
     - pulse: send the patch and the phase-estimate packet
   * - ``host_rd_en, host_rd_bank[2:0], host_rd_addr[7:0]``
     - out
     - bank reads, registered
   * - ``host_rd_data[127:0]``
     - in
     - valid two cycles after ``host_rd_en``
   * - ``ph_rd_en, ph_rd_addr[7:0]``, ``ph_rd_data[31:0]``
     - out, in
     - phase macro reads, data in the next cycle
   * - ``status0[127:0], status1[127:0]``
     - in
     - the two status beats, stable from ``first_valid`` to ``done``
   * - ``m_axis_*``
     - 
     - the output stream ports
   * - ``busy, first_valid, done``
     - out
     - ``first_valid`` pulses in the first cycle with ``m_axis_tvalid`` high;
       ``done`` is the port

Core
----

The sequencer, network, lanes and reduction tree form the core and share the
operation record that travels with each bank operation. The network owns the
eight bank ports and muxes the host port (``host_en, host_we, host_bank,
host_addr, host_wdata``, ``host_rdata`` two cycles after a read) into them
while the sequencer is idle. The reduction tree owns the accumulator port
while the phase unit is not busy.
