Interface
=========

CAMBORNE-DEMOD takes one TEDS slot at a time on the sample port, stores it, and
returns four-bit log-likelihood ratios (LLRs) for every data subcarrier of the
twelve carriers on the LLR port. This document gives what is seen at the pins
and in the registers, exactly enough to verify the design from it. The
floorplan, clocking and budgets are in the specification.

Ports
-----

==================  =====  ===========  =======================================================
Port                Dir    Clock        Function
==================  =====  ===========  =======================================================
``clk``             in                  core clock, 87.5 to 100 MHz (period 10.0 to 11.428 ns)
``rst_n``           in     async        chip reset, active low
``smp_clk``         in                  sample clock, 50 MHz
``smp_i[9:0]``      in     ``smp_clk``  in-phase sample, two's complement
``smp_q[9:0]``      in     ``smp_clk``  quadrature sample, two's complement
``smp_valid``       in     ``smp_clk``  a transfer in this cycle
``smp_start``       in     ``smp_clk``  first transfer of a slot
``llr_clk``         out                 forwarded core clock
``llr_data[31:0]``  out    ``llr_clk``  eight LLRs
``llr_valid``       out    ``llr_clk``  a transfer in this cycle
``llr_last``        out    ``llr_clk``  last transfer of a carrier
``spi_sclk``        in     async        SPI clock, sampled by ``clk``
``spi_cs_n``        in     async        SPI select, active low
``spi_mosi``        in     async        SPI data in
``spi_miso``        out    ``clk``      SPI data out
``tck``             in                  test clock, 10 MHz at most
``tms``             in     ``tck``      test mode select
``tdi``             in     ``tck``      test data in
``tdo``             out    ``tck``      test data out, high impedance when idle
``trst_n``          in     async        test reset, active low
==================  =====  ===========  =======================================================

All inputs are sampled on the rising edge of their clock. The three clocks are
asynchronous to each other.

Sample port
-----------

A transfer is a rising edge of ``smp_clk`` with ``smp_valid`` high. A slot is
two header transfers followed by 19,584 sample transfers. ``smp_start`` is
high with the first header transfer and low with every other transfer of the
slot. ``smp_start`` is ignored in a cycle without ``smp_valid``. Gaps of any
length are allowed between transfers.

Header
~~~~~~

The header gives a two-bit modulation code for each carrier.

==========  ===================  ===================================
Transfer    Bits                 Content
==========  ===================  ===================================
header 0    ``smp_i[2k+1:2k]``   code of carrier k, k = 0 to 4
header 0    ``smp_q[2k+1:2k]``   code of carrier k + 5, k = 0 to 4
header 1    ``smp_i[1:0]``       code of carrier 10
header 1    ``smp_i[3:2]``       code of carrier 11
==========  ===================  ===================================

Other header bits are ignored.

=====  ==============  ==============================
Code   Modulation      Bits per axis and symbol (B)
=====  ==============  ==============================
0      4-QAM           1
1      16-QAM          2
2      64-QAM          3
3      reserved        none
=====  ==============  ==============================

A carrier with the reserved code is estimated but gives no LLRs. It sends
one marker transfer on the LLR port in its place and sets
``STATUS.reserved``.

Samples
~~~~~~~

Sample transfer n (0 to 19,583) carries the received value r of symbol time
t = n div 576, carrier c = (n div 48) mod 12 and subcarrier k = n mod 48, with
``smp_i`` as its real part and ``smp_q`` as its imaginary part.

Symbol time 0 is the sync column: all 48 subcarriers carry known symbols.
Symbol times 8, 17, 25 and 33 are the pilot columns 1 to 4. A pilot column
carries 13 pilots, pilot m (0 to 12) on subcarrier 4m for m < 12 and on
subcarrier 47 for m = 12, and data on its other 35 subcarriers. Every other
subcarrier of symbol times 1 to 33 carries data, so a carrier has 1,532 data
symbols.

Known symbols
~~~~~~~~~~~~~

Every sync and pilot symbol is (1 - 2a) + j(1 - 2b) times the transmitter's
pilot amplitude, with the bits a and b taken from the sequence

  s(0) to s(8) = 1, s(i) = s(i-5) xor s(i-9) for i >= 9.

