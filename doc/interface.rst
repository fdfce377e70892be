Galatia-SYNC interface
======================

Galatia-SYNC takes the 10 Msps complex samples of a CMMB receiver, finds the slot
timing and the fractional carrier offset, derotates every sample and passes it to the
FFT with a window marker. The FFT's bins come back, and the block returns a channel
estimate for every used subcarrier, exactly 29 core_clk cycles after its bin. This
document gives everything that you see at the ports and registers. Arithmetic is
two's complement throughout, ``>>>`` is an arithmetic (flooring) right shift, and
``sat16`` clips to the range -32768 to 32767.

This is the specification of release 2.0, the 90 MHz grade. It runs core_clk at
90 MHz (11.111 ns) with the function and registers of release 1.1, which, like release
1.0, runs it at 82.5 MHz (12.121 ns). Every latency and rate at the ports is counted in
clock cycles and does not change with the grade. The few figures in nanoseconds that
follow from the core_clk period are given for 90 MHz, with release 1.1's beside them.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``smp_clk``
     - in
     - 1
     -
     - west
     - 40 MHz sample clock from the front end
   * - ``smp_rst_n``
     - in
     - 1
     - async
     - west
     - reset of the sample domain, active low
   * - ``fe_i``, ``fe_q``
     - in
     - 12 each
     - smp_clk
     - west
     - front-end sample, signed
   * - ``fe_valid``
     - in
     - 1
     - smp_clk
     - west
     - a sample is on ``fe_i``/``fe_q`` in this cycle
   * - ``core_clk``
     - in
     - 1
     -
     - east
     - 90 MHz core clock (82.5 MHz in releases 1.0 and 1.1)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - east
     - reset of the core domain, active low
   * - ``fft_i``, ``fft_q``
     - out
     - 12 each
     - core_clk
     - east
     - derotated time sample to the FFT, signed
   * - ``fft_valid``
     - out
     - 1
     - core_clk
     - east
     - a sample is on ``fft_i``/``fft_q``
   * - ``fft_start``
     - out
     - 1
     - core_clk
     - east
     - the sample is the first body sample of a symbol (window marker)
   * - ``bin_i``, ``bin_q``
     - in
     - 16 each
     - core_clk
     - east
     - FFT bin, signed
   * - ``bin_index``
     - in
     - 12
     - core_clk
     - east
     - bin number, 0 to 4095 in natural order
   * - ``bin_valid``
     - in
     - 1
     - core_clk
     - east
     - a bin is on ``bin_*``
   * - ``est_i``, ``est_q``
     - out
     - 16 each
     - core_clk
     - east
     - channel estimate, signed, 1.0 equals the pilot amplitude
   * - ``est_index``
     - out
     - 12
     - core_clk
     - east
     - bin number of the estimate
   * - ``est_valid``
     - out
     - 1
     - core_clk
     - east
     - an estimate is on ``est_*``
   * - ``reg_clk``
     - in
     - 1
     -
     - south
     - 27 MHz host bus clock
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - south
     - reset of the register domain, active low
   * - ``reg_req``, ``reg_we``
     - in
     - 1 each
     - reg_clk
     - south
     - access request and write enable
   * - ``reg_addr``
     - in
     - 8
     - reg_clk
     - south
     - register number
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - south
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - south
     - the access is complete, one cycle
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - south
     - read data, valid while ``reg_ack`` is high
   * - ``reg_irq``
     - out
     - 1
     - reg_clk
     - south
     - interrupt, active high level
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - south
     - scan shift enable
   * - ``scan_clk``
     - in
     - 1
     -
     - south
     - 25 MHz scan clock
   * - ``scan_in``
     - in
     - 8
     - scan_clk
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan_clk
     - south
     - scan chain outputs, low until the chains are stitched

Every output is driven by a flip-flop, and every ``bin_*`` input goes straight to a
flip-flop. A port is sampled on the rising edge of its clock.

Clocks and resets
-----------------

The three functional clocks are asynchronous to each other. ``core_clk`` and
``smp_clk`` enter through an on-chip clock controller (OCC), and ``reg_clk`` through a
test clock mux. With ``test_mode`` low the controllers pass their functional clocks.

