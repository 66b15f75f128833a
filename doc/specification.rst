Specification
=============

CAMBORNE-DEMOD demodulates the twelve 150 kHz TEDS QAM carriers of a TETRA
base-station slot. The front-end FPGA sends the subcarrier values of a slot on
a 50 MHz sample port. The chip stores the slot, estimates each carrier's
channel from its sync and pilot symbols, equalizes, derotates and demaps the
data symbols in two lanes at 87.5 MHz, and sends 4-bit LLRs to the channel
decoder on a 32-bit port with a forwarded clock. It is built in IHP SG13G2 as
one flat level, ``camborne_demod``, which contains the core ``demod_core`` and
its pad ring. The ports, registers and bit-exact arithmetic are given in the
interface specification.

Data flow
---------

::

  sample port -> smp_rx -> smp_fifo -> slot_writer -> slot_buffer
                                                      |         |
                                                      v         v
                                                 pilot_est    eq_lane x LANES -> llr_tx -> LLR port
                                                      |         ^   |    ^
                                                      v         |   v    |
                                                 est_buffer ----+  phase_track

The sample receiver registers the port in the ``smp_clk`` domain and frames the
two header transfers. The sample FIFO carries every transfer into the ``clk``
domain, where the slot writer puts the header's 24 bits of modulation codes
into the fill bank's code register and writes each sample into its field of
the slot buffer. One bank fills while the other is read. When a slot is
complete and the other bank's slot is finished, the complete bank becomes the
read bank.

The pilot estimator works one carrier ahead of the lanes. It reads the sync
column and the four pilot columns of carrier c + 1, forms least-squares
estimates, interpolates them across subcarriers and writes five estimate
columns into the estimate buffer. Meanwhile the lanes process carrier c. A
lane step reads the received value from the slot buffer and the two bracketing
estimates from the estimate buffer, interpolates in time, forms conj(H) r and
\|H\|\ :sup:`2`, derotates by the carrier's phasor and demaps into 4-bit LLRs.
The slicer's decisions feed the phase tracker, which returns one phasor per
symbol time. The LLR transmitter packs eight LLRs into each 32-bit word, queues
the words in a 32-word FIFO and sends one word a cycle with ``llr_clk``. The
carrier sequencer issues every lane step on a fixed schedule and holds the
credit of the LLR FIFO.

The SPI registers, the memory BIST and the TAP sit beside the datapath. The
TAP starts the memory test and sets scan mode.

Targets
-------

======================================  ====================================  ====================================
Target                                  Limit                                 Measured by
======================================  ====================================  ====================================
core clock at the slow corner           87.5 MHz (11.428 ns), uncertainty     sign-off timing, every mode, slow
(1.08 V, 125 C)                         0.35 ns setup and 0.05 ns hold        and fast corners
cycles between ``llr_last`` of          at most 1,250                         ``FIGURE carrier_cycles``,
consecutive carriers                                                          ``test=virus``
slot's last sample to carrier 11's      at most 17,500 cycles (0.2 ms)        ``FIGURE slot_latency_cycles``,
``llr_last``                                                                  ``test=virus``
sample port                             input delay 9 ns of 20 ns, hold       sign-off port budgets
                                        2 ns, against ``smp_clk`` at the pin
LLR port                                output delay 5 ns against             sign-off port budgets
                                        ``llr_clk``, receiver hold 0 ns
