Channel tracker interface
=========================

The channel tracker takes the 384 used bins of each FFT symbol from the FFT, two
bins per cycle, equalizes each bin with a 2x2 complex matrix, removes the common
phase measured on the pilot bins, and sends the equalized data bins to the soft
demapper, two per cycle. Its taps adapt by sign-error LMS on 16-QAM decisions, or
on known training data in training symbols. This chapter gives everything that is
seen at the ports and registers. Internal structure is in the plan.

All times are in rising edges of the named clock. "Sampled at edge E" means the
value that the block's registers capture at E.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - west
     - core reset, active low
   * - ``axi_clk``
     - in
     - 1
     -
     - west
     - register clock, 1886 ps, divided from the core clock's source
   * - ``axi_rst_n``
     - in
     - 1
     - ``axi_clk``
     - west
     - register reset, active low
   * - ``fft_data``
     - in
     - 64
     - ``clk``
     - north
     - two bins per beat
   * - ``fft_valid``
     - in
     - 1
     - ``clk``
     - north
     - beat valid
   * - ``fft_sop``
     - in
     - 1
     - ``clk``
     - north
     - first beat of a symbol
   * - ``fft_training``
     - in
     - 1
     - ``clk``
     - north
     - training symbol, read with ``fft_sop``
   * - ``demap_data``
     - out
     - 80
     - ``clk``
     - south
     - two equalized bins per beat
   * - ``demap_valid``
     - out
     - 1
     - ``clk``
     - south
     - beat valid
   * - ``demap_sop``
     - out
     - 1
     - ``clk``
     - south
     - first output beat of a symbol
   * - ``s_axi_awaddr``, ``s_axi_awvalid``, ``s_axi_awready``
     - in, in, out
     - 12, 1, 1
     - ``axi_clk``
     - west
     - write address
   * - ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wvalid``, ``s_axi_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - ``axi_clk``
     - west
     - write data
   * - ``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_bready``
     - out, out, in
     - 2, 1, 1
     - ``axi_clk``
     - west
     - write response
   * - ``s_axi_araddr``, ``s_axi_arvalid``, ``s_axi_arready``
     - in, in, out
     - 12, 1, 1
     - ``axi_clk``
     - west
     - read address
   * - ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid``, ``s_axi_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - ``axi_clk``
     - west
     - read data
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - shift clock
     - east
     - eight scan chains
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     -
     - east
     - shift enable and test mode, both 0 in operation

The top module is ``channel_tracker`` with one parameter, ``TAP_WIDTH``, the
number of upper tap bits that the equalizer multiplies (10 to 14).

The ``axi_clk`` rising edges fall on every other rising edge of ``clk``. The two
clock pins may differ in arrival by at most 20 ps in either direction. This skew
is part of the inter-clock uncertainty in the constraints.

Number formats
--------------

Every value is a signed two's complement integer code. Complex values carry the
real (I) part in the lower field and the imaginary (Q) part in the upper field.

.. list-table::
   :header-rows: 1

   * - quantity
     - bits
     - value of one code
     - symbol level 1.0
   * - input sample component ``s``
     - 8
     - 1/32
     - 32
   * - tap component ``w``
     - 16
     - 2^-14
     - 16384
   * - equalizer tap component (upper ``TAP_WIDTH`` bits)
     - ``TAP_WIDTH``
     - 2^-(``TAP_WIDTH`` - 2)
     - 2^(``TAP_WIDTH`` - 2)
   * - equalizer output ``y``
     - 12
     - 1/256
     - 256
   * - phasor ``p``
     - 12
     - 2^-10
     - 1024
   * - derotated value ``z``
     - 13
     - 1/256
     - 256
   * - output component ``o``
     - 10
     - 1/32
     - 32
   * - decision component ``d``
     - levels -3, -1, 1, 3
     - 1
     - 1

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

A value ``v`` narrowed by ``k`` dropped bits is rounded to nearest, ties to even,
from the guard bit (the first dropped bit), the round bit (the second) and the
sticky bit (the OR of the rest), as in the floating-point operators dissertation,
sections 3.3.1.6 and 4.2.1.2.2. The result is ``floor(v / 2^k)`` plus one when
``guard and (round or sticky or lsb)``, where ``lsb`` is the lowest kept bit. This
is written ``rne(v, k)`` below, and holds for negative ``v``. The CORDIC's
internal shifts (Phase estimate, step 4) are the one exception. They floor, and
the phasor is rounded in step 5. Every rounded result is then saturated to its
signed range, written ``sat_n`` for ``n`` bits (-2^(n-1) to 2^(n-1) - 1), except
the taps, which saturate to -32767 to 32767.