Each domain has its own reset pin. Assertion is asynchronous. Release is synchronous:
the domain leaves reset at the second rising edge of its clock after the pin rises,
and the first rising edge after that is the first at which the domain accepts a
transfer (``fe_valid``, ``bin_valid`` or ``reg_req``). While a domain is in reset its
outputs hold their idle values (all zero) and its inputs are ignored.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - Reset
     - Cleared
     - Seen by the other domains
   * - ``smp_rst_n``
     - ring fill count, accumulators, peak search, frame timer, offset word, phase,
       trim, pending loop update, smp registers; a new search starts at release
     - the FIFO is flushed. Up to three words queued before the fall can still leave on
       ``fft_*``, one a cycle, in the first three core_clk cycles after it, while the
       flag crosses. Then ``fft_valid`` and ``fft_start`` stay low until the first
       sample accepted after release; smp register accesses complete with an error; a
       window open in the core domain is not cancelled. It completes with samples
       accepted after the release, and its symbol's loop update is handled like any
       other. Reset ``core_rst_n`` as well to discard them
   * - ``core_rst_n``
     - marker queue, pilot store state, partner flag, estimate pipeline, core registers
     - the FIFO is flushed; the synchronizer keeps its timing and offset; a loop update
       still pending when the flag reaches the smp domain is discarded; core register
       accesses complete with an error
   * - ``reg_rst_n``
     - register port, reg-domain registers, interrupt state
     - an open cross-domain access is abandoned and its handshake returns to idle

Every domain publishes an "in reset" flag to the others through a two-flop
synchronizer. The flag is set by the reset asynchronously and is held after release
for 8 core_clk cycles (core domain) or 4 smp_clk cycles (smp domain), which is at
least two periods of the slowest clock that reads it: 8 x 11.111 = 88.9 ns (97.0 ns at
82.5 MHz) and 4 x 25.0 = 100 ns, against 2 x 37.037 = 74.1 ns of reg_clk. A reset
pulse of any length is therefore seen by every reader whose clock runs.

Another domain sees a reset only through its "in reset" flag, so keep every other
functional clock running from the reset's assertion until the flag clears (100 ns
after an smp release, 88.9 ns after a core release), at power-up as well. If a clock
was stopped during another domain's reset, repeat that reset with every clock running.
The table above holds only with every clock running.

The sample FIFO never clears a flip-flop that feeds the other domain asynchronously.
Each half clears its own pointers synchronously, in its own clock, while its own domain
or the other domain is in reset, and it transfers nothing while either flag is set.
The write half's Gray pointer therefore changes only while the read half is blocked,
and the other way round.

Front-end samples
-----------------

A sample is accepted when ``fe_valid`` is high and no sample was accepted in the three
cycles before. A sample that comes sooner is dropped and sets ``SMP_ERROR.fe_overrun``.
Accepted samples are numbered k = 0, 1, 2, ... from the release of the smp reset.

Slot synchronization
--------------------

The ring holds the last 2,048 samples r(k) = ``fe_i`` + j ``fe_q``. For each accepted
sample the conjugate product with the sample 2,048 earlier is formed::

    c_re(k) = i(k) * i(k-2048) + q(k) * q(k-2048)
    c_im(k) = q(k) * i(k-2048) - i(k) * q(k-2048)

c is held at zero while k < 2048, because the ring has not been written yet. Two
36-bit accumulators start at zero at reset::

    A(k) = A(k-1) - (A(k-1) >>> 11) + c(k)          (Re and Im alike)
    M(k) = |A_re(k)| + |A_im(k)|                      (37 bits, unsigned)

The weight 2^-11 follows the exponentially weighted average of the joint timing and
frequency paper (Low-Complexity Joint Synchronization of Symbol Timing and Carrier
Frequency for CMMB System, section III).

