Pencader-PGA specification
==========================

Pencader-PGA is the phase-gradient autofocus engine of the sonar imaging SoC.
It receives a patch of 28 range lines by 256 azimuth samples from the
backprojection engine, estimates the residual azimuth phase error with the
phase-gradient autofocus loop, corrects the patch and returns the refocused
patch and a phase-estimate packet to the NoC bridge. It is one flat ASAP7 hard
macro, level ``pga``, closed at 1.125 GHz (889 ps) at SS, 0.63 V, 100 C, with
about 143,000 placed cells and ten SRAM macros (see Size).

The ports, packets and status fields are in the interface description
(*Pencader-PGA interface*). This document covers what the engine computes, how
the work is scheduled on the storage, and how the block is built.

Operation
---------

A patch arrives as an image. The engine keeps it in the sample banks and runs
the autofocus loop on it:

1. On each line it finds the brightest sample, shifts the line circularly so
   that this sample lands on sample 128, and windows it. The window starts at
   the full 256 samples and halves each iteration down to the configured floor.
2. It takes the 256-point azimuth transform of each windowed line.
3. It sums the conjugate products of adjacent bins over all 28 lines.
4. It turns each sum into a phase gradient, removes the mean (the linear
   term), integrates, and multiplies the stored spectrum of every line by the
   conjugate of the integrated phase.

The loop stops when the mean absolute gradient, after mean removal, is under
the configured threshold, or when the configured iteration limit (at most 8) is
reached. The correction found by the last iteration is always applied. The
patch is then transformed back to an image and streamed out, followed by the
phase-estimate packet.

The patch is kept as its scaled spectrum after the first iteration. Each
later iteration corrects the stored spectrum in place and rebuilds the image of
each line in a working line when it needs it, so the patch sees one
quantisation of its spectrum and one rounded multiply per iteration instead of a
full round trip.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Unit
     - Module
     - Function
   * - Ingress
     - ``pga_ingress``
     - AXI4-Stream slave, packet check, configuration, patch writes at one
       word a cycle, peak samples to the peak unit
   * - Peak and address
     - ``pga_peak_addr``
     - Brightest sample of each line, then the shifted and windowed read
       addresses, sample rotation and window mask of the first forward stage
   * - Sequencer
     - ``pga_sequencer``
     - Iteration sequencer: pass and stage schedule, bank read addresses,
       status counters
   * - Permutation network
     - ``pga_network``
     - Bank-pair channel registers, gather of two words from eight banks,
       sample permutation, scatter and write-back
   * - Butterfly lanes
     - ``pga_lane`` (4)
     - Radix-2 butterfly with one complex multiplier: twiddle, correction,
       conjugate product
   * - Reduction tree
     - ``pga_reduce``
     - Sums the lanes' conjugate products for one bin and accumulates into
       ``u_accum_ram`` with saturation
   * - Phase unit
     - ``pga_phase``
     - CORDIC arctangent and sine/cosine, mean removal, integration,
       convergence test, correction phasors
   * - Egress
     - ``pga_egress``
     - AXI4-Stream master: refocused patch, then the phase-estimate packet
   * - Reset tree
     - ``pga_reset_tree``
     - Retimes ``rst_n`` and fans it out through pipelined leaves

The iteration sequencer sits in its own module next to the network, because it
drives the bank addresses at the centre of the die. The phase unit keeps the
arithmetic of the phase estimate and tells the sequencer when it is done.

The number of lanes is fixed at four (``pga_pkg::LANES``). The storage map gives
each line one bank pair, and a bank pair can deliver two words a cycle, which
feeds exactly four radix-2 butterflies. Eight lanes would need four lines in
flight, with four image and four spectrum lines, but only four working lines
exist. With two lanes the four butterflies of a word pair take two cycles, so
the shifted first stage would need 13 cycles from its older read to the
write-back. Neither count meets its limits without another schedule, so the
trial synthesis is made at four lanes only.

Storage
-------

A sample is 32 bits: I in bits 15:0 and Q in bits 31:16, both signed Q1.15. A
word holds four consecutive azimuth samples of one line, sample ``4w+i`` in
bits ``[32i+31:32i]``, so a line is 64 words. Lines 0 to 27 are the patch and
lines 28 to 31 are the working lines W0 to W3.