Examples, all of which the reference model tests:

.. list-table::
   :header-rows: 1

   * - operation
     - input
     - result
   * - ``rne(v, 3)``
     - 12, 20, 28, -12, -20
     - 2, 2, 4, -2, -2
   * - tap 32752 (0x7FF0) plus update 32
     - 32784
     - 32767
   * - upper 12 bits of tap 32767
     - ``rne(32767, 4)`` = 2048
     - 2047
   * - derotation of 2047 + j2047 by -45 degrees (p = 724 - j724)
     - 2894.6 before rounding
     - 2895 (13-bit range)
   * - output of z = 4095
     - ``rne(4095, 3)`` = 512
     - 511

Data path
---------

Bins and lanes
~~~~~~~~~~~~~~

Bins are numbered b = 0 to 383 in the FFT's used-bin order. Beat k (0 to 191) of a
symbol carries bin 2k in ``fft_data[31:0]`` and bin 2k + 1 in ``fft_data[63:32]``.
Each 32-bit bin holds, from the low byte, X I, X Q, Y I and Y Q, 8 bits each.

Bin b belongs to lane l(b), the XOR of all bits of b, at index k = b >> 1. Each
lane therefore holds one of the two bins of every beat, and lane l's bin at index
k is b = 2k + (l XOR parity(k)).

Symbol record
~~~~~~~~~~~~~

At each accepted ``fft_sop`` the core copies the register fields TAP_FREEZE,
TRAIN_STEP, TRACK_STEP, SPACING_LOG2, OFFSET and SEED, the ``fft_training`` flag,
and the training number t into a record that stays with the symbol. Every use
below takes the record of the symbol being processed. The copy reads the
registers as they were before the edge at which ``fft_sop`` is sampled, so a
register written at that same ``axi_clk`` edge applies from the next symbol.

The training number t is a 7-bit count. Every ``fft_sop`` sampled while the core
is out of reset (during the initialization sweep, and for symbols dropped by
overrun, too) updates it: a training symbol takes the current t into its record
and then advances t by one, modulo 128; a data symbol sets t to 0. A core reset
sets t to 0.

Pilots
~~~~~~

The pilot spacing is S = 2^SPACING_LOG2 (4 to 64) and the pilot offset is OFFSET
modulo S. Bins offset + m S (m = 0 to 384/S - 1) are pilots, and every other bin
is a data bin. Each lane holds 192/S pilots and D = 192 - 192/S data bins.

The pilot values and training data come from a 16-bit mixing function ``mix``,
which applies the following four steps twice, all modulo 2^16:

1. x = x XOR (x >> 7)
2. x = 33 x
3. x = x XOR (x >> 9)
4. x = 9 x

The multiplications make ``mix`` nonlinear over XOR. A linear function would
change every bin's training data by one common mask from one training symbol to
the next, and would leave some fields unchanged for many symbols.

The pilot of bin b is QPSK. With h = mix(0x8000 OR b), each component is +1 where
its bit of h is 0 and -1 where it is 1: X I from h[0], X Q from h[1], Y I from
h[2] and Y Q from h[3].

Training data
~~~~~~~~~~~~~

In a training symbol, the data bins use training data in place of decisions.
With h = mix(SEED XOR (t << 9) XOR b), each component takes the level -3, -1, 1
or 3 for the code 0, 1, 2 or 3 of its two bits: X I from h[1:0], X Q from h[3:2],
Y I from h[5:4] and Y Q from h[7:6]. The number t (see the symbol record) makes
consecutive training symbols differ and the two polarizations independent, so
that the equalizer can learn to separate the polarizations.

Per-bin processing
~~~~~~~~~~~~~~~~~~

Each lane processes its bins one per cycle with two row units, one for each
output polarization r (X and Y). Each row unit keeps, for every index k of its
lane, a row of two complex 16-bit taps (w_X, w_Y). For a bin with sample
components x_X and x_Y (each complex, 8-bit parts):

1. Equalizer taps: each tap component is narrowed to ``TAP_WIDTH`` bits,
   ``sat_TW(rne(w, 16 - TAP_WIDTH))``.
2. Equalizer: y = ``sat_12(rne(u, TAP_WIDTH - 5))`` for each component of
   u = w_X x_X + w_Y x_Y, computed exactly with the narrowed taps.
3. Derotation: z = ``sat_13(rne(p y, 10))`` for each component of the exact
   complex product, with p the symbol's phasor.
