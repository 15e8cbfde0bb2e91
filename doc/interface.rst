Pencader-PGA interface
======================

The engine has one clock, one synchronous reset, an AXI4-Stream input for
configuration and patches, an AXI4-Stream output for the refocused patch and the
phase-estimate packet, two flags, and the scan ports. Everything is sampled and
launched on the rising edge of ``clk``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - south
     - clock, 1.125 GHz in operation, 200 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset, active low
   * - ``s_axis_tdata``
     - in
     - 128
     - west
     - input data: four samples, sample ``i`` in bits ``[32i+31:32i]``
   * - ``s_axis_tuser``
     - in
     - 1
     - west
     - high on a configuration beat, low on a patch beat
   * - ``s_axis_tlast``
     - in
     - 1
     - west
     - last beat of a packet
   * - ``s_axis_tvalid``
     - in
     - 1
     - west
     - input beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - west
     - engine accepts a beat
   * - ``m_axis_tdata``
     - out
     - 128
     - east
     - output data
   * - ``m_axis_tuser``
     - out
     - 1
     - east
     - high on the beats of the phase-estimate packet
   * - ``m_axis_tlast``
     - out
     - 1
     - east
     - last beat of the patch and last beat of the phase-estimate packet
   * - ``m_axis_tvalid``
     - out
     - 1
     - east
     - output beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - east
     - receiver accepts a beat
   * - ``done``
     - out
     - 1
     - south
     - high for one cycle, the cycle after the edge that transfers the last
       beat of the phase-estimate packet
   * - ``error``
     - out
     - 1
     - south
     - high for one cycle when a malformed packet is dropped
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, 0 in operation
   * - ``scan_in``
     - in
     - 16
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - south
     - scan chain outputs, 0 until scan is inserted

A beat is transferred on a rising edge at which both ``tvalid`` and ``tready``
are high. While the engine is idle, out of reset and not holding a patch,
``s_axis_tready`` is high, whether or not a beat is offered. It stays high
while a packet is received or discarded. The engine holds ``m_axis_tdata``,
``m_axis_tuser`` and ``m_axis_tlast`` stable while ``m_axis_tvalid`` is high
and ``m_axis_tready`` is low, and never lowers ``m_axis_tvalid`` before the
beat is transferred, except by reset.

Input packets
-------------

The type of a packet is set by ``s_axis_tuser`` on its first beat.

A configuration packet is one beat with ``s_axis_tuser`` and ``s_axis_tlast``
high. It takes effect for the next patch and holds until the next valid
configuration packet or a reset.

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 50

   * - Bits
     - Field
     - Reset value
     - Meaning
   * - 3:0
     - ``limit``
     - 8
     - iteration limit, 1 to 8
   * - 7:4
     - ``floor``
     - 4
     - window floor code ``f``, 1 to 8: the window never narrows below
       ``2^f`` samples
   * - 23:8
     - ``threshold``
     - 16
     - convergence threshold on the mean absolute gradient, in units of
       1/65536 turn
   * - 127:24
     - reserved
     - 
     - ignored

A patch packet is 1,792 beats with ``s_axis_tuser`` low: line 0 words 0 to 63,
then line 1, up to line 27, with ``s_axis_tlast`` on the last beat only. Word
``w`` of a line holds samples ``4w`` to ``4w+3``.

Malformed packets
~~~~~~~~~~~~~~~~~

Each case below drops the packet and raises ``error``. Beats are still
accepted and discarded up to and including the next beat with ``s_axis_tlast``
high. A dropped configuration leaves the configuration as it was, and a dropped
patch leaves the engine idle. ``error`` is high for the one cycle after the
edge that transfers the beat named below.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Case
     - Beat
   * - configuration beat without ``s_axis_tlast``
     - the beat that ends the packet
   * - configuration with ``limit`` 0 or above 8, or ``floor`` 0 or above 8
     - the configuration beat
   * - patch with ``s_axis_tlast`` before beat 1,792
     - the beat with ``s_axis_tlast`` high
   * - patch without ``s_axis_tlast`` on beat 1,792
     - the beat that ends the packet
   * - beat with ``s_axis_tuser`` high inside a patch (a configuration
       inside a patch, which is not applied)
     - the beat that ends the packet

Output packets
--------------

After processing, the engine sends the refocused patch, 1,792 beats in the input
order with ``m_axis_tuser`` low and ``m_axis_tlast`` on the last beat. Then it
sends the phase-estimate packet of 34 beats with ``m_axis_tuser`` high and
``m_axis_tlast`` on the last beat:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Beat
     - Contents
   * - 0 to 31
     - total phase of bins ``8j`` to ``8j+7`` for beat ``j``, bin ``8j+i``
       in bits ``[16i+15:16i]``, 16 bits per turn
   * - 32
     - status
   * - 33
     - cycles of each iteration

Status beat:

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``iterations``
     - iterations run, 1 to 8
   * - 8
     - ``converged``
     - 1 if the loop stopped on the threshold
   * - 15:9
     - 
     - 0
   * - 31:16
     - ``mean_gradient``
     - mean absolute gradient of the last iteration after mean removal
   * - 63:32
     - ``processing_cycles``
     - T1 - T0, where T0 is the edge that transfers the last patch beat and
       T1 the first edge that samples ``m_axis_tvalid`` high
   * - 79:64
     - ``latency``
     - largest read-to-write-back latency of this patch, in cycles,
       saturating at 31
   * - 111:80
     - ``saturated``
     - samples of this patch clamped at any lane output, saturating at
       2^32 - 1
   * - 127:112
     - 
     - 0

Iteration beat: iteration ``i`` (1 to 8) takes bits ``[16i-1:16i-16]``, its
length in cycles saturating at 65,535. Iterations not run read 0.

Meeting requests
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - a beat offered while the engine processes or sends a patch
     - ``s_axis_tready`` is low from the transfer of the last patch beat, and
       configuration packets and the next patch wait. ``s_axis_tready`` rises
       three cycles after ``done``, and it is still low in the cycle in which
       ``done`` is high and in the two after it.
   * - back-pressure on the output
     - output stalls with its beat held; processing is finished by then, so
       nothing else waits
   * - gaps in the input stream
     - the patch is written as it arrives; processing starts after its last
       beat
   * - two passes on one bank
     - cannot happen: the schedule gives every bank one access a cycle, and
       an RTL assertion checks it
   * - reset during any transfer or pass
     - the packet in transfer is cut and the pass ends, and the next patch
       starts clean (see Reset timing)

Reset timing
------------

The minimum reset is two cycles of ``rst_n`` low. ``s_axis_tready`` and
``m_axis_tvalid`` are low from the cycle after the first edge that samples
``rst_n`` low, and a beat offered meanwhile waits. A beat can still be
transferred at that edge, and ``done`` or ``error`` can then pulse in the next
cycle for the packet that the beat ends. No beat is transferred after that
edge, so ``done`` and ``error`` never pulse for a packet that the reset cut.

If edge 1 is the first edge that samples ``rst_n`` high, ``s_axis_tready``
rises at edge 4, and edge 5 is the first that can transfer a beat.
``m_axis_tvalid`` stays low until the output of a new patch is ready. If the
sender goes on with an input packet that the reset cut, the engine takes the
rest as a new packet, which is malformed and dropped with an ``error`` pulse.
An output packet that the reset cut is never finished.