Word ``w`` of line ``L`` is stored in bank ``2*(L mod 4) + parity(w)``, where
``parity(w)`` is the XOR of the six bits of ``w``, at address
``32*(L div 4) + (w div 2)``. A line lives in one bank pair (banks ``2j`` and
``2j+1`` with ``j = L mod 4``). The two words of any butterfly pair, ``w`` and
``w XOR 2^b``, have opposite parity and so sit in different banks of the pair,
and word ``w`` of four neighbouring lines sits in four different pairs. For
example word 5 (parity 0) of line 6 is in bank 4 at address 34, and word 7
(parity 1) of line 6 is in bank 5 at address 35.

.. list-table::
   :header-rows: 1
   :widths: 22 8 40 30

   * - Macro
     - Count
     - Use
     - Instance
   * - ``fakeram_256x128``
     - 8
     - sample banks
     - ``u_bank_ram[0]`` to ``u_bank_ram[7]``
   * - ``fakeram_256x64``
     - 1
     - gradient accumulator of each bin, I in bits 31:0, Q in 63:32
     - ``u_accum_ram``
   * - ``fakeram7_256x32``
     - 1
     - per bin: this iteration's correction phase in bits 15:0, total phase
       in bits 31:16
     - ``u_phase_ram``

Each macro sits behind its wrapper (``pga_bank_ram``, ``pga_accum_ram``,
``pga_phase_ram``). The views are single-port with no write mask and read data
valid after the clock edge that latches the address. Only a typical Liberty view
exists, so macro timing carries a 10% derate and every figure that rests on it
is an estimate. The SRAMs are not reset. Nothing reads a word of the current
patch that it has not written first: the first accumulator pass of an iteration
writes without reading, and the first iteration writes the total phase without
reading it.

Arithmetic
----------

The reference model (``model/pga_model.py``) defines every rounding point and
the RTL matches it bit for bit. The rules are:

* ``sat16(v)`` clamps to -32768..32767 and ``sat32(v)`` to the 32-bit range.
* ``rnd(v, k) = floor((v + 2^(k-1)) / 2^k)``: rounding to nearest with ties
  toward plus infinity, used for every product.
* ``half(v) = floor(v/2) + (v mod 2) * (floor(v/2) mod 2)``: halving with
  ties to even, used for the sum path of the forward transform.
* Phase is 16 bits per turn. ``wrap16`` reduces modulo 2^16 into -32768..32767.

Twiddles are ``W[e] = (round(32767 cos(2 pi e/256)), round(-32767 sin(2 pi e/256)))``
for ``e = 0..127``. The table is generated by ``model/gen_tables.py`` into
``rtl/pga_twiddle_rom.sv``.

Forward transform
~~~~~~~~~~~~~~~~~

The forward transform is a radix-2 decimation-in-frequency transform in place,
with stage distances ``D = 128, 64, ..., 1`` samples. At each stage, for every
block base ``b0`` (a multiple of ``2D``) and ``j = 0..D-1``, with
``a = x[b0+j]``, ``b = x[b0+j+D]`` and ``e = j*128/D``:

* ``x[b0+j] = (sat16(half(ar+br)), sat16(half(ai+bi)))``
* ``d = a - b`` (17 bits), ``x[b0+j+D] = (sat16(rnd(dr*WRe - di*WIe, 16)), sat16(rnd(dr*WIe + di*WRe, 16)))``

Each stage scales by one half, so the transform carries 1/256. The result is in
bit-reversed order: position ``n`` holds bin ``bitrev8(n)``.

Inverse transform
~~~~~~~~~~~~~~~~~

The inverse undoes the forward stages in reverse order, ``D = 1, 2, ..., 128``,
and does not scale. With ``p = x[b0+j]``, ``q = x[b0+j+D]``:

* ``t = (rnd(qr*WRe + qi*WIe, 15), rnd(qi*WRe - qr*WIe, 15))`` (``q`` times the
  conjugate twiddle, kept at 17 bits)
* ``x[b0+j] = sat16(p + t)`` and ``x[b0+j+D] = sat16(p - t)``, per component