4. Decision d: for a pilot bin, the pilot of polarization r. For a data bin of a
   training symbol, the training data of polarization r. Otherwise the slicer
   decision of z: each component is -3 below -512, -1 from -512 to -1, 1 from 0
   to 511 and 3 from 512 up.
5. Error in the equalizer's frame, scaled by four to stay exact:
   e = conj(q) d - 4 y, with q = p for data bins and q = the predicted phasor
   for pilot bins.
6. Update: c = csgn(e), each component -1, 0 or 1 by the sign of e's component.
   For each tap, g = c conj(x) with x the sample that the tap multiplies, and
   the tap becomes ``sat_tap(w + rne(g 2^9, step))`` for each component, where
   step is TRAIN_STEP in a training symbol and TRACK_STEP in a data symbol. The
   rounded term is exact (up to 2^17 in magnitude) and only the sum is
   saturated. With
   TAP_FREEZE set, taps keep their values.
7. Output of a data bin: o = ``sat_10(rne(z, 3))`` for each component.

Every tap index is read once and written once per symbol. Each symbol sees the
taps that the previous processed symbol wrote.

Phase estimate
~~~~~~~~~~~~~~

Over the pilots of a symbol, the core sums conj(a) y over both lanes and both row
units, with a the pilot of the row unit's polarization and y the equalized
value, into C = (C_I, C_Q), which is exact. The symbol's phasor p has the angle
of conj(C):

1. If C is zero, p = 1024 + j0.
2. Normalization: v = (C_I, -C_Q). With m = ``max(|v_I|, |v_Q|)``, n is the integer
   for which 2^12 <= m 2^n < 2^13. X0 and Y0 are v_I and v_Q scaled by 2^n,
   rounded by ``rne`` where n is negative, and saturated to 14 bits.
3. Quadrant: if X0 >= 0, (X, Y) = (X0, Y0) and (U, V) = (9949, 0). Otherwise, if
   Y0 >= 0, (X, Y) = (Y0, -X0) and (U, V) = (0, 9949), and if Y0 < 0,
   (X, Y) = (-Y0, X0) and (U, V) = (0, -9949).
4. CORDIC, for i = 0 to 11, with ``>>`` an arithmetic shift that drops bits
   (floor) and every variable 18 bits wide: with s = 1 if Y < 0 and s = -1
   otherwise, X, Y = X - s (Y >> i), Y + s (X >> i) and
   U, V = U + s (V >> i), V - s (U >> i), all from the previous values.
5. p = (``sat_12(rne(U, 4))``, ``sat_12(rne(V, 4))``).

The constant 9949 is 16384 divided by the CORDIC gain of twelve steps (1.64676),
so that U + jV ends at unit length, 16384.