The sync symbol of subcarrier k uses a = s(2k) and b = s(2k+1). Pilot m of
pilot column j (1 to 4) uses a = s(96 + 26(j-1) + 2m) and
b = s(96 + 26(j-1) + 2m + 1). Written with s(0) as the least significant bit,
s(0) to s(95) is 0x8951b3e78b72904ce8fbc1ff, and the 26 bits of pilot columns 1
to 4 are 0x323ab63, 0x2210088, 0x21aa721 and 0x144ecbd.

Data symbols use an odd-integer grid on each axis, with the pilot amplitude
divided by 1, 2 and 4 for 4-, 16- and 64-QAM as the grid unit. The axis levels
are therefore plus or minus 1 (4-QAM), 1 and 3 (16-QAM), and 1, 3, 5 and 7
(64-QAM) grid units. Bits map to levels in Gray code, with bit 0 the sign.

=======  ==========================  ==========
Level    64-QAM bits b0 b1 b2        16-QAM
=======  ==========================  ==========
+1       0 0 1                       0 0
+3       0 0 0                       0 1
+5       0 1 0
+7       0 1 1
-1       1 0 1                       1 0
-3       1 0 0                       1 1
-5       1 1 0
-7       1 1 1
=======  ==========================  ==========

4-QAM carries one bit per axis, 0 for the positive level.

Slot errors
~~~~~~~~~~~

===============  ===============================================  =================
Case             Outcome                                          Status bit
===============  ===============================================  =================
short slot       ``smp_start`` before the last sample: the        ``short_slot``
                 partial slot is discarded and the new one
                 starts
long slot        transfers after the last sample and before the   ``long_slot``
                 next ``smp_start`` are ignored
overrun          ``smp_start`` while the bank to fill still       ``overrun``
                 holds an unprocessed slot: the new slot is
                 ignored up to the next ``smp_start``
===============  ===============================================  =================

A slot is processed only when all 19,586 transfers have arrived. Bank 0 is
filled first after a reset, and the bank to fill alternates after each
complete slot. A discarded slot leaves its bank free and the order unchanged.
A complete slot is processed as soon as the other bank's slot is finished. If
the read side releases a bank in the same cycle in which the other bank
completes, the completed bank is read next with no gap. At the rates of the
ports the fill of a slot (at least 391.7 us) always outlasts the processing of
the one before (about 169 us), and the sample port accepts nothing while
either side is in reset or in memory test, so an overrun cannot arise from the
pins. The check stays as a guard of the bank state. Transfers that the slot
writer ignores after a reset or memory test set no status bit, and the next
``smp_start`` is not a short slot. Resets from ``CTRL`` and the memory test
leave every SPI register, ``SLOTS`` included, unchanged.

LLR computation
---------------

The results are bit-exact. Every quantity below is an integer. ``>>>`` is an
arithmetic shift right (rounding toward minus infinity), ``abs(x)`` the absolute
value, and ``sat(x, a, b)`` limits x to the range a to b. Nothing below can
overflow in the widths given.

Channel estimates
~~~~~~~~~~~~~~~~~

For a received value r at a known symbol p = pI + j pQ (pI, pQ = plus or minus
1), the least-squares estimate is

  LS(r, p) = sat((rI pI + rQ pQ) >>> 1, -512, 511)
          + j sat((rQ pI - rI pQ) >>> 1, -512, 511),

ten bits a part (the limit acts only when both parts of r are -512). Column 0 (symbol time 0) holds LS of each subcarrier against
its sync symbol. Pilot column j gives P(m) = LS at pilot m, and its estimate
column j is interpolated across subcarriers. Subcarrier k < 44 uses
Ha = P(k div 4), Hb = P(k div 4 + 1) and d = k mod 4, with weights
wa = 16 - 4d and wb = 4d. Subcarriers 44 to 47 use Ha = P(11), Hb = P(12) and
d = k - 44, with (wa, wb) = (16, 0), (11, 5), (5, 11) and (0, 16) for d = 0 to
3. Each part is

  H(k) = (wa Ha + wb Hb) >>> 4.

Time interpolation
~~~~~~~~~~~~~~~~~~

The estimate columns lie at symbol times 0, 8, 17, 25 and 33. Symbol time t
(1 to 33) lies between columns a and b = a + 1: t = 1 to 8 between 0 and 1,
9 to 17 between 1 and 2, 18 to 25 between 2 and 3, and 26 to 33 between 3 and
4. Its weight w(t) is

=========  ===================================================
t          w(t)
=========  ===================================================
1 to 8     4t
9 to 17    4, 7, 11, 14, 18, 21, 25, 28, 32
18 to 25   4 (t - 17)
26 to 33   4 (t - 25)
=========  ===================================================