**Search.** The synchronizer searches after every smp reset and after each write of 1
to ``CTRL.acquire``. A search starts with M_max = 0 and a counter ``since`` = 0. For
each sample: if M(k) > M_max, then M_max = M(k), P = k, A_peak = A(k) and
``since`` = 0; otherwise ``since`` increments, holding at 257. When ``since`` reaches exactly 256 and
M_max >= ``SYNC_THRESHOLD`` * 32, the peak is declared at sample P + 256, the state
becomes locked and the search stops. Otherwise the search goes on. A declaration sets
``IRQ_STATUS.acquired``, and ``reg_irq`` rises if it is enabled, at the fourth reg_clk
edge after the ninth smp_clk edge that follows the edge accepting the declaring sample
(the fifth where a synchronizer takes an extra cycle).

An accepted sample changes ``PEAK_METRIC`` and ``SYNC_STATUS[1:0]`` at the ninth
smp_clk edge after the edge that accepted it, and ``CFO_ANGLE`` at the 38th. A register
access returns the new value once its bridge samples the register after that edge.

**Offset.** At the declaration the angle of A_peak is taken with the vectoring CORDIC
(below), giving ``theta`` in units of 2^-16 turn. ``theta`` is the phase advance over
2,048 samples, so the per-sample offset word is::

    offset_word = -(sign_extend32(theta) << 5)

Frame timing
------------

P is the last sample of the beacon's second sync symbol. The slot is taken as this
design's assumption below, which agrees with the frame structure in the joint timing
and frequency paper (section II) and gives 250,000 samples (25 ms) per slot.

.. list-table:: Slot layout, samples from P (design assumption)
   :header-rows: 1

   * - Part
     - Samples
   * - guard after the beacon
     - P+1 to P+24
   * - symbol n cyclic prefix (n = 0 to 52)
     - 512, starting at P + 25 + 4632 n
   * - symbol n body
     - 4,096, starting at P + 537 + 4632 n
   * - guard after symbol n
     - 24
   * - next slot's TxID, guard and sync symbols
     - 4,480, the last of which is P + 250,000

From the declaration on, the frame timer counts pos = (k - P) mod 250,000 and raises a
window marker on every sample with pos = 537 + 4632 n, n = 0 to 52. ``SYNC_STATUS[7:2]``
takes a marker's symbol number at the tenth smp_clk edge after the edge that accepted
its sample. The marker carries:

.. list-table:: Window marker
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``symbol``
     - 6
     - n, the symbol's number in its slot
   * - ``first``
     - 1
     - the first marker after a declaration
   * - ``seq``
     - 2
     - marker count modulo 4, from smp reset
   * - ``trim``
     - 16
     - the phase trim in force for this symbol

After a new ``CTRL.acquire`` the old timing keeps running until the next declaration,
which restarts the count at symbol 0 with ``first`` set. An old-timing marker that falls
on the declaration's sample is not raised.

Derotation and the tracking loop
--------------------------------

The derotator keeps a 32-bit phase ``phi``, the 32-bit ``offset_word`` and a 16-bit
``trim``, all zero after an smp reset. Sample k leaves as::

    angle(k) = phi(k)[31:16] + trim(k)           (mod 2^16)
    y(k)     = rotate(r(k), angle(k))            (rotation CORDIC, 12 bits)
    phi(k+1) = phi(k) + offset_word              (mod 2^32)

At the marker of symbol 0 after a declaration, phi is set to 0, trim to 0 and
``offset_word`` to the new value, all in force for that marker's sample. ``PHASE_TRIM``
and ``OFFSET_WORD`` take a marker's new values at the 11th and 12th smp_clk edges after
the edge that accepted its sample.

**Loop.** For every symbol n with a valid partner (below) whose continual-pilot sum S
is not zero, the core domain measures d(n), the phase change from symbol n-1 to
symbol n in units of 2^-16 turn, and sends the update {seq(n), d(n)} to the smp domain.
The update takes effect at the marker whose ``seq`` is seq(n) + 2 (mod 4), two symbols
later, for that marker's sample on::

    offset_word = offset_word - ((7 * d(n)) >>> 1)
    trim        = trim - d(n)

A full correction of d would be d * 2^16 / 4632 = 14.15 d on the offset word, so the
loop gain is 3.5 / 14.15 = 0.247. With the loop delay of two symbols the residual
frequency error then falls by about 0.55 per symbol without overshoot. The trim takes
out the phase that built up before the frequency correction acted. Because the
stored pilots are turned to the current symbol's trim before d is measured, the loop
never reads its own trim steps as frequency error.