TAP                                     40 ns in and out of 100 ns            sign-off port budgets
clock insertion, ``clk`` and            at most 3.5 ns from the pad to any    project script on the routed
``smp_clk``                             register, skew at most 0.6 ns         database
static IR drop                          2% a rail at 1.25 times the virus's   sign-off IR drop on ``test=virus``
                                        core power, fed from the core pads
                                        only (1.6% at the virus's power)
power virus                             at least 1.2 times the sustained      project script on the final netlist
                                        workload's core power
memory BIST                             passes on all ten macros              ``test=mbist`` on the final netlist
core utilization                        52% with macros, square core          CI floorplan script
size                                    about 40,150 cells with two lanes,    synthesis
                                        the specification's ceiling 60,000
======================================  ====================================  ====================================

The throughput and latency limits are measured on the power virus, in which
every carrier is 64-QAM.

Names and corners
-----------------

The clocks in the SDC carry the names of their source ports: ``clk``,
``smp_clk``, ``tck``, and ``llr_clk``, which is generated on the output port
``llr_clk`` from ``clk``. The period of ``clk`` is 11.428 ns everywhere (87.5
MHz rounded to the faster side). The corners are the kit's
``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``. The SRAM
macros' fast view is characterised at 1.32 V and -55 C and is used at the fast
corner, because the kit has no -40 C view of them.

The sizing parameter ``LANES`` is 2, and 3 is also accepted. Every figure
below is for two lanes unless stated.

Units
-----

==================  ===============  ===========  ===================================================  ======
Unit                Module           Clock        Work                                                 Cells
==================  ===============  ===========  ===================================================  ======
sample receiver     ``smp_rx``       ``smp_clk``  input registers, header framing, FIFO write side     23
sample FIFO         ``smp_fifo``     both         16 entries, Gray pointers, reset as one unit         985
slot writer         ``slot_writer``  ``clk``      header decode, bank fill, field writes by bit mask   154
slot buffer         ``slot_buffer``  ``clk``      eight 2048x64 wrappers, bank swap with each          2,688
                                                  bank's codes, two read ports
pilot estimator     ``pilot_est``    ``clk``      least-squares estimates, interpolation across        2,256
                                                  subcarriers, column writes
estimate buffer     ``est_buffer``   ``clk``      two 256x64 wrappers, port arbitration, write queue   402
equalizer lane      ``eq_lane``      ``clk``      time interpolation, matched filter, derotator,       12,500
(``LANES`` copies)                                max-log demapper, slicer                             each
phase tracker       ``phase_track``  ``clk``      error sum over the lanes, PI loop, phasor,           2,281
                                                  twelve integrators
carrier sequencer   ``carrier_seq``  ``clk``      carrier and lane-step schedule, LLR credit           996
LLR transmitter     ``llr_tx``       ``clk``      packing, 32-word FIFO, output registers,             3,289
                                                  ``llr_clk``
SPI registers       ``spi_regs``     ``clk``      oversampled SPI slave, control and status            347
memory BIST         ``mbist``        ``clk``      March C- on all ten macros through their BIST ports  958
TAP                 ``jtag_tap``     ``tck``      IEEE 1149.1 controller, boundary register,           748
                                                  ``SCAN_MODE``, ``MBIST``
clock and reset     ``clk_rst``      all          reset synchronizers, test-mode reset hold,           21
                                                  scan enable cell
==================  ===============  ===========  ===================================================  ======

The cell counts are those of synthesis, each unit mapped to the slow-corner
library on its own (the cell-count run record). They add up to 40,148 logic
cells with two lanes, before hold, tree, repair and scan buffers, against the
30,300 first planned. The difference is in the lanes. A lane accepts a step
every cycle of a symbol period's step window, two steps in every three cycles
on average, so none of its fourteen multipliers (time interpolation, the
matched filter and channel gain, the derotator and the phase error) can be
shared between operations. Each is pipelined for the slow corner, and the
demapper's thresholds and saturation follow them. A third lane would add
about 12,500. Every macro, clock gate and synchronizer cell sits behind one of
the wrappers ``sram_2048x64``, ``sram_256x64``, ``clock_gate``, ``sync_ff`` and
``reset_sync``. About 1% spare gates are spread over the core for metal-only
changes.

Memories
--------

================  ======  ======================================  ===============
Buffer            Macros  Cell                                    Size (um)
================  ======  ======================================  ===============
slot buffer       8       ``RM_IHPSG13_1P_2048x64_c2_bm_bist``    784.48 x 626.7
estimate buffer   2       ``RM_IHPSG13_1P_256x64_c2_bm_bist``     784.48 x 118.78
================  ======  ======================================  ===============

Every macro is single-port with a bit mask and a BIST port. Its ``A_DLY`` pin is tied to 1. The wrapper registers ``A_DOUT``
with no logic in between, because clock-to-output is 9.05 ns at the slow
corner. Both buffers return read data four cycles after the request.

Slot buffer
~~~~~~~~~~~

Bank 0 and bank 1 each hold four 2048x64 macros. A 64-bit word holds three
20-bit samples (10 bits I and 10 bits Q) of one carrier and symbol time, so a
carrier's symbol column is 16 words and a carrier is 34 x 16 = 544 words.
Samples are written one at a time, with the bit mask selecting their field.

===================  ==========================================
Item                 Value for carrier c, symbol time t,
                     subcarrier k
===================  ==========================================
macro                c mod 4 of the bank
word address         (c div 4) x 544 + 16 t + k div 3
field                k mod 3
words used           1,632 of 2,048 in each macro
===================  ==========================================

Each bank has its own 24-bit modulation code register, written from the
header and read only while that bank is the read bank, so the next slot's
header cannot change a carrier in progress. The slot buffer has two read
ports. The lanes read carrier c in macro c mod 4 while the estimator reads
carrier c + 1 in macro (c + 1) mod 4, so the two ports never meet on one
macro. With two lanes a one-word holding register serves the three samples of
a word, so a lane step needs at most one new read.

Estimate buffer
~~~~~~~~~~~~~~~

Two 256x64 macros hold the estimate columns: columns 0, 2 and 4 in the even
macro and columns 1 and 3 in the odd one. A word holds the ``LANES`` estimates
of one lane step in one format of at most 21 bits an estimate, which fits
three lanes in 64 bits.

==========  ================================  ================================
Bits        Field                             Range
==========  ================================  ================================
7           carrier index mod 2               0 or 1
6:5         estimate column div 2             0 to 2 (even), 0 to 1 (odd)
4:0         lane step s                       0 to 48 / ``LANES`` - 1
==========  ================================  ================================

With two lanes the even macro uses 2 x 3 x 24 = 144 words and the odd macro
96. Symbol time t lies between an even and an odd column, so a lane step reads
both macros once.

The lanes have priority. The estimator's writes wait in a queue and take the
cycles in which no lane step is issued (the idle part of each symbol period
and the carrier change). A carrier needs 5 x 24 = 120 writes and has 33 x 12 =
396 idle cycles. The estimator stalls while the queue is full, a write never
sets ``A_REN``, and a carrier change waits until the queue is empty.

Lane schedule and throughput
----------------------------

Lane l takes subcarrier ``LANES`` x s + l at lane step s, so a symbol time
takes 48 / ``LANES`` steps and the LLRs leave in subcarrier order. The lanes
skip symbol time 0, which carries no data. Every modulation is paced to a
symbol period of 36 ``clk`` cycles.

===============  =====================  =====================
Cycles           Two lanes              Three lanes
===============  =====================  =====================
steps            0 to 23 (24 steps)     0 to 15 (16 steps)
idle             24 to 35 (12 cycles)   16 to 35 (20 cycles)
===============  =====================  =====================

A carrier with LLRs takes 33 x 36 = 1,188 cycles plus the carrier change. The
change loads the carrier's ``LLR_SCALE`` and ``LOOP`` settings and its
integrator, and waits for an empty estimate write queue. It takes a few cycles
and may take up to 62 before a carrier exceeds 1,250, so a carrier is about
1,190 cycles.

A new carrier's modulation code, LLR shift and loop gains change when its
first lane step issues. The last step of the carrier before reads them until
13 cycles after its own issue, so the sequencer issues a carrier's first step
at least 14 cycles after the last step before. Each lane keeps a registered
copy of the code beside its demapper, which changes one cycle after the
sequencer's register, that is two cycles after the first step issues. A step
reaches the first lane stage that reads the code (the filter stage) at least
four cycles after its issue, and the old carrier's reads end at least two
cycles before the copy changes, so every step reads its own carrier's code
from the copy. An assertion in the lane holds the copy equal to the
sequencer's code whenever a step is in a stage that reads it, in every bench
run.

===========  ===========  ==============  ===============  ====================
Code         Lane steps   LLR transfers   Port busy        Carrier period
===========  ===========  ==============  ===============  ====================
4-QAM        792          383             32%              1,188 + change
16-QAM       792          766             64%              1,188 + change
64-QAM       792          1,149           97%              1,188 + change
reserved     0            0               0                estimation + change
===========  ===========  ==============  ===============  ====================

A carrier with the reserved code is estimated as usual but gets no symbol
periods. The lanes move on once the next carrier's estimates are written,
which takes about 300 cycles (estimate). The interface specification (LLR
port) allows no idle gap of 8,192 cycles inside a slot. Ten reserved carriers
between two carriers with LLRs leave the port idle for about 3,000 cycles,
well below it.

Slot latency
~~~~~~~~~~~~

A slot is processed once all 19,586 transfers have arrived. From the slot's
last sample to carrier 11's ``llr_last`` the time is the estimation of carrier
0 (about 300 cycles), twelve carriers at about 1,190 cycles (14,280) and the
drain of the lane pipeline and LLR FIFO (under 50 cycles). That gives about
14,600 cycles (167 us) against the limit of 17,500, a margin of about 2,900
cycles. The first and last terms are estimates. The fill of a slot takes at
least 19,586 x 20 ns = 391.7 us, so processing always finishes before the next
slot is complete.

LLR port load and FIFO credit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 64-QAM a data symbol gives 6 LLRs, so a carrier gives 1,532 x 6 / 8 =
1,149 transfers in 1,188 cycles. A full symbol time gives 48 x 6 / 8 = 36
transfers in its 36 cycles, so the port is busy in every cycle and the LLR
FIFO must never run empty. The 39 idle port cycles of a carrier all fall in
the four pilot columns (35 data symbols, 26.25 words each).

A 64-QAM step gives 12 LLRs (1.5 words), so the FIFO's write side takes up to
two words a cycle. The sequencer issues a step only when the FIFO has credit
for every LLR in flight and this step's, so nothing after issue ever stalls.
The credit is 32 words (256 LLRs).

Let L be the lane pipeline's depth in cycles from issue to the FIFO write.
The first words of a symbol time reach the FIFO L cycles after its first step,
so for the port to keep sending, the FIFO must then still hold at least L
words from the previous symbol time. During the 24 step cycles 36 words are
issued and 24 are sent, so the credit in use rises by 12 words. With about
four more words for the credit's return from the east strip and a partly
packed word (estimate), the last step of a symbol time needs

  L + 12 + 4 <= 32, so L <= 16 cycles.

The lane pipeline must therefore stay within about 16 cycles. A deeper
pipeline makes the sequencer stall on credit at 64-QAM, which breaks the fixed
symbol period and the phase loop's timing. With three lanes a step gives 18
LLRs (2.25 words), the write side needs three words a cycle, and the swing
grows to 36 - 16 = 20 words, which leaves about 8 cycles for the pipeline.
Three lanes would therefore need a shorter pipeline or steps spread over the
period, and they are not planned.

Phase loop
----------

The decision-directed errors of both lanes are summed over a symbol time. A PI
update and a sin/cos lookup then produce the next phasor. From the cycle in
which the derotator outputs a symbol time's last step to the cycle in which the
new phasor reaches it takes at most 6 cycles. The last step of a symbol time
is issued in cycle 23 and the next symbol time's first step in cycle 36, so
the first step reaches the derotator 13 cycles after the last one left it.
The new phasor is then in place at least 7 cycles early. The sequencer issues
the first step of each symbol time on this fixed count and never waits for
the phasor.
The derotator asserts that the phasor it uses carries the current symbol
time's index.

The phase restarts at symbol time 1 of every carrier in every slot. Each
carrier's integrator is kept across slots in a 12-entry register file.

Clocks and modes
----------------

===========  ==========  ===============  =====================================
Clock        Period      Source           Drives
===========  ==========  ===============  =====================================
``clk``      11.428 ns   south pad,       core datapath, SPI, BIST, LLR port
                         centre
``smp_clk``  20 ns       south pad,       west strip only (sample receiver,
                         west end         FIFO write side)
``tck``      100 ns      south pad        TAP and boundary register
``llr_clk``  11.428 ns   from ``clk``     output pad ``llr_clk``
===========  ==========  ===============  =====================================

The three input clocks are asynchronous to each other. Every crossing goes
through a ``sync_ff``, a ``reset_sync`` or the sample FIFO.

=============  ==============================  ==========================================
Mode           Clocks (ns)                     Case analysis
=============  ==============================  ==========================================
``func``       ``clk`` 11.428, ``smp_clk``     ``test_mode`` 0, BIST enable 0
               20, ``tck`` 100, ``llr_clk``
``mbist``      as ``func``                     BIST enable 1
``shift``      ``clk`` and ``smp_clk`` 40,     ``test_mode`` 1, scan enable 1
               ``tck`` 100
``capture``    as ``func``                     ``test_mode`` 1, scan enable 0
=============  ==============================  ==========================================

Clock tree
~~~~~~~~~~

``clk`` enters at the centre of the south edge and ``smp_clk`` at the west end,
which drives only the west strip. For both clocks the insertion delay from the
pad to any register is at most 3.5 ns at the slow corner and the skew at most
0.6 ns, because the line card's capture windows assume these figures. Straps
or spread buffers added at hot spots must keep within them.

The tree is built by OpenROAD's tree builder from ``sg13g2_buf_16`` stages at
most 300 um apart, with leaf clusters of at most eight sinks (the kit's fanout
limit) within 100 um. Each stage costs about 0.12 ns at the slow corner, so
wider spacing takes fewer stages. The builder roots each tree at the centre
of its sinks, up to 1.5 mm from the pad, so the clock stage places a
``sg13g2_buf_16`` beside each clock pad and repeaters at most 400 um apart on
the trunk from it to each root. Buffers that placement repair left on a clock
root are removed first, because the builder skips a root that already has
one. The clock stage's own script (``flow/scripts/clock_tree.tcl``) holds
these settings. A project script (``tools/clock_insertion.tcl``) measures the
insertion delay and skew of every register clock pin at the slow corner on
the final layout, with its extracted parasitics.

The LLR port registers are spread over 2.1 mm of the east strip, and
sign-off holds each within 0.5 ns of their mean clock arrival. The tree
stage gives a sink with a slow edge a chain of repeaters from its leaf, and
such a chain can clock a port register up to 0.5 ns after the others. The
closing ECO round therefore moves a port register that is more than 0.15 ns
later than the port registers' median to the clock net of a port register
within 200 um that is clocked at least 0.1 ns earlier, where that net has
fewer than eight sinks and no clock gate above it.

Each SRAM's clock pin is tapped about 0.7 ns ahead of the registers that feed
and capture it. The tree builder gives the macros a tree of their own, which
reaches them about 0.6 ns ahead of the registers' mean at the slow corner. ``A_CLK`` and ``A_BIST_CLK`` of a macro come from the same
branch. The SRAM clock pins are not registers and are left out of the skew
figure. The early tap serves both directions:

==========================  =========================  =========================
Path                        Without the early tap      With the 0.7 ns tap
==========================  =========================  =========================
read, ``A_DOUT`` to the     11.428 - 9.05 - 0.35 =     about 2.73 ns
wrapper register            2.03 ns for register
                            setup, 5% derate and wire
hold at ``A_DIN`` and       1.0 + 0.05 = 1.05 ns       about 0.35 ns
``A_BM``                    from the input path
hold at ``A_ADDR``          0.87 + 0.05 = 0.92 ns      about 0.22 ns
                            from the input path
==========================  =========================  =========================

The remaining hold is covered by the launching register's clock-to-output
delay and by delay cells. The macros' setup times are below 0.5 ns at the
slow corner, so the 0.7 ns taken from the write and address paths costs
little.

LLR forwarded clock
~~~~~~~~~~~~~~~~~~~

The data at the LLR pins must change after ``llr_clk`` rises, because the
receiver's hold is 0 ns. With matched paths the hold fails by about 0.5 ns at
both corners. Three measures set the offset:

* the ``llr_clk`` pad buffer in ``llr_tx`` is tapped five levels of the tree
  above the leaf that clocks the LLR output registers,
* a ``sg13g2_buf_16`` drives the ``llr_clk`` pad from the boundary-scan gate,
  so the pad sees a sharp edge,
* each of the 34 data, ``llr_valid`` and ``llr_last`` pads gets three
  ``sg13g2_dlygate4sd3_1`` delay cells in front of it.

With both corners loaded in one session, OpenSTA gives the generated clock
the slow corner's latency, so the flow's repair is kept off these pins and
``flow/scripts/llr_port.tcl`` times them one corner at a time, as sign-off
does. The port's timing is derived in the integration notes (LLR port
timing).