(32 (t - ta) / (tb - ta), rounded half up). Each part of the estimate for
symbol time t and subcarrier k is

  H = Ha + ((w(t) (Hb - Ha)) >>> 5),

with Ha and Hb taken from columns a and b at subcarrier k.

Equalizer and derotator
~~~~~~~~~~~~~~~~~~~~~~~

With H = HI + j HQ and the received value r,

  zI = (HI rI + HQ rQ) >>> 5, zQ = (HI rQ - HQ rI) >>> 5,
  g = (HI HI + HQ HQ) >>> 5.

z has 16 bits a part and g 15 bits. The carrier's phasor (c, s) for symbol
time t derotates z:

  yI = (zI c + zQ s) >>> 9, yQ = (zQ c - zI s) >>> 9,

17 bits a part.

Demapper
~~~~~~~~

For modulation code m (0, 1 or 2) the grid unit is u = g >>> m. Each axis
value x (yI, then yQ) gives B = m + 1 raw LLRs:

=======  ======================  =====================  ============================
Code     L0                      L1                     L2
=======  ======================  =====================  ============================
0        x
1        x                       2u - abs(x)
2        x                       4u - abs(x)               2u - abs(abs(x) - 4u)
=======  ======================  =====================  ============================

A positive LLR favours bit 0. Each raw LLR becomes a four-bit two's
complement value

  q = sat(L >>> LLR_SCALE.shift, -7, 7).

The value -8 is never sent.

Phase tracker
~~~~~~~~~~~~~

The slicer decides each axis level a of a data symbol from abs(x): for code 0 it
is 1; for code 1, 1 if abs(x) < 2u and 3 otherwise; for code 2, 1, 3, 5 or 7 for
abs(x) below 2u, 4u, 6u or not. a takes the sign of x, positive for x = 0. The
phase error of a data symbol is

  e = yQ aI - yI aQ,

and E(t) is the sum of e over every data symbol of symbol time t. Pilot
positions give no error. With the fields of register ``LOOP`` read at the
carrier's start,

  eps = sat(E(t) >>> LOOP.err_shift, -32768, 32767),
  I   = sat(I + (eps >>> LOOP.ki_shift), -32768, 32767),
  theta(t + 1) = (theta(t) + (eps >>> LOOP.kp_shift) + I) mod 65536,

in this order, so theta uses the integrator already updated by symbol time t.
The modulo keeps the low 16 bits (0 to 65535). theta(1) = 0 for every carrier of every slot. I is the carrier's integrator,
one of twelve, which is zero after a reset of the core side and is kept from
slot to slot. It is updated after each symbol time 1 to 33 of a carrier with
LLRs, and a reserved carrier's integrator is left unchanged. The phasor of phase theta is c = C(theta >> 6), s = S(theta >> 6) with

  C(n) = round(511 cos(2 pi n / 1024)), S(n) = round(511 sin(2 pi n / 1024)),

rounding half away from zero.

LLR port
--------

LLRs leave carrier by carrier in carrier order 0 to 11. Within a carrier they follow symbol time 1 to 33, then subcarrier 0
to 47, skipping pilot positions. Each data symbol gives its B LLRs of yI (L0
first) and then its B LLRs of yQ. Eight LLRs form a transfer, the first in
``llr_data[3:0]`` and the eighth in ``llr_data[31:28]``. A carrier gives 383,
766 or 1,149 transfers for 4-, 16- and 64-QAM, and ``llr_last`` is high on its
final transfer only. ``llr_data`` and ``llr_last`` are 0 when ``llr_valid`` is
low.

A carrier with the reserved code sends exactly one transfer, the marker, in
its place in carrier order: ``llr_valid`` and ``llr_last`` high and
``llr_data`` 0. Every complete slot therefore ends twelve carriers on the
port, and a receiver knows a marker by its length of one transfer. The
marker leaves after the last transfer of the carrier before it and before
the first transfer of the carrier after it, however full the LLR FIFO is,
and this holds for carrier 0, for carrier 11 and for any run of reserved
carriers up to all twelve. The sequencer skips a reserved carrier only once
every LLR of the carriers before it has been sent, and the marker leaves two
``clk`` cycles after the skip.

There is no back-pressure. The receiver captures on the rising edge of
``llr_clk``; the outputs change after that edge and are stable for the next
(see the integration notes for the timing).