d(n) is a signed 16-bit value. With a loop delay of two symbols the update of symbol
n + 1 can arrive while that of symbol n still waits, so the smp domain holds up to two
pending updates, one for each target ``seq``. A new update replaces only a pending one
with the same target. At each marker a pending update is applied if the marker's
``seq`` is its target, kept if the marker is the one before the target, and otherwise
discarded, which sets ``SMP_ERROR.cpe_late``. The first marker after a declaration
discards every pending update, also one that arrived after the declaration, and sets
no ``cpe_late``. An update that arrives in that marker's own cycle is kept. An update
with d = 0 changes nothing.

The update of symbol n is held in the smp domain at the fourth smp_clk edge after the
33rd core_clk edge that follows bin 4095 of the symbol on ``bin_*`` (the fifth where a
synchronizer takes an extra cycle), at most 492 ns later. It therefore acts two symbols
later if bin 4095 of symbol n is on ``bin_*`` within 462 us of ``fft_start`` of symbol
n + 1.

Time samples to the FFT
-----------------------

Every derotated sample crosses to core_clk in an 8-word FIFO and leaves on
``fft_i``/``fft_q`` with ``fft_valid`` high for one core_clk cycle. A sample enters the
FIFO at the 29th smp_clk edge after the edge that accepted it, and leaves at the third
core_clk edge after that (the fourth where a synchronizer takes an extra cycle) unless
older words still wait. ``fft_start`` is high
with the sample that carries a window marker. Samples leave in order, none is repeated,
and none is dropped unless the FIFO is full (``SMP_ERROR.fifo_overflow``), which cannot
happen while core_clk runs.

The external FFT transforms the 4,096 samples from each ``fft_start``. A new
``fft_start`` cancels a window that is still open. The block keeps a queue of up to four
window markers for the bins to come. A marker enters the queue only when the 4,096th
sample of its window has left, so the marker of a cancelled window is discarded. When
the queue is full, the oldest marker is dropped and ``CORE_ERROR.marker_overflow`` is
set.

Bins and estimates
------------------

The FFT returns a symbol as 4,096 bins with ``bin_index`` 0 to 4095 on consecutive
cycles. Between symbols ``bin_valid`` may be low for any number of cycles. A bin with
index 0 starts a symbol and takes the oldest marker of the queue. Bin 0 on ``bin_*`` in
cycle t takes the oldest marker as the queue stands in cycle t + 2. The marker of a
window whose last sample is on ``fft_*`` in cycle t + 1 or earlier has entered it by
then, dropping the oldest if the queue was full. A bin with a nonzero index outside a
symbol is ignored and sets no error. A cycle without
``bin_valid`` between bin 0 and bin 4095 of a symbol counts as a missing bin. If the queue is empty
the symbol is ignored: no estimate leaves for it, nothing is stored, and
``CORE_ERROR.orphan_bins`` is set. A missing or out-of-order bin inside a symbol aborts
it: no ``est_valid`` follows for later bins, the symbol is not stored as a partner, and
``CORE_ERROR.bin_gap`` is set. An aborted symbol sends no loop update. The values of
estimates whose window reaches past the missing bin are not specified.

**Subcarrier map.** Logical subcarrier m = 0 to 3075 runs from the lowest frequency up.
The lower half m = 0 to 1537 lies on bins b = m + 2558, and the upper half m = 1538 to
3075 on bins b = m - 1537. Bins 0 and 1539 to 2557 are unused. DC lies between the
halves, and each half is interpolated on its own.

.. list-table:: Pilots (design assumption)
   :header-rows: 1

   * - Pilot
     - Positions in symbol n
     - Value P
   * - scattered, n even
     - m = 8p + 1, p = 0 to 384
     - +1
   * - scattered, n odd
     - m = 8p + 5, p = 0 to 383
     - +1
   * - continual
     - m = 38 j, j = 0 to 80, and m = 3075
     - +1 for even j and for 3075, -1 for odd j