Resets
------

``rst_n`` resets everything but the TAP controller and its instruction
register, and clears ``test_mode`` and any memory test. Its minimum length and
the effect of every reset on the ports are in the interface specification
(Resets).

Core side
~~~~~~~~~

The core-side reset is asserted synchronously to ``clk``. ``rst_n`` is sampled
by ``clk`` through a two-stage synchronizer, and by the fourth rising edge
after ``rst_n`` falls the LLR port's output registers clear, at a transfer
boundary. The logic that feeds them
clears one cycle later. A write that sets ``CTRL.core_reset``
follows the same order. An asynchronous assertion would change the FIFO
pointers and the output registers at different times and could tear a word
with ``llr_valid`` high. Release is synchronous to ``clk`` as well. A core-side reset drops every stored slot, so the next
transfer on the LLR port follows a complete fill (at least 34,275 ``clk``
cycles).

Sample side
~~~~~~~~~~~

The sample side is reset by ``rst_n`` or ``CTRL.sample_reset``, asserted
asynchronously and released through a ``reset_sync`` in the ``smp_clk``
domain. It has no output port, so an asynchronous assertion tears nothing.

Sample FIFO
~~~~~~~~~~~

A reset of either side resets the sample FIFO as one unit. Each side holds its
pointer at zero until it has seen the other side's reset through a two-stage
``sync_ff``. This two-way handshake keeps a reset of one side from leaving the
other with a stale pointer, and the sample port accepts nothing until both
sides are released. The slot writer then drops input until the next
``smp_start``.