It takes the bit-reversed spectrum back to a natural-order image.

Correction and conjugate products
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The correction multiplies the stored sample of bin ``k`` by its phasor
``C = (CR, CI)``: ``y = (sat16(rnd(xr*CR - xi*CI, 15)), sat16(rnd(xr*CI + xi*CR, 15)))``.

The conjugate product of bin ``k`` is ``P = X[k] conj(X[k-1])`` with indices
modulo 256: ``Pr = Xr[k] Xr[k-1] + Xi[k] Xi[k-1]`` and
``Pi = Xi[k] Xr[k-1] - Xr[k] Xi[k-1]``, 33 bits each and not rounded (Q2.30).
The two lines of a line pair are summed at full width and accumulated as
``G[k] = sat32(G[k] + PA + PB)`` per component. The first line pair of an
iteration writes ``G[k] = sat32(PA + PB)`` without reading. The accumulator
keeps the binary point of the product, Q2.30.

Every lane output saturates (forward, inverse and correction). The status
counts each saturated sample once: a sample whose I or Q, or both, was clamped.
Inputs with ``|I| + |Q| <= 32767`` on every sample give no saturation in the
first forward transform. Focusing raises peaks, so a patch whose focused image
would exceed full scale saturates in the final inverse transform and reports it.

Peak, shift and window
~~~~~~~~~~~~~~~~~~~~~~

The peak of a line is the sample with the largest ``I^2 + Q^2`` (32-bit
unsigned), the lowest index on a tie. In the first iteration it is taken from
the input image, and in later iterations from the image that the inverse
transform rebuilds. With peak ``p`` the shift is ``s = (p - 128) mod 256`` and
the shifted line is ``y[n] = x[(n + s) mod 256]``, so ``y[128] = x[p]``.

The window width of iteration ``i`` (from 1) is ``Wi = max(256 >> (i-1), 2^f)``,
where ``f`` is the configured floor code (1 to 8, floor 2 to 256 samples).
Samples ``128 - Wi/2 <= n <= 127 + Wi/2`` are kept and the others are zeroed.

Phase estimate
~~~~~~~~~~~~~~

The gradient of bin ``k`` is ``d[k] = wrap16(atan(G[k]) + 32768)``. Centring the
peak at sample 128 multiplies bin ``k`` by ``(-1)^k``, so every conjugate
product carries half a turn, which is removed here. An empty sum, ``G[k] =
(0, 0)``, gives ``d[k] = 0`` exactly.

The pair across the band edge, bins 127 and 128 (``k = 128``), is left out of
the mean, the convergence test and the integration. The differences of one line
round its circle always add up to whole turns, so a mean over all 256 pairs
could only remove whole-sample shifts. With the edge pair out, a sub-sample
shift shows as a true linear term and is removed.

* ``mean = floor(((sum of d[k] for k != 128) * 257 + 32768) / 65536)``, close to
  the sum over 255
* ``r[k] = wrap16(d[k] - mean)`` for ``k != 128``
* ``phi[128] = 0``, then ``phi[k] = wrap16(phi[k-1] + r[k])`` for
  ``k = 129, ..., 255, 0, ..., 127``
* ``mean_abs = floor(((sum of |r[k]| for k != 128) * 257 + 32768) / 65536)``
* the loop has converged when ``mean_abs < threshold``
* the correction of bin ``k`` is ``phi[k]``, its phasor is ``exp(-j phi[k])``,
  and the total phase becomes ``phi[k]`` in the first iteration and
  ``wrap16(total[k] + phi[k])`` after

``atan`` is a vectoring CORDIC on the 32-bit components, with 14 iterations and
the table ``A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1``
(``round(65536 atan(2^-i) / 2 pi)``). With ``X = Gr``, ``Y = Gi``, ``Z = 0``: if
``X < 0`` then ``X, Y, Z = -X, -Y, 32768``. Then for ``i = 0..13``, using the
old ``X`` and ``Y`` and arithmetic shifts: if ``Y >= 0``,
``X, Y, Z = X + (Y >> i), Y - (X >> i), Z + A[i]``, otherwise
``X, Y, Z = X - (Y >> i), Y + (X >> i), Z - A[i]``. The result is ``Z`` modulo
2^16. ``X`` and ``Y`` need 36 bits.