The port is idle for at least 8,192 ``clk`` cycles before the first transfer
of any slot that follows a reset of the core side or a memory test, and never
as long within a slot. A receiver that frames carriers on ``llr_last`` must
discard an unfinished carrier after 8,192 idle cycles and take the next
transfer as carrier 0 of a new slot. Markers count as carriers in this rule.

Throughput
~~~~~~~~~~

Every modulation is paced to 36 ``clk`` cycles per symbol time, so that a
carrier takes about 1,190 cycles whatever its code. A carrier's first symbol
time starts when its estimates are ready and at least 14 cycles after the
previous carrier's last lane step, and the following ones every 36 cycles, and the lanes never load
the chip more than in the all-64-QAM power virus. At 64-QAM the LLR port is
busy in every cycle of a full symbol time. A reserved carrier takes no symbol
periods, only its estimation (about 300 cycles) and the wait for the LLRs
before it to leave, so even eleven reserved carriers in a row leave the port
idle for far less than 8,192 cycles.

The 1,250-cycle limit below applies between consecutive carriers that both
carry LLRs. The estimation of a carrier starts only when the lanes have
issued the last step of the carrier two places before it, so a carrier that
follows a marker starts about 255 cycles later than one that follows a
carrier with LLRs. Its ``llr_last`` comes at most 1,500 cycles after the
marker.

==================================  =============  ==========
Figure                              Limit          Measured
==================================  =============  ==========
cycles between ``llr_last`` of      1,250          see README
consecutive carriers with LLRs
slot's last sample to carrier 11's  17,500         see README
``llr_last`` or marker
==================================  =============  ==========

SPI register port
-----------------

``spi_sclk``, ``spi_cs_n`` and ``spi_mosi`` are sampled by ``clk`` through
two-stage synchronizers, so ``spi_sclk`` is at most 5 MHz with high and low
times of at least 90 ns, and ``spi_cs_n`` is high for at least 200 ns between
frames. The port uses SPI mode 0: the host changes ``spi_mosi`` after the
falling edge of ``spi_sclk`` and the chip samples it at the rising edge, and
the chip changes ``spi_miso`` within 70 ns of a falling edge. ``spi_cs_n``
falls at least 90 ns before the first rising edge of ``spi_sclk`` and rises
no earlier than the falling edge after the 24th. ``spi_miso`` is 0 within
70 ns after ``spi_cs_n`` rises.

A frame is 24 bits, most significant bit first:

========  ===================================================
Bits      Content
========  ===================================================
23        1 read, 0 write
22:16     register address
15:0      write data, or read data on ``spi_miso``
========  ===================================================

A write takes effect on the third rising edge of ``clk`` after the 24th
rising edge of ``spi_sclk``. A frame
that ends early is ignored, and bits after the 24th are ignored. A read
returns the register as it was when the address was complete, on
``spi_miso`` from the falling edge after bit 16. ``spi_miso`` is 0 outside
the data bits of a read.

Registers
~~~~~~~~~

======  ===============  ======  ======  ============================================================
Addr    Name             Access  Reset   Fields
======  ===============  ======  ======  ============================================================
0x00    ``ID``           RO      0xCD02
0x01    ``CTRL``         RW      0x0000  [0] ``core_reset``, [1] ``sample_reset``
0x02    ``STATUS``       RW1C    0x0000  see below
0x03    ``LLR_SCALE``    RW      0x0007  [3:0] ``shift``
0x04    ``LOOP``         RW      0x0306  [3:0] ``err_shift``, [7:4] ``kp_shift``, [11:8] ``ki_shift``
0x05    ``SLOTS``        RO      0x0000  slots processed, modulo 65,536
0x06    ``BIST``         RO      0x0000  [9:0] macro failed, [14] done, [15] running
======  ===============  ======  ======  ============================================================

Other addresses read 0 and ignore writes. Unused bits read 0.

``STATUS`` bits are set by the hardware and cleared by writing 1. A set and a
clear of one bit in the same cycle leave it set.

====  ================  ====================================================
Bit   Name              Set when
====  ================  ====================================================
0     ``short_slot``    a slot was cut short by ``smp_start``
1     ``long_slot``     transfers arrived after a slot's last sample
2     ``overrun``       a slot was ignored because its bank was not free
3     ``reserved``      a carrier with the reserved code was processed, on
                        the ``clk`` edge that launches its marker
4     ``bist_abort``    memory test dropped a slot in progress
====  ================  ====================================================