The 100 ns minimum of ``rst_n`` spans at least eight ``clk`` edges and five
``smp_clk`` edges. That covers the sampling of ``rst_n`` in both domains, the
two-step clear of the LLR port, and the two-stage crossing each way of the
FIFO's handshake.

Memory test
~~~~~~~~~~~

The TAP instruction ``MBIST`` starts the test. The BIST holds the core side
and the sample side in reset for the whole test and drops the slot in
progress with ``STATUS.bist_abort``. It drives ``A_BIST_EN`` from a ``clk``
register and keeps ``A_MEN`` and ``A_BIST_MEN`` of every macro at 0 for two
cycles around each change of ``A_BIST_EN``. The test takes at most 50,000
cycles (571 us).

Test
----

Test pins share functional pads, because all 89 pads are assigned. The TAP
instruction ``SCAN_MODE`` sets ``test_mode`` in a register that both the TAP's
reset and ``rst_n`` clear.

==================  ======================  =========================================
Test signal         Pad                     Note
==================  ======================  =========================================
scan enable         ``smp_start``           with ``test_mode`` set
scan in 0 to 9      ``smp_i[9:0]``          chains 0 to 9, ``clk``
scan in 10 to 19    ``smp_q[9:0]``          chains 10 to 18 ``clk``, 19 ``smp_clk``
scan out 0 to 19    ``llr_data[19:0]``      while the scan enable is high
==================  ======================  =========================================