The phasor ``exp(-j phi)`` comes from a rotating CORDIC with the same table on
``theta = wrap16(-phi)``. If ``theta > 16384``, start with ``X = -K``,
``Z = theta - 32768``; if ``theta < -16384``, ``X = -K``, ``Z = theta + 32768``;
otherwise ``X = K``, ``Z = theta``; and ``Y = 0``, with ``K = 318366``
(``0.60725 * 32767 * 16``, four guard bits). For ``i = 0..13``: if ``Z >= 0``,
``X, Y, Z = X - (Y >> i), Y + (X >> i), Z - A[i]``, otherwise
``X, Y, Z = X + (Y >> i), Y - (X >> i), Z + A[i]``. The phasor is
``CR = sat16(rnd(X, 4))``, ``CI = sat16(rnd(Y, 4))``.

Schedule
--------

Read-to-write-back path
~~~~~~~~~~~~~~~~~~~~~~~

Every bank operation runs through a fixed pipeline. The path is counted from the
edge at which the bank latches the read address to the edge at which it latches
the write. Nothing inside it stalls, because the sequencer reserves the
write-back slot when it issues the read.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Edge
     - Register
     - Place
   * - 0
     - bank latches the read address
     - bank
   * - 1
     - read data register
     - bank-pair channel
   * - 2
     - gather: two words selected from the eight banks
     - centre
   * - 3
     - sample permutation: butterfly pairing, shift rotation, window mask,
       coefficients
     - centre
   * - 4
     - lane pre-add
     - lanes
   * - 5 to 7
     - three multiplier stages
     - lanes
   * - 8
     - post-add with rounding and saturation
     - lanes
   * - 9
     - scatter: samples back into words, target bank select
     - centre
   * - 10
     - write data and address register
     - bank-pair channel
   * - 11
     - bank latches the write
     - bank

The path is 11 cycles. The shifted first stage of the windowed forward
transform reaches 12, because each of its output words also uses the stored word
read one cycle earlier. A five-bit timestamp, saturating at 31, travels with
each operation and the status reports the largest latency seen.

Transform passes
~~~~~~~~~~~~~~~~

A stage of one line is 32 operations. Each operation reads two words, feeds
four butterflies to the four lanes and writes two words. With sample distance
``D >= 4`` the operation pairs word ``w`` with ``w + D/4``. With ``D = 2`` or
``D = 1`` each word holds its own butterflies and the operation takes words
``2c`` and ``2c+1``. Operation ``c`` (0 to 31) of a stage with word distance
``2^b`` reads word ``w0`` and ``w0 + 2^b``, where ``w0`` is ``c`` with a zero
inserted at bit ``b``.

Two lines of different bank pairs (a line pair) go through a transform
together. Line A reads on even cycles and writes on odd ones, line B the
other way round, so two reads and two writes go to four different banks every
cycle. With this natural operation order, the operations of one stage need only
words that the previous stage wrote at least six of that line's slots earlier,
so consecutive stages follow without a stall. A transform of a line pair takes
8 x 64 = 512 cycles.

The shifted, windowed first stage of the forward transform reads the image
at the shifted addresses and writes to another bank pair. It runs one line at a
time at a full pair a cycle. With ``s`` split into ``m = s div 4`` and
``r = s mod 4``, operation ``c = 0..32`` reads words ``(m + c) mod 64`` and
``(m + c + 32) mod 64`` and keeps the previous read, and output words ``c - 1``
and ``c + 31`` are built from the previous and the current read, rotated by
``r`` samples and masked by the window. It takes 33 cycles a line.