The used band of 3,076 subcarriers, the grid of spacing 8 that alternates by 4 between
even and odd symbols, and the count of 82 continual pilots follow the CMMB framing and
modulation standard for the 8 MHz channel, which no reference at hand states in
detail. The exact positions and values above are therefore this design's assumption,
kept in one place so that a confirmed table can replace it.

**Least-squares estimate.** At a pilot, H = P * Y, where Y = ``bin_i`` + j ``bin_q``;
for P = -1 each part is sat16(-Y).

**Partner.** The partner of symbol n is the last symbol stored before it. It is valid
when n is not 0, the marker's ``first`` is clear, the partner's ``symbol`` is n - 1,
and it completed without an abort since the last core reset.

**Trim alignment.** Each stored pilot value of the partner is turned by
delta = trim(n) - trim(n-1) (mod 2^16) with the 16-bit rotation CORDIC before use, so
that every grid point refers to symbol n's trim: H' = rotate(H(n-1), delta).

**Grid.** With a valid partner the grid is every m = 1 (mod 4) of the half, taking
symbol n's own pilots at its scattered positions and H' of the partner at the others,
and the filter has ``TAPS`` taps. Without a partner the grid is symbol n's own
scattered positions (spacing 8) and the filter has 2 taps.

**Interpolation.** For used subcarrier m in a half with grid G and T taps:

* if m is in G, the estimate is the grid value at m;
* otherwise take R, the min(T/2, |{g in G : g > m}|) nearest grid points above m, then
  L, the min(T - |R|, |{g in G : g < m}|) nearest below m. The window W = L + R.
* each point g of W has the coefficient
  c(g) = round12(prod over g' in W, g' != g, of (m - g') / (g - g')), where
  round12(N/D) = sign(N/D) * floor((2 * 4096 * |N| + |D|) / (2 |D|)), with N and D the
  integer products;
* the estimate is sat16((sum of c(g) * v(g) + 2048) >>> 12) for the real and imaginary
  parts alike.

No estimate needs a bin more than (T/2) * 4 - 1 bins ahead (11 at six taps, 7 without a
partner). ``TAPS`` is a parameter of ``channel_interp`` and may be 2, 4 or 6.

**Timing.** If bin b is on ``bin_*`` in cycle t (sampled at the rising edge that ends
cycle t), its estimate is on ``est_*`` in cycle t + 29 with ``est_index`` = b and
``est_valid`` high. This holds for every bin of a symbol, every ``TAPS`` value, at the
band edges and with or without a partner. ``est_valid`` is low in every other cycle,
including the cycles for unused bins.