Nineteen chains are in the ``clk`` domain and one in the ``smp_clk`` domain.
Each is shifted by its own clock pad at 25 MHz, so no chain crosses a clock.
The output mux at ``llr_data[19:0]`` is selected by the scan enable and not by
``test_mode``. ``capture`` therefore times the functional output registers and
only ``shift`` times the chain tails. The scan enable is driven by one named
cell in ``demod_core``, so the equivalence check can hold it at 0.

In test mode every internal reset is held inactive and ``rst_n`` stays high.
The TAP and its boundary register are not in the chains, because they hold
``test_mode`` during scan. Every register group with an enable is clocked
through a ``clock_gate`` built on ``sg13g2_slgcp_1``, whose test enable is
asserted during shift so that every gated register shifts.

Pads and pinout
---------------

The chip has 89 pads. Inputs use ``sg13g2_IOPadIn``, outputs
``sg13g2_IOPadOut16mA`` and ``tdo`` ``sg13g2_IOPadTriOut16mA``. The supplies
use ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd`` and
``sg13g2_IOPadIOVss``.

=======  =====================================================  ======
Side     Pads                                                   Count
=======  =====================================================  ======
west     sample port (22), ``VDD`` x2, ``VSS`` x2, ``IOVDD``,   28
         ``IOVSS``
east     LLR port (35, ``llr_clk`` in the middle of the         41
         group), ``VDD``, ``VSS``, ``IOVDD`` x2, ``IOVSS`` x2
south    ``smp_clk`` (west end), ``clk`` (centre), ``rst_n``,   16
         SPI (4), TAP (5), ``VDD``, ``VSS``, ``IOVDD``,
         ``IOVSS``
north    ``VDD`` x2, ``VSS`` x2                                 4
=======  =====================================================  ======

The sample port is on the west edge and the LLR port on the east, because the
front-end FPGA and the channel decoder sit on opposite sides of the board. The
east side is the longest and sets the die:

===============================================  ==========
Item                                             um
===============================================  ==========
41 pads of 80 um                                 3,280
two corners of 180 um                            360
I/O fillers between abutting supply pads         about 30
bond pad (70 um) and seal-ring offset (70 um),   280
both ends
die edge                                         about 3,950
===============================================  ==========