Line pairs and working lines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Line pair ``m`` (0 to 13) is lines ``A = 2m`` and ``B = 2m+1``, in bank pairs
``a = A mod 4`` (0 or 2) and ``b = B mod 4`` (1 or 3). Working line ``Wj`` is
line ``28 + j``, in bank pair ``j``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Pass
     - Work for each line pair
   * - First iteration
     - Windowed forward transform of A from line A into ``W(a XOR 2)`` and of B
       into ``W(b XOR 2)``. Forward transform of A and B in place.
       Conjugate products of ``W(a XOR 2)`` and ``W(b XOR 2)``.
   * - Later iterations
     - Inverse transform of A into ``W(a XOR 2)`` and of B into ``W(b XOR 2)``
       (first stage from the patch line, the rest in place), with the peak
       search watching the last stage. Windowed forward transform from those
       lines into ``Wa`` and ``Wb``. Conjugate products of ``Wa`` and ``Wb``.
   * - Final
     - Inverse transform of A and B in place.

The correction multiply runs before the line pairs of every later iteration and
of the final pass. It sends one word a cycle through the four lanes, each with
the phasor of its own bin. The order is word-major: for each word ``w``, the 28
lines in the order 0, 1, 2, ..., 27, so that four consecutive cycles touch four
different bank pairs and a read never meets a write in one bank. The four
phasors of word ``w`` are held for its 28 operations.

The conjugate products of a line pair take one bin every two cycles, because
the accumulator macro has a single port: read ``G[k]`` on one cycle and write
it on the next. Bins run ``k = 255`` (to prime the previous bin), then ``0`` to
``255``. Sample ``k`` of a spectrum lies at position ``bitrev8(k)``.

Cycle budget
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Work in a later iteration, four lanes
     - Cycles
     - Share
   * - Inverse transforms, 14 pairs x 512
     - 7,168
     - 29%
   * - Windowed forward transforms, 14 x (66 + 448)
     - 7,196
     - 29%
   * - Conjugate products, 14 x 514
     - 7,196
     - 29%
   * - Pipeline drains between passes, 14 x 4 x 12
     - 672
     - 3%
   * - Correction multiply, 64 x 28
     - 1,792
     - 7%
   * - Phase estimate, two passes over 256 bins
     - 800
     - 3%
   * - Total
     - 24,824
     - 100%

The first iteration has no phase estimate or correction, and its in-place
forward transform replaces the inverse. The target is 27,000 cycles an
iteration. The conjugate products do not overlap the next pair's inverse
transform; the budget above leaves 8% without it. The measured figure is in the
run record of the sustained workload.

Iteration sequence
~~~~~~~~~~~~~~~~~~

Iteration 1 starts in the cycle after the last beat of a well-formed patch is
accepted. Each iteration ends when its last accumulator write is done, and the
next one starts there with the phase estimate and the correction. After an
iteration the phase estimate decides: if it has converged or the iteration limit
is reached, the correction is applied, then the final pass turns the patch back
into an image and egress starts. Otherwise the next iteration's line pairs
follow the correction.

Reset
-----

``rst_n`` is synchronous and active low. It is retimed by one register at the
south edge, passes a second register stage, and reaches each unit through its
own leaf register, so a unit's registers see the reset three edges after
``rst_n`` is first sampled low and leave it three edges after ``rst_n`` is
first sampled high. Every clock gate opens while its leaf reset is asserted, so
one leaf reset cycle clears every register behind it. The minimum reset is two
cycles of ``rst_n`` low.

The leaf comes too late for the stream ports, so the ingress and the egress
each keep a copy of the first two stages beside their ports. Each unit forces
its handshake (``s_axis_tready`` or ``m_axis_tvalid``) low while either copy
holds the reset. The ports are closed before the units behind them are reset
and stay closed until those units are out of reset. The cycles at the ports
are given in the interface description, section Reset timing. A reset in the
middle of any pass ends it: the partial results in the banks and the
accumulators are not used by the next patch, whose first passes write before
they read. The configuration returns to its reset values.

Errors
------

A malformed packet raises ``error`` for one cycle and is dropped. The cases are
listed in the interface description. A dropped patch leaves the engine idle,
ready for the next packet.

Size
----

The block was first estimated at about 52,000 placed cells. With the lane
count fixed at four (see Units), the frozen RTL synthesises to 130,416 cells,
and the routed block holds 143,483, taps and fillers left out. The figures are
from run J of the ninth pass, counted by the instance names that synthesis and
each stage give.