**Common phase.** For a symbol with a valid partner::

    S = sum over the 82 continual pilots c of H(n, c) * conj(H'(n-1, c))
    d(n) = vector_angle(S_re, S_im)

S_re and S_im are 40-bit sums of exact products. If S is zero no update is sent.
``CPE`` holds the d of the last update sent, so a symbol with S = 0 leaves it unchanged.

CORDIC definitions
------------------

Both forms use 14 iterations and the table A = 8192, 4836, 2555, 1297, 651, 326, 163,
81, 41, 20, 10, 5, 3, 1 (round(2^16 atan(2^-i) / 2 pi), units of 2^-16 turn).

**Rotation** ``rotate(x + jy, a)`` for W-bit inputs (W = 12 in the derotator, 16 for
stored pilots):

1. q = (a + 0x2000)[15:14]; r = a - q * 0x4000, taken as a signed 16-bit value.
2. (x1, y1) = (x, y), (-y, x), (-x, -y) or (y, -x) for q = 0, 1, 2, 3.
3. X = 16 x1, Y = 16 y1, Z = r.
4. For i = 0 to 13: if Z >= 0 then X, Y, Z = X - (Y >>> i), Y + (X >>> i), Z - A(i);
   otherwise X, Y, Z = X + (Y >>> i), Y - (X >>> i), Z + A(i).
5. The result is satW((X * 19898 + 2^18) >>> 19) and satW((Y * 19898 + 2^18) >>> 19),
   where satW clips to W bits.

**Vectoring** ``vector_angle(X, Y)``:

1. If X < 0 then X, Y, Z = -X, -Y, 0x8000; otherwise Z = 0.
2. For i = 0 to 13: if Y >= 0 then X, Y, Z = X + (Y >>> i), Y - (X >>> i), Z + A(i);
   otherwise X, Y, Z = X - (Y >>> i), Y + (X >>> i), Z - A(i).
3. The angle is Z mod 2^16.

Intermediate values carry enough bits that nothing overflows (two more than the input
for vectoring, six more for rotation).

Register port
-------------

An access starts when ``reg_req`` is sampled high while the port is idle and
``reg_ack`` was low in the cycle before. You keep ``reg_we``, ``reg_addr`` and
``reg_wdata`` steady until ``reg_ack``, and lower ``reg_req`` in the cycle after it.
``reg_ack`` is high for one cycle, with the read data on ``reg_rdata`` for a read and
zero for a write. Accesses to the reg domain complete in the cycle after the request is
sampled. Accesses to the smp and core domains cross through a four-phase bridge and
complete within 13 reg_clk cycles of the request while the far clock runs at its rated
frequency.

An access never waits without bound:

* An access to a domain whose "in reset" flag is set completes within two cycles with
  read data 0 and no write, and sets ``ERROR.reset_access``.
* An access that the far domain does not answer completes with ``reg_ack`` in the 64th
  reg_clk cycle after the request is sampled, the same way, and sets ``ERROR.timeout``.
  An answer seen in the 63rd cycle still completes the access normally, also in the
  64th. A timed-out write may or may not take effect.
* After a time-out the bridge keeps its request, address and data until the far
  domain finishes the handshake or enters reset. Until then every access to that
  domain completes at once with read data 0 and no write, and sets ``ERROR.busy``. A
  late answer is never taken for a later access.
* An access that is open when its far domain enters reset completes with read data 0
  and ``ERROR.reset_access`` once the flag is seen, unless its answer came first. A
  write may or may not take effect.
* A reg reset abandons an open access to another domain, but not its handshake,
  which still completes when the far domain runs. A new access to that domain
  waits for it within the 64-cycle time-out.

Register numbers 0x00 to 0x3f are in the reg domain, 0x40 to 0x7f in the smp domain
and 0x80 to 0xbf in the core domain. An unlisted number in a live domain reads 0,
ignores writes and sets no error. Numbers 0xc0 to 0xff behave as unlisted reg-domain
registers.

.. list-table:: Registers
   :header-rows: 1

   * - No.
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x47530101
     - block identity and release (0x47530100 in release 1.0, 0x47530101 in
       releases 1.1 and 2.0)
   * - 0x01
     - ``ERROR``
     - W1C
     - 0
     - [0] reset_access, [1] timeout, [2] busy
   * - 0x02
     - ``STATUS``
     - RO
     - 0
     - [0] smp in reset, [1] core in reset, [2] smp bridge busy, [3] core bridge busy,
       [4] smp_error (a bit of ``SMP_ERROR`` is set), [5] core_error (a bit of
       ``CORE_ERROR`` is set)
   * - 0x03
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [0] acquired, [1] error, [2] smp_error, [3] core_error
   * - 0x04
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] acquired (a declaration), [1] error, set by every access that sets a bit of
       ``ERROR``, also one already set,
       [2] smp_error (``STATUS.smp_error`` rose), [3] core_error (``STATUS.core_error``
       rose)
   * - 0x05
     - ``SCRATCH``
     - RW
     - 0
     - [31:0] free
   * - 0x40
     - ``CTRL``
     - WO
     - 0
     - [0] acquire: writing 1 starts a new search; reads 0
   * - 0x41
     - ``SYNC_THRESHOLD``
     - RW
     - 0x01000000
     - [31:0] compared with M_max / 32; 0 is not a supported setting
   * - 0x42
     - ``SYNC_STATUS``
     - RO
     - 0x2
     - [0] locked, set by a declaration and cleared only by the smp reset, so it stays 1
       during a new search, [1] searching, [7:2] symbol number of the last marker
   * - 0x43
     - ``PEAK_METRIC``
     - RO
     - 0
     - [31:0] M_max[36:5] of the current search, cleared by ``CTRL.acquire``
   * - 0x44
     - ``CFO_ANGLE``
     - RO
     - 0
     - [15:0] theta, sign-extended
   * - 0x45
     - ``OFFSET_WORD``
     - RO
     - 0
     - [31:0] offset_word in force
   * - 0x46
     - ``PHASE_TRIM``
     - RO
     - 0
     - [15:0] trim
   * - 0x47
     - ``SMP_ERROR``
     - W1C
     - 0
     - [0] fe_overrun, [1] cpe_late, [2] fifo_overflow
   * - 0x48
     - ``SMP_SCRATCH``
     - RW
     - 0
     - [31:0] free
   * - 0x80
     - ``CORE_STATUS``
     - RO
     - 0
     - [0] partner valid for the last symbol whose bin 0 took a marker, kept if that
       symbol aborts, [7:2] its symbol number, [31:16] symbols completed modulo 65,536
   * - 0x81
     - ``CPE``
     - RO
     - 0
     - [15:0] d of the last update sent, sign-extended
   * - 0x82
     - ``CORE_ERROR``
     - W1C
     - 0
     - [0] bin_gap, [1] orphan_bins, [2] marker_overflow
   * - 0x83
     - ``CORE_SCRATCH``
     - RW
     - 0
     - [31:0] free