The die is about 3.95 mm square. Inside the pad cells (180 um deep) the ring
leaves 3,950 - 2 x (70 + 70 + 180) = 3,310 um, so a 3,060 um core has about
125 um on each side for the core ring and the pad connections. Bond pads are
the platform's ``bondpad_70x70``.

Floorplan
---------

The core is square at 52% utilization, macros included. The macros take 8 x
784.48 x 626.7 um plus 2 x 784.48 x 118.78 um = 4.12 mm\ :sup:`2`. With about
0.75 mm\ :sup:`2` of placed cells (estimate), the core is (0.75 + 4.12) / 0.52
= 9.37 mm\ :sup:`2`, about 3.06 mm on a side. Coordinates are from the core's
south-west corner.

==============  ===============  ==========================================================
Region          x (um)           Contents
==============  ===============  ==========================================================
west strip      0 to 110         sample receiver, sample FIFO, slot writer input side
bank 0 column   110 to 895       four 2048x64 as two facing pairs
centre          955 to 2105      lanes, phase tracker and LLR packing between the two
                                 256x64, estimator and sequencer beyond them, clock
                                 trunk, and near the south pads the BIST, SPI and TAP
                                 logic
bank 1 column   2165 to 2950     as bank 0
east strip      2950 to 3060     LLR FIFO tail, output registers, ``llr_clk`` cell
==============  ===============  ==========================================================

A 2048x64 macro is 784.48 um wide, so a column is 785 um. Each bank column is
built from the south as follows.

===================================  ==========  ======================
Element                              Height um   Orientation
===================================  ==========  ======================
macro                                626.7       MX, pins up
pin channel                          160
macro                                626.7       R0, pins down
gap                                  72
macro                                626.7       MX, pins up
pin channel                          160
macro                                626.7       R0, pins down
total                                2,898.8     161 um left in the core
===================================  ==========  ======================

The channels hold each macro's wrapper registers and open east (bank 0) or
west (bank 1) into the centre. The two 256x64 macros face each other across
the lanes in the centre, the lower one in MX and the upper one in R0, so both
pin edges face the lanes. Macros are never rotated by 90 degrees.

The gap between the two pin edges is sized to hold the lanes, the phase
tracker and the LLR transmitter at the placement density, so that none of
their logic has to wrap round a macro:

==================================================  ==================
Quantity                                            Value
==================================================  ==================
their share of the synthesized cells                30,570 of 40,148
cell area of the routed chip, repair included       about 900,000 um2
their share of it                                   about 684,000 um2
width between the bank columns' keep-outs           1,250 um
placement density                                   0.55
gap, 684,000 / 0.55 / 1,250                         about 995 um
==================================================  ==================

The pair stands 1,000 um apart, centred on the core's mid-height: the even
macro's pin edge at 1,029 um and the odd macro's at 2,029 um from the core's
south edge. A gap of 400 um left the lanes' logic spread round both macros,
and nets of 300 um half perimeter were routed over 1,000 um long. Writes to
bank 1 cross the centre on a pipelined bus. The LLR bus reaches the east strip
through bank 1's 72 um middle gap.

Power
-----

A core ring and a mesh of TopMetal1 (vertical) and TopMetal2 (horizontal)
straps are fed only by the twelve core supply pads. Metal5 straps over the
SRAM columns join the macros' Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins
to TopMetal1. They stop short of the pin edges, so the channels keep Metal5
for signals. Standard-cell rails are on Metal1. Signals are routed on Metal1 to
Metal5.

The signal layer rule is held by the project's own check of the final
database, because sign-off's routing check counts each pad signal's port, the
bond pad on TopMetal2, as a net above Metal5. The check reads the routed and
special wires and the vias of every net other than a supply, and fails on any
shape above Metal5 or when no signal wire is routed. A via that reaches
TopMetal1 (TopVia1) counts as above Metal5. Ports and the pins of the pad cells
are not wires, so the bond pads are left out.