``LLR_SCALE`` and ``LOOP`` are sampled in the cycle in which a carrier's first
lane step issues, 17 ``clk`` cycles before the carrier's first transfer (18
at 4-QAM), so a carrier uses one setting throughout. That cycle cannot be
seen at the pins, so a write that takes effect within those cycles before a
carrier's first transfer may apply to that carrier or to the next.
``SLOTS`` counts a slot once carrier 11's last lane step has drained, 9 to
12 ``clk`` cycles before the edge that launches carrier 11's ``llr_last``,
or one cycle after the edge that launches the marker when carrier 11 is
reserved. ``BIST`` bits 0 to 7 are the slot-buffer macros, bank 0 macros 0 to
3 then bank 1 macros 0 to 3, and bits 8 and 9 the even and odd estimate macros.

Resets
------

=========================  ====================  ===============================================
Reset                      Minimum length        Effect
=========================  ====================  ===============================================
``rst_n`` low              100 ns, both clocks   everything but the TAP controller and its
                           running               instruction register; clears ``test_mode``
``CTRL.core_reset`` = 1    set by one write      core side: slot writer and buffer control,
                           frame and cleared     estimator, lanes, integrators, sequencer,
                           by the next or a      LLR port; the sample FIFO as one unit
                           later one
``CTRL.sample_reset`` = 1  as ``core_reset``     sample side and the sample FIFO as one unit
``trst_n`` low             100 ns                TAP controller, instruction register and
                                                 ``test_mode``
memory test                while it runs         core side and sample side, as above
=========================  ====================  ===============================================

``rst_n`` also clears every register of the SPI port and ends a memory test
in progress at once. It sets the TAP's instruction register to ``IDCODE``
(the controller's state is reset only by ``trst_n`` and ``tms``), so a TAP
left unreset with ``tck`` stopped never holds the chip in ``EXTEST``. A reset of the core side first clears the LLR port's output
registers synchronously at a transfer boundary, and the logic that feeds them
one cycle later, so no transfer is ever torn. A marker that has not
left when the reset starts is dropped with the rest of the slot. ``llr_valid`` is low from the
fourth rising edge of ``clk`` after ``rst_n`` falls (``rst_n`` passes a
two-stage synchronizer) or the second after a write that sets
``core_reset``, until the first transfer of a new slot.

A reset of either side resets the sample FIFO as one unit. Each side holds its
pointer at zero until it has seen the other side's reset, so the sample port
accepts nothing from the start of either reset until both sides are released
and the handshake is complete (within 4 ``smp_clk`` plus 4 ``clk`` periods
after the later release). A side is released when its reset leaves the
synchronizer of its own clock: for ``rst_n``, the fourth rising ``clk`` edge
and the second rising ``smp_clk`` edge after the pin rises, and for a
``CTRL`` write that clears a reset, the third rising ``clk`` edge after the
frame's last rising ``spi_sclk`` edge, plus two rising ``smp_clk`` edges for
the sample side. The port may accept its first transfer earlier than the
bound, never later. Transfers during a reset are never stored. The slot writer then ignores transfers until the
next ``smp_start``. A slot that was being filled is discarded, and a reset of
the core side also drops every stored slot, so both banks are free after it. A reset of the
sample side alone leaves the slot being processed, and the LLRs of a slot
already stored still leave in full.

Where two requests meet
-----------------------

=====================================  ================================================
Case                                   Outcome
=====================================  ================================================
SPI write and hardware set of one      the bit stays set
``STATUS`` bit
SPI write of ``LLR_SCALE`` or          used from the next carrier, or from the one
``LOOP`` during a carrier              after it if the write takes effect within 17
                                       cycles (18 at 4-QAM) before that carrier's
                                       first transfer (see Registers)
``MBIST`` loaded during traffic        core and sample sides held in reset; the slot
                                       being filled or processed is dropped and
                                       ``STATUS.bist_abort`` set; the LLR port stops at
                                       a transfer boundary
estimator write and lane read on one   the lane read goes first; the write waits in a
estimate macro                         queue; the estimator stalls while the queue is
                                       full; a carrier starts only with the queue empty
lanes and estimator on the slot        never on one macro: the estimator reads carrier
buffer                                 c + 1 (macro (c + 1) mod 4) while the lanes read
                                       carrier c (macro c mod 4)
``smp_start`` and a bank swap          a bank released in cycle n is free for a slot
                                       start from cycle n + 1
``rst_n`` and ``trst_n`` together      both apply; ``test_mode`` is clear
=====================================  ================================================

Memory test
-----------

The TAP instruction ``MBIST`` starts a March C- test of all ten macros when it
is loaded (Update-IR). The test runs to its end even if another instruction
is loaded, and loading ``MBIST`` again while it runs does not restart it. The eight 2048x64 macros are tested together, then the two 256x64
macros, with all-zero and all-one data and every bit enabled: the elements
are up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0) and down(r0).
The test takes at most 50,000 ``clk`` cycles. While it runs, the core and
sample sides are held in reset and ``BIST.running`` is 1. At its end
``BIST.done`` is 1 and each failed macro's bit is 1 in ``BIST`` and in the
TAP's ``MBIST`` register. Each macro's enables stay low for two cycles around
every change of its BIST enable.