.. list-table::
   :header-rows: 1

   * - Unit
     - Synthesised cells
   * - ``u_lane``, four lanes
     - 47,468
   * - ``u_phase`` (both CORDICs and the phase arithmetic)
     - 26,220
   * - ``u_network``
     - 25,822
   * - ``u_peak_addr``
     - 18,365
   * - ``u_egress``
     - 5,666
   * - ``u_sequencer``
     - 2,851
   * - ``u_reduce``
     - 2,275
   * - ``u_ingress``
     - 1,144
   * - top level and ``u_reset_tree``
     - 605
   * - Total
     - 130,416

The later stages add cells as follows.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells added
     - Cells after it
   * - Placement repair
     - 1,994
     - 132,410
   * - Clock tree stage: 7,086 hold buffers, the rest tree buffers, dummy
       loads and delay buffers
     - 8,142
     - 140,552
   * - Global routing repair
     - 1,277
     - 141,829
   * - ECO on the routed database
     - 1,654
     - 143,483

Most synthesised cells are the XOR and XNOR gates of the lane multipliers, the
sixteen squarers of the peak search and the CORDIC adders. The candidates for
recovering area are a shared squarer array in the peak search, narrower CORDIC
datapaths and the network's multiplexers. None is taken under the freeze.
Sign-off bars the synthesised netlist at 156,000 cells.

Floorplan and clocking
----------------------

The outline is fixed at RTL freeze at 231.12 x 276.48 um (63,899 um2), an
aspect ratio of 1.20. The core is the die less 2.16 um on each side, 226.8 x
272.16 um on the grid of the power straps. It is sized so that the frozen
RTL's synthesised cells (15,808 um2), the taps and the macro outlines
(12,289 um2) fill 46% of the core at the floorplan, before scan replacement and
repair (28,406 um2 of 61,726). The floorplan takes the outline as given, so
that a change in synthesis or in the ECO cannot move it. The floorplan check
measures that starting utilization on the floorplan database, and holds the
final utilization within 46 +- 5%. The banks ring the
centre in two rows of two pairs, pairs 0 and 1 in the north row and pairs 2 and
3 in the south row. The two banks of a pair face each other across a vertical
channel, one of them mirrored, so the channel holds their read and write
registers and the hold buffers of their pins. Every SRAM clock pin is at the end
nearest the centre band. The network sits at the die centre with the lanes on
either side, and the reduction tree, ``u_accum_ram``, ``u_phase_ram`` and the
phase unit sit south of the centre. Ingress runs along the west edge and egress
along the east edge.

The input stream pins are on the west edge, the output stream pins on the east
edge, and ``clk``, ``rst_n``, ``done``, ``error`` and the scan pins on the
south edge. Signals route on M1 to M7. M8 and M9 carry only power.

One clock, ``clk``, enters at the south edge near the centre and is built as a
balanced tree routed on M5 and above. The SRAM clock pins hang on the register
tree. Insertion delay must stay under 350 ps at SS and skew under 80 ps. The
flow measures both with its own script and reports the arrival at each port
register group.

Insertion delay is the latest clock arrival at any sink (a flop or an SRAM
clock pin), counted from the block's ``clk`` pin at SS with the extracted
parasitics and the sign-off derates. Skew is the spread of the arrivals over
all sinks. The registers behind a clock gate are sinks, and the gate's own
clock pin is a point inside the tree, which is not balanced with them. The
driving cell that the constraints put on ``clk`` stands for the SoC's tree,
and its share of every arrival is reported on a line of its own, with the
capacitance at the pin that sets it (5.6 ps and 1.92 to 2.50 fF in run J of
the ninth pass).

The grid has M1 and M2 rails, M5 and M6 straps (the M5 straps cross every macro
to reach its M4 pins) and an M8 and M9 mesh whose M9 straps are the block's
supply pins. Static drop is held to 3% per rail with 2.0 mW in each bank,
1.2 mW in ``u_accum_ram`` and 0.8 mW in ``u_phase_ram``.

Test
----

Full scan uses 16 chains whose lengths are within 5% of each other, stitched by
location after placement. Each chain begins and ends on registers near the scan
pins on the south edge. ``scan_en`` is held at 0 in the functional mode and at
1 in the shift mode, where the clock runs at 200 MHz. Every clock gate passes
the clock while ``scan_en`` is high.