A TopMetal2 line wider than 5 um keeps 5 um from any line that runs beside it
for more than 50 um (the kit's TM2.bR). The rule holds in the ring and the
straps too, and is measured on the final layout.

The IR limit is 2% a rail at 1.25 times the virus's core power. Static drop
scales with current, so the limit is held as 2% / 1.25 = 1.6% at the virus's
own power. The chip is one flat level, so the whole budget belongs to it. The
mesh is sized from a first estimate:

==================================  ==============================
Quantity                            Value
==================================  ==============================
virus core power                    about 100 mW (estimate)
current a rail at 1.2 V             about 85 mA
drop budget a rail, 1.6% of 1.2 V   about 19 mV
pad-to-worst-point resistance       about 0.22 ohm a rail
==================================  ==============================

The virus load concentrates in the lanes and the active bank. The SRAM strips
block Metal1 to Metal4, so the lanes' power arrives on Metal5 and TopMetal1
straps that compete with the buses leaving the macros' pin edges.

Power virus
-----------

``test=virus`` is self-checking. Every carrier is 64-QAM with random data, and
the next slot streams in while a slot is processed. The run prints
``FIGURE power_from_ns`` and ``FIGURE power_to_ns``, which bound the
processing window of a slot while the next one streams in. Sign-off's power
workload is this run with this window. The first slot's fill is left out,
because it would dilute the load to about 40% of the processing power.

Because every modulation is paced to 36 cycles a symbol time, no normal slot
issues more lane steps a cycle than the virus (0.67 with two lanes). The
sustained workload's power is averaged over whole slot periods, while the
virus's power is taken over its processing window. Processing takes about
167 us of a slot period of at least 391.7 us, so the workload's average falls
well below the virus's (estimate). A project script measures the ratio on the
final netlist against the 1.2 limit.

Verification
------------

The specification and a SystemVerilog reference model come before the RTL.
The model follows the interface specification bit for bit. The self-checking
chip-level testbench is written from the specification by an engineer other
than the RTL's author, drives the pads and compares every LLR with the model.
All runs together take under 40 seconds on the RTL.

===============================  ==========================================================
Bench run                        Content
===============================  ==========================================================
``test=workload``                back-to-back slots with different codes on every carrier,
                                 the reserved code among them, measures throughput and
                                 gives the activity for power
``test=virus``                   all 64-QAM, random data, next slot streaming, power and
                                 IR workload
``test=mbist``                   memory test on all ten macros, started and ended in
                                 mid-slot
reset runs                       each reset alone in mid-traffic and together, at the
                                 minimum length, from a random start state, in each cycle
                                 of a transfer between clocks, and an access in the first
                                 cycle after each reset
``test=stress``                  full-scale random samples with the phasor thrown to
                                 scattered angles
slot errors                      short and long slots, a slot sent while the core
                                 side is held in reset (no overrun can arise)
SPI and TAP                      register access, ``IDCODE``, ``BYPASS``, ``EXTEST``,
                                 ``SCAN_MODE``
===============================  ==========================================================

The virus and workload runs print these figures:

=============================  =========================================================
Figure                         Meaning
=============================  =========================================================
``carrier_cycles``             largest gap in ``clk`` cycles between the ``llr_last``
                               transfers of consecutive carriers, carriers 1 to 11
``slot_latency_cycles``        from the slot's last sample on the sample port to
                               carrier 11's ``llr_last``
``power_from_ns``,             the processing window
``power_to_ns``
=============================  =========================================================

The bench's LLR monitor frames carriers only by ``llr_last`` and the
8,192-cycle rule. Assertions check that the derotator's phasor carries the
current symbol index, that no estimate macro sees a read and a write in one
cycle, and that each macro's enables are low around every change of its BIST
enable.

The installed sign-off command checks the bench on RTL and netlists,
equivalence, clock-domain crossings, timing in every mode, the layout, power
grid, IR drop, DRC and LVS. Project scripts cover the rest:

* a scan shift simulation through every chain,
* a four-state Icarus run in which no control output is unknown after reset,
* insertion delay and skew of ``clk`` and ``smp_clk``,
* utilization, keep-outs, pin sides, macro orientation, chains and routing
  layers of the placed design,
* the TopMetal2 spacing rule,
* signal and clock wiring on Metal1 to Metal5 in the final database,
* clock-pin slew at every corner and mode, if the SDC limits it,
* the virus-to-workload power ratio.

Figures that rest on an abstract or typical-only SRAM view are reported as
estimates.

The 100 MHz grade (release 2.0)
-------------------------------

Release 2.0 is the chip that is handed over: release 1.1's function (with
ECO 1's reserved-carrier marker), laid out again and closed with ``clk`` and
``llr_clk`` at 10.0 ns (100 MHz), with the TAP's updates on the falling edge
of ``tck``. It keeps release 1.x's die, pad ring, pinout and package, and
``ID`` (0xCD02) and the IDCODE version (2) of release 1.1. It replaces
releases 1.0 and 1.1, which are withdrawn. Every constraint is a fixed
budget in ns or one ``clk`` period, so timing closed at 10.0 ns also holds at
the line card's 87.5 MHz.

Targets
~~~~~~~

Every target of the table above holds in its own units, with the core
clock at 10.0 ns: setup and hold in every mode at the slow and fast corners
with 0.35/0.05 ns uncertainty and 5% on-chip variation, ``smp_clk`` at
20 ns, shift at 25 MHz and ``tck`` at 100 ns; the sample port's 9/2 ns, the
LLR port's 5 ns setup and 0 ns hold at ``llr_clk``'s pin, the TAP's 40 ns;
clock insertion at most 3.5 ns and skew at most 0.6 ns; the IR limit; the
power ratio; at most 1,250 cycles between carriers (12.5 us) and 17,500
cycles of slot latency (0.175 ms); memory BIST, scan, DRC, LVS, antennas,
mutants and coverage. Dynamic power scales with the clock, so the virus's
core power is about 14% above release 1.x's and the grid stays as it is.

What changes
~~~~~~~~~~~~

TAP
  The grade's one RTL change from release 1.1 is in ``jtag_tap``
  (``grade100/rtl.patch``). The instruction register, ``test_mode``, the
  memory test request, the ``EXTEST`` input hold and the boundary update
  stages load on the falling edge of ``tck`` in Update-IR, Update-DR,
  Capture-DR and Test-Logic-Reset, as IEEE 1149.1 requires. A register of
  its own, loaded with the instruction, selects ``EXTEST`` at every output
  pad and core input, so no decode of the four instruction bits can pass
  through the ``EXTEST`` code while ``SAMPLE`` is loaded. The
  falling-edge registers take their data from the controller half a
  ``tck`` period after it changes, and the constraints need no change.

Constraints
  The constraint files are release 1.x's. They take the core period from
  one variable: ``CORE_PERIOD_NS`` where the grade names it (its make
  targets pass it to the flow, and its sign-off configuration to each
  mode), else 11.428 ns. The bounds of one core period on ``rst_n``,
  ``trst_n`` and ``spi_miso`` read the same variable.

Synthesis and placement
  Synthesis maps for 10.0 ns, and placement and repair run at 10.0 ns from
  the first run. Die, pad ring, pinout, macro places and orientations are
  release 1.x's. The grade's logic fits the same core at 53.0% utilization
  with macros at the stitched placement (release 1.x: 52.9%).

Clock tree
  The builder and its settings are release 1.x's. The grade adds these
  steps:

  * SRAM clocks. The read path has no logic: ``A_DOUT`` comes 9.05 ns
    after ``A_CLK`` at the slow corner and is registered in the wrapper, so
    at 10.0 ns the macro must be clocked ahead of its read registers. A
    macro that the tree clocks later than 1.5 ns at the slow corner is taken
    off its leaf and clocked from a tree buffer nearer the pad (the trunk,
    or a buffer above the clock gates with room within the fanout limit of
    eight), through its own ``sg13g2_buf_16`` repeaters at most 300 um
    apart. This comes after the step that buffers slow clock edges, whose
    repeaters show how late a macro at the end of a long leaf wire is.
    The macro's inputs have over 4 ns to spare, so the earlier clock costs
    nothing there, and their hold gains.
  * SRAM lead. Each macro's read registers are clocked at least 0.5 ns
    after its ``A_CLK`` in the stage's estimate, by delay cells in front of
    their leaf, and never later than the latest other register, so that the
    lead cannot widen the clock's skew. With the clocks above no macro
    needed one (run g100-cts-6).
  * Balancing cells in front of the leaf. Where the skew, lead or port step
    delays every register of a leaf, its delay cell goes in front of the
    leaf's ``sg13g2_buf_16``, so the registers keep a sharp edge.
  * LLR port balance. The 34 LLR output registers are clocked within 0.1 ns
    of the latest of them at the slow corner, so that one offset serves
    every pin and the port's registers stay within sign-off's 300 ps of
    their mean.
  * Forwarded clock. ``llr_clk`` is taken from the leaf that clocks the LLR
    output register nearest the ``llr_clk`` pad (one with a free place on
    its leaf, within the fanout limit of eight), through the ``llr_tx``
    clock buffer placed beside that leaf's driver, so that the tree's delay
    is common to clock and data up to the leaf. A ``sg13g2_buf_16`` drives
    every pad of the port, the ``llr_clk`` pad included, so that the pads
    see the same edge, and three ``sg13g2_dlygate4sd3_1`` delay cells in
    front of each data pad's driver make the data change after ``llr_clk``
    at the pins. The window and its margins at both corners are derived in
    the integration notes (LLR port timing).

  The balancing cells are sized on the stage's estimate, and the extraction
  of the routed layout spreads the tree wider. The last ECO round therefore
  takes any register that the extraction clocks more than 0.45 ns after the
  earliest register up the chain of balancing cells in front of it, as far
  as brings it within that window.

Spare cells
  Each group holds six ``sg13g2_mux2_2`` (release 1.x: one), one
  ``sg13g2_antennanp`` diode and, as its flop, a ``sg13g2_sdfrbp_1`` scan
  flop. Groups go into every other dense 150 um bin as in release 1.x, five
  more along the east strip beside the LLR output registers, and further
  groups beside any control unit's register that lies more than 240 um from
  every group, so that each control unit's registers lie within 300 um of a
  spare mux. The control units are the sequencer, LLR transmitter, SPI
  registers, BIST, clock and reset, slot writer, sample receiver and FIFO,
  and the TAP controller; the TAP's boundary-scan cells, which stand beside
  their pads round the ring, are reported and not held to the reach. The
  spare scan flops are stitched into the chains, clocked from a tree leaf
  within the fanout limit, with their reset tied high and their data tied
  low, and without a do-not-touch mark, so that a metal-only change that
  uses one keeps full scan.

Pipeline
  No pipeline change was needed: after the clock tree, with propagated clocks,
  the worst register-to-register path has +1.227 ns at 10.0 ns (run
  g100-tap-1), and sign-off's timing of the final layout gives +0.381 ns in
  ``func`` (an SRAM read) and +0.047 ns in ``capture`` (run g100-signoff-2);
  the phase loop keeps its 6 cycles and the buffers their 4-cycle read
  latency.

The bench at 10.0 ns
~~~~~~~~~~~~~~~~~~~~

The grade runs release 1.1's bench with ``+period_ns=10.0`` and one patch
(``grade100/tb.patch``). The tap run checks the output pads 5 ns after the
falling ``tck`` edge in Update-IR and Update-DR, and the pads back on the
core with ``tck`` stopped in Test-Logic-Reset. The marker run plans each
``MBIST`` load from the fifth rising ``clk`` edge after the falling ``tck``
edge in Update-IR (*Interface*, section Memory test), 5.5 cycles to the
first capture edge that sees no transfer at any period, and checks that
stop to the cycle in three 64-QAM carriers, where the LLR port is busy in
nearly every cycle.