The request passes a two-stage synchronizer and the test's start register
before it resets the core side, so ``llr_valid`` is low from the fifth rising
``clk`` edge after the ``tck`` edge at which ``MBIST`` becomes the
instruction (see TAP). ``BIST.done`` is set as the hold is dropped. The core
side is released two ``clk`` edges later and the sample side after one
``clk`` edge and two ``smp_clk`` edges, so the sample port accepts again
within 6 ``smp_clk`` plus 6 ``clk`` periods after ``BIST.done`` is set.

TAP
---

The TAP follows IEEE 1149.1. ``tdo`` changes on the falling edge of ``tck``
and is driven only in Shift-IR and Shift-DR.

=============  ========  ==============================================
Instruction    Code      Data register
=============  ========  ==============================================
``EXTEST``     0000      boundary register, 62 bits
``IDCODE``     0001      device identification, 32 bits (after reset)
``SAMPLE``     0010      boundary register (SAMPLE/PRELOAD)
``SCAN_MODE``  1000      bypass; sets ``test_mode`` at Update-IR
``MBIST``      1001      memory test result, 12 bits
``BYPASS``     1111      bypass, 1 bit
=============  ========  ==============================================

Other codes select the bypass register. The instruction register captures
0001. ``IDCODE`` is 0x2CD3D001 (version 2, part 0xCD3D, manufacturer field 0
to be assigned). The ``MBIST`` register captures {running, done, failed[9:0]}
with failed[0] nearest ``tdo``.

``test_mode`` stays set after ``SCAN_MODE`` until a TAP reset or ``rst_n``.
The boundary register holds, from ``tdo``, one cell for each input pad
``smp_i[0]`` to ``smp_i[9]``, ``smp_q[0]`` to ``smp_q[9]``, ``smp_valid``,
``smp_start``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi`` and ``rst_n`` (26
cells, capture only), then one for each output pad ``llr_data[0]`` to
``llr_data[31]``, ``llr_valid``, ``llr_last``, ``llr_clk`` and ``spi_miso``
(36 cells, capture and update). The output cells capture the core's outputs,
in ``EXTEST`` too. ``EXTEST`` drives the output pads from the update stages
and holds the core's inputs at the values captured when it was loaded and at
each later Capture-DR. The ``rst_n`` cell only observes, since a low
``rst_n`` also ends ``EXTEST``.

A new instruction, with ``test_mode``, the memory test request and the
``EXTEST`` input hold, takes effect on the falling edge of ``tck`` in
Update-IR, and the update stages load on the falling edge in Update-DR, as
IEEE 1149.1 requires. In Test-Logic-Reset ``IDCODE`` is in force from the
first falling edge, so the core has its pins back even if ``tck`` then stops.
One register selects ``EXTEST`` for every pad and core input, so a pin never
leaves the core while ``SAMPLE`` is loaded or left, and ``SAMPLE`` can be used
while slots stream.

Test mode
---------

With ``test_mode`` set, ``smp_start`` is the scan enable, each of
``smp_i[9:0]`` and ``smp_q[9:0]`` is the scan input of one chain, and
``llr_data[19:0]`` carry the chains' scan outputs while the scan enable is
high. Nineteen chains are clocked by ``clk`` and one by ``smp_clk``, both
shifted at up to 25 MHz. The chains are stitched by location after
placement, so the pairing of scan inputs, scan outputs and clocks is fixed by
the layout and listed with the hand-off views (chain list) and in the
integration notes.
Internal resets are inactive in test mode and ``rst_n`` must stay high.
Test mode leaves the core's state undefined, so a reset of the core side
(``rst_n`` or ``CTRL.core_reset``) must follow it before the next slot.