The predicted phasor for the next symbol's pilot errors is formed from this
symbol's phasor p and the previous processed symbol's phasor p':
r = ``sat_12(rne(p conj(p'), 10))`` and then p_pred = ``sat_12(rne(p r, 10))``,
for each component of the exact products. After a core reset, p, p' and p_pred
are all 1024 + j0, so the first symbol's pilots use 1024 + j0. A symbol that is
dropped is not processed and changes none of them.

The error power of a symbol is the sum over its data bins, both lanes and both
polarizations, of e_I^2 + e_Q^2, where e = ``sat_11(rne(z - 256 d, 3))`` for each
component and d is the decision that the bin used (training data in a training
symbol, the slicer's otherwise), saturated to 32 bits.

Output
~~~~~~

Output beat n (0 to D - 1) of a symbol carries the n-th data bin, in index order,
of lane 0 in ``demap_data[39:0]`` and of lane 1 in ``demap_data[79:40]``. Each
lane's 40 bits hold, from bit 0, X I, X Q, Y I and Y Q, 10 bits each. A
symbol's D beats are sent in D consecutive cycles with ``demap_valid`` high and
``demap_sop`` on beat 0. Output beat n is sampled by the demapper at edge
F + n + 11, where F is the symbol's first data read (Timing of a symbol). When
the lanes are idle, beat 0 is thus sampled at edge L + 26 + 192/S. Every
processed symbol is sent, training symbols too. While ``demap_valid`` is low,
``demap_data`` and ``demap_sop`` are 0.

Timing of a symbol
------------------

The FFT sends a symbol as 192 beats with ``fft_valid`` high, ``fft_sop`` on the
first and ``fft_training`` read with it. ``fft_sop`` and ``fft_training`` are
read only with ``fft_valid`` high. Gaps in ``fft_valid`` are allowed anywhere.
Beat j of a symbol is the j-th valid beat after and including its
``fft_sop``.

Symbols alternate between two buffer halves. A symbol is processed once its 192nd
beat is written and the lanes have finished the previous symbol. A lane then reads
its pilots in index order, waits a gap of GAP cycles, reads its data bins in
index order, and waits GUARD cycles before the next symbol's first read, so that
every tap read follows the previous symbol's write of that index. A symbol whose
192nd beat is sampled at edge L has its first pilots read at the later of edge
L + 4 and the twelfth edge after the previous symbol's last data read. GAP is
derived from the pipeline depths (the plan gives the value) and sets the
turnaround below.
A half is free again after its last data read.

At one symbol every 264 cycles, every symbol is processed and output, and
successive ``demap_sop`` are 264 cycles apart.

The phase turnaround of a symbol is the number of ``clk`` cycles from the edge of
its last pilot read to the edge at which its first data bin is derotated. The
requirement is at most 18. The pipeline gives 17 for every symbol (the plan
derives it), and the register TURNAROUND holds the largest and the last value.

Dropped beats
~~~~~~~~~~~~~

These beats are dropped. Each one sampled while the core is out of reset is
counted in DROPPED_BEATS and sets STATUS.DROPPED:

- beats sampled during the initialization sweep (below);
- every beat of a symbol whose ``fft_sop`` finds the half that it would fill not
  yet free (an overrun, which also sets STATUS.OVERRUN). The next symbol tries the
  same half again;
- beats with ``fft_valid`` and no ``fft_sop`` while no symbol is being written;
- the beats already written of a symbol that is cut short by a new ``fft_sop``
  before its 192nd beat (a framing error, which also sets STATUS.FRAMING). The new
  symbol is written into the same half.

A beat dropped at edge B is counted and sets its STATUS bits at edge B, so a read
accepted at B + 1 or later returns them. An overrun or a framing error acts at
the edge that samples the new ``fft_sop``.

Beats sampled while the core is in reset are dropped and not counted.

Registers
---------

The registers are 32 bits wide on the AXI4-Lite slave, at byte addresses with
bits 1:0 ignored. Fields not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - field
     - bits
     - reset
     - function
   * - 0x000
     - CONTROL
     - RW
     - TAP_FREEZE
     - 0
     - 0
     - 1 keeps every tap unchanged
   * - 0x004
     - STEP
     - RW
     - TRAIN_STEP
     - 4:0
     - 6
     - step shift count in training symbols
   * -
     -
     -
     - TRACK_STEP
     - 12:8
     - 10
     - step shift count in data symbols
   * - 0x008
     - PILOT
     - RW
     - SPACING_LOG2
     - 2:0
     - 4
     - log2 of the pilot spacing; a write of 0 or 1 stores 2, a write of 7 stores 6
   * -
     -
     -
     - OFFSET
     - 13:8
     - 0
     - pilot offset, used modulo the spacing
   * - 0x00C
     - SEED
     - RW
     - SEED
     - 15:0
     - 0xACE1
     - training seed
   * - 0x010
     - ERROR_POWER
     - RO
     - ERROR_POWER
     - 31:0
     - 0
     - error power of the last processed symbol
   * - 0x014
     - TURNAROUND
     - RO
     - MAX
     - 7:0
     - 0
     - largest phase turnaround since the core reset, in cycles
   * -
     -
     -
     - LAST
     - 15:8
     - 0
     - phase turnaround of the last processed symbol
   * - 0x018
     - STATUS
     - W1C
     - OVERRUN
     - 0
     - 0
     - a symbol was dropped by overrun
   * -
     -
     -
     - DROPPED
     - 1
     - 0
     - a beat was dropped
   * -
     -
     -
     - FRAMING
     - 2
     - 0
     - a symbol was cut short
   * -
     -
     -
     - CLIPPED
     - 3
     - 0
     - the equalizer output saturated
   * - 0x01C
     - DROPPED_BEATS
     - RO
     - COUNT
     - 15:0
     - 0
     - dropped beats since the core reset, saturating at 65535
   * - 0x020
     - SYMBOLS
     - RO
     - COUNT
     - 15:0
     - 0
     - processed symbols since the core reset, modulo 65536

The RW registers belong to the AXI domain: an AXI reset returns them to their
reset values, and a core reset leaves them alone. ERROR_POWER, TURNAROUND, STATUS,
DROPPED_BEATS and SYMBOLS belong to the core: a core reset clears them, an AXI
reset leaves them alone, and while the core is in reset they read 0.

ERROR_POWER, TURNAROUND and SYMBOLS change together at edge X + 13, where X is
the symbol's last data read, so a read accepted at X + 14 or later returns the
new values.

STATUS.CLIPPED is set when the equalizer's saturation acts, that is when
``rne(u, TAP_WIDTH - 5)`` of either component of u in any of the four row units
lies outside -2048 to 2047 (Per-bin processing, step 2). Every bin that a lane
reads counts, pilots and bins of training symbols included. A bin that its lane
reads at edge R sets the bit at edge R + 5, so a read accepted at edge R + 6 or
later returns it. The bit reports step 2 alone. The narrowing of the taps
(step 1) and the tap update (step 6) saturate by design and are not reported,
and the saturations of steps 3 and 7 and of the error power's e cannot act,
because the phasor and y are bounded.

AXI4-Lite slave
~~~~~~~~~~~~~~~

The slave holds at most one write and one read. All its outputs come from
registers, gated by the synchronized AXI reset.

- Write: AWREADY is high while no write address is held and no response is
  pending, and WREADY likewise for the write data. The register is written at the
  edge at which the second of the two is accepted, or both together, with the
  bytes that WSTRB enables. BVALID rises after that edge and falls after BREADY is
  sampled high with it.
- Read: ARREADY is high while no read response is pending. RDATA is taken at the
  edge at which the address is accepted, and RVALID rises after it until RREADY
  is sampled high with it. RDATA is 0 while RVALID is low.
- Responses: OKAY, except SLVERR for an address beyond 0x020 (a read then returns
  0). A write to a read-only register is ignored with OKAY. BRESP and RRESP are
  known but carry no meaning while their valid is low.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - write and read of one register accepted at the same edge
     - the read returns the value before the write
   * - register write at the edge at which ``fft_sop`` is sampled
     - the symbol's record takes the old value; the new one applies from the
       next symbol
   * - STATUS clear at the edge of a new event of the same bit
     - the bit stays set
   * - read of a core register while the core is in reset
     - returns 0 with OKAY
   * - write to a RW register while the core is in reset
     - taken normally
   * - AXI access while the AXI domain is in reset
     - not accepted: the ready outputs are low
   * - new ``fft_sop`` while a symbol is being written
     - framing error, as under Dropped beats

The STATUS clear acts at the first ``clk`` edge after the write is accepted, so
an event at that edge keeps its bit set.

Resets
------

Each reset pin has a two-stage synchronizer in its own domain that asserts and
releases on that domain's clock. Every other register takes its reset
synchronously from its domain's synchronizer, so the two domains never see each
other's reset between clock edges. The clock must run during reset, and a reset
pulse must be at least three cycles of its domain's clock long.

When ``rst_n`` is sampled low at edge E, the core registers take their reset
values at edge E + 2 and hold them while the pin stays low. A read accepted at
edge E + 2 still returns the value before the reset, and later reads return 0
until the core leaves reset.
When it is sampled high at edge E, the core leaves reset at edge E + 2 and runs
the initialization sweep at edges E + 2 to E + 129, which writes the identity
row into every tap index (1.0 = 16384 on the row unit's own polarization, 0
elsewhere) and sets every phasor to 1024 + j0. Beats sampled at E + 2 to E + 129
are dropped and counted. A symbol whose ``fft_sop`` is sampled at E + 130 or
later is accepted.

A core reset:

- stops the output at once: ``demap_valid`` is low from edge E + 2 until a new
  symbol is processed, and a symbol that was being sent is cut off;
- discards every symbol that was being written or processed;
- clears the core registers and the training number;
- leaves the AXI registers and the AXI slave untouched.

When ``axi_rst_n`` is sampled low at ``axi_clk`` edge A, the RW registers take
their reset values at edge A + 2 and hold them while the pin stays low, held
requests and pending responses are discarded, and AWREADY, WREADY, ARREADY,
BVALID and RVALID are low from just after edge A + 1. When it is sampled high at
edge A, the ready outputs rise just after edge A + 1, so a request that is
already presented is accepted at edge A + 2. An AXI reset changes no symbol
already recorded. A symbol whose ``fft_sop`` is sampled at the ``clk`` edge that
coincides with A + 2 still takes the old values, and later ones take the reset
values until the registers are written again.

With ``scan_mode`` = 1 the synchronizers are bypassed, so each reset pin drives
its domain's reset directly. Each domain's registers then take their reset values
at every edge that samples its pin low, and the AXI ready and valid outputs are
low while ``axi_rst_n`` is low. After release the AXI ready outputs rise within
two ``axi_clk`` edges, and the core's initialization sweep begins at the edge
that samples ``rst_n`` high, so a symbol whose ``fft_sop`` is sampled 128 edges
later is accepted.