The reset values are those read once the domain has left reset. ``SYNC_STATUS`` then
reads 0x2, since a search starts at release.

``reg_irq`` is high while any of bits 3 to 0 is set in both ``IRQ_STATUS`` and
``IRQ_ENABLE``. It is a register output, so it follows a change of either register at
the same reg_clk edge.

Error interrupts
~~~~~~~~~~~~~~~~

``STATUS.smp_error`` and ``STATUS.core_error`` are high while any bit of
``SMP_ERROR`` or ``CORE_ERROR`` is set, as seen through a two-flop synchronizer in
reg_clk. Each far domain keeps a summary flip-flop that loads the OR of its error
register's next value, so the summary changes at the same far clock edge as the error
bits. The summary's clock is the far domain's ungated clock, so it follows the error
register while the datapath units' clock gates are shut between symbols. A rise of a
``STATUS`` error bit sets the matching ``IRQ_STATUS`` bit. A fall sets nothing.

A handler for these interrupts does the following:

#. Read ``IRQ_STATUS`` and, for bit 2 or 3, read ``SMP_ERROR`` or ``CORE_ERROR``.
#. Clear the bits read in the far register with a W1C write.
#. Clear the ``IRQ_STATUS`` bit with a W1C write.
#. Read ``STATUS``. If the error bit is still high, a new error has been set, or the
   far domain's clock has stopped and the write in step 2 timed out
   (``ERROR.timeout``). Handle it again, or clear its ``IRQ_ENABLE`` bit.

An ``IRQ_STATUS`` bit can always be cleared, whatever the far domain does, so a far
clock that stops with an error set never holds ``reg_irq`` high. The bit is set again
only by a new rise of its ``STATUS`` bit.

.. list-table:: Latency of the error interrupts
   :header-rows: 1

   * - From
     - To
     - smp domain
     - core domain
   * - far clock edge that sets an error bit
     - ``STATUS`` bit high
     - within 99.1 ns
     - within 85.2 ns (86.2 ns in release 1.1)
   * - far clock edge that sets an error bit
     - ``IRQ_STATUS`` bit and ``reg_irq`` high
     - within 136.1 ns
     - within 122.2 ns (123.2 ns in release 1.1)
   * - ``reg_ack`` of the W1C write that clears the last error bit
     - ``STATUS`` bit low
     - within one reg_clk cycle
     - within one reg_clk cycle

The summary reaches the synchronizer within the crossing bound of its domain, which is
the shorter period of the two clocks: 25.0 ns from smp_clk and 11.111 ns from core_clk
(12.121 ns in release 1.1). In the worst case it arrives just after a reg_clk edge, so
the first stage takes it at the next edge, within the bound plus one reg_clk period.
The ``STATUS`` bit follows one edge later, and ``IRQ_STATUS`` and ``reg_irq`` one edge
after that. With the 37.037 ns reg_clk period this gives:

* smp domain: 25.0 + 2 x 37.037 = 99.1 ns and 25.0 + 3 x 37.037 = 136.1 ns;
* core domain: 11.111 + 2 x 37.037 = 85.2 ns and 11.111 + 3 x 37.037 = 122.2 ns
  (12.121 ns in release 1.1 gave 86.2 and 123.2 ns).

Three reg_clk cycles are 111.1 ns and four are 148.1 ns, so in releases 1.1 and 2.0
alike the ``STATUS`` bit follows within three reg_clk cycles and ``reg_irq`` within
four. A W1C write to a far error register is answered at the far clock edge that clears
the bits, and the answer crosses through a synchronizer of the same depth. The
``STATUS`` bit has therefore fallen before the next access can start.

.. list-table:: A reset of one domain alone, for the error interrupts
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``smp_rst_n`` or ``core_rst_n``
     - the domain's error register and summary clear, so its ``STATUS`` bit falls within
       three reg_clk cycles and nothing is set; ``IRQ_STATUS`` and ``IRQ_ENABLE`` keep
       their bits
   * - ``reg_rst_n``
     - ``IRQ_ENABLE`` and ``IRQ_STATUS`` clear. The synchronizers are outside the reg
       reset, so the first access after the release reads the far error state in
       ``STATUS``. An error bit that is high at the release sets its ``IRQ_STATUS`` bit
       at the first reg_clk edge after the release. A read of ``IRQ_STATUS`` accepted
       at that edge still returns 0, and the next read returns 1.

In release 1.0, ``ID`` reads 0x47530100, and ``STATUS[5:4]``, ``IRQ_ENABLE[3:2]`` and
``IRQ_STATUS[3:2]`` read 0 and ignore writes. Read ``ID`` to tell release 1.0 from the
later releases. At the ports and registers, releases 1.1 and 2.0 differ only in the
core_clk rate, and their ``ID`` is the same.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A W1C write and a hardware set of the same bit in one cycle
     - the bit stays set
   * - A W1C write to ``IRQ_STATUS`` and a rise of its ``STATUS`` error bit in one
       cycle
     - the bit stays set
   * - A far error register cleared while the other domain's error bit is set
     - only the cleared domain's ``STATUS`` bit falls; the other domain's ``STATUS`` and
       ``IRQ_STATUS`` bits, and ``reg_irq`` if that bit is enabled, stay high
   * - A far clock stopped with an error bit set
     - the ``STATUS`` bit stays high and the W1C write to the far register times out;
       the ``IRQ_STATUS`` bit clears and ``reg_irq`` falls, and the other domain's
       interrupt still works
   * - A write to ``STATUS``
     - ignored, as for every read-only register
   * - ``CTRL.acquire`` during a search
     - the search restarts with M_max = 0
   * - ``SYNC_THRESHOLD`` written during a search
     - the new value is used from the next comparison
   * - A status register read while the datapath updates it
     - the value before or after the update, never a mix, since the far domain
       captures the whole word in one cycle
   * - Two smp or core accesses in a row
     - the second starts when the first's handshake has returned to idle
   * - An access to a domain in reset, or timed out and still busy
     - completes with read data 0 and an error bit, as above
   * - A loop update and a declaration in one cycle
     - the declaration wins and the update is discarded
   * - The FIFO full
     - the new sample is dropped
   * - Bins while the block is not synchronized (empty marker queue)
     - the symbol is ignored and ``orphan_bins`` is set
   * - A new ``fft_start`` while a window is open
     - the open window's marker is discarded

Test mode
---------

With ``test_mode`` high the register domain runs on ``scan_clk`` and each OCC passes
``scan_clk`` while ``scan_en`` is high. When ``scan_en`` falls, each OCC synchronizes the
edge into its functional clock and passes exactly two functional clock pulses, launch
and capture, one functional period apart (11.111 ns for core_clk, 25.0 ns for smp_clk),
with no pulse shorter than the functional high or low phase. ``scan_en`` may change
only while ``scan_clk`` is low. The OCCs' own flip-flops are not on a scan chain. In
test mode each domain's reset comes straight from its pin, so that scan can control
it.
