Integration notes
=================

CAMBORNE-DEMOD sits on the base station's line card between the front-end
FPGA, which drives its sample port on the west edge, and the channel decoder,
which takes the LLR port on the east edge. Clocks, reset, SPI and the TAP are
on the south edge. The chip runs from a 1.2 V core supply and a 3.3 V I/O
supply. Its timing constraints rest on the board assumptions below, and a
board that departs from them must be checked again.

The chip handed over is release 2.0: the demodulator with the reserved-carrier
marker, closed with ``clk`` at 100 MHz, and with the TAP as IEEE 1149.1
specifies it (*Specification*, section The 100 MHz grade). ``ID`` reads 0xCD02
and the IDCODE is 0x2CD3D001. The figures in these notes come from run
g100-signoff-2, the sign-off of the final layout of run g100-tap-1, and from
the project's scripts on that layout.

Board assumptions
-----------------

=============================  ==========================================
Assumption                     Value
=============================  ==========================================
core supply ``VDD``            1.2 V, on all six core supply pads
I/O supply ``IOVDD``           3.3 V, on all four I/O supply pads
load on every output pad       5 pF
transition at every input pad  1 ns
receiver hold at the LLR pins  0 ns
``trst_n``                     held low whenever the TAP is unused
``rst_n``                      driven low until both supplies are up
=============================  ==========================================

Pinout
------

The chip has 89 pads. The sample port (22 pads) is on the west side, the LLR
port (35 pads, ``llr_clk`` in the middle of the group) on the east side, and
``smp_clk`` (west end), ``clk`` (centre), ``rst_n``, the SPI port and the TAP
on the south side. The north side carries core supply pads only. The pad
name, signal, side, position, pad cell, bond-pad centre, direction and supply
domain of every pad are given in *Pinout*, which is generated from the layout
database.

The input pads have no pull resistors, so every input must be driven. The six
core ``VDD`` and six core ``VSS`` pads feed only the core and must all be
connected, because the IR-drop sign-off assumes all twelve. The four I/O
supply pairs feed the pad ring.

Clocks
------

===========  ==========================================  ==========================================
Clock        Frequency                                   Source
===========  ==========================================  ==========================================
``clk``      87.5 to 100 MHz (period 10.0 to 11.428 ns)  board oscillator or clock buffer
``smp_clk``  50 MHz (20 ns)                              front-end FPGA, forwarded with the samples
``tck``      10 MHz at most                              tester or board TAP controller
``llr_clk``  as ``clk``, output                          ``clk`` forwarded to the decoder
===========  ==========================================  ==========================================

The chip is timed with ``clk`` at 10.0 ns. Every constraint of the chip is
either a fixed budget in ns or one ``clk`` period, so within the range a
longer period adds setup slack and leaves hold as it is. Below 87.5 MHz the
figures of the interface in ns that rest on the ``clk`` period, such as the
delay of ``spi_miso`` after ``spi_sclk`` falls, no longer hold. The throughput
figures below are in ``clk`` cycles and hold over the whole range. The three
input clocks are asynchronous to each other and may start in any order.

From the pad to any register the insertion delay of ``clk`` and ``smp_clk``
must be at most 3.5 ns at the slow corner, with a skew of at most 0.6 ns,
because the capture windows of the line card's FPGA assume these figures. On
the final layout the project's clock insertion script (``make
g100-check-clock``) measured, at the slow corner with the extracted
parasitics at the slow corner's factor:

===========  =========  ======================  ==========================  =================
Clock        Registers  Latest register (ns)    Earliest register (ns)      Skew (ns)
===========  =========  ======================  ==========================  =================
``clk``      5,003      2.777                   2.085                       0.473
``smp_clk``  384        1.805                   1.265                       0.407
===========  =========  ======================  ==========================  =================

The skew is the spread of the late arrivals over the registers. The earliest
figure is the early arrival with its 5% derate, which the hold side of a
capture window uses. The SRAM clock pins (1.129 to 1.774 ns) are tapped
early on purpose and are left out. The fast corner was not measured.

Sample port timing
------------------

The FPGA launches the samples on the rising edge of ``smp_clk`` and forwards
that clock with them. The chip captures each transfer on the next rising edge.
The delays count from the edge of ``smp_clk`` at its pin.

===========================================  ====================================
Item                                         Value
===========================================  ====================================
period                                       20 ns
board, clock edge to data valid at the pins  9 ns at most
chip, pin to input register                  11 ns plus the clock insertion delay,
                                             less setup and 0.35 ns uncertainty
board, data held after the clock edge        2 ns at least
===========================================  ====================================

The insertion delay of ``smp_clk`` helps setup and costs hold. Because the
data may change 2 ns after the edge while the input registers see the edge up
to 3.5 ns later, the input paths carry enough delay to cover the difference
with the hold uncertainty. Run g100-signoff-2 met both delays at both corners
with these slacks:

========  ==========================  ==========================
Corner    Setup slack (ns)            Hold slack (ns)
========  ==========================  ==========================
slow      7.430 (``smp_valid``)       1.089 (``smp_i[2]``)
fast      9.178 (``smp_valid``)       1.508 (``smp_i[2]``)
========  ==========================  ==========================

``smp_i[2]`` is also the scan input of the ``smp_clk`` chain, and the timer
checks it in every mode.

LLR port timing
---------------

The decoder captures ``llr_data``, ``llr_valid`` and ``llr_last`` on the
rising edge of ``llr_clk`` with a setup of at most 5 ns and a hold of at most
0 ns. Data launched with one edge of ``llr_clk`` changes after that edge at
the pins and is captured by the next.

``llr_clk`` is ``clk`` forwarded from the tree's leaf level: it is taken from the leaf that clocks the LLR output register nearest the
``llr_clk`` pad, through the ``llr_tx`` clock buffer beside that leaf's
driver, the boundary-scan gate and a ``sg13g2_buf_16`` into its pad. Every
data, ``llr_valid`` and ``llr_last`` path runs from its output register
(clocked within 0.1 ns of the other port registers) through the
boundary-scan gate and the scan output mux, three ``sg13g2_dlygate4sd3_1``
delay cells and a ``sg13g2_buf_16`` into a pad of the same type. The tree is
common to clock and data down to the branch that splits the port's leaves,
the leaf stages are balanced, and the pads see the same driver.

The window that the decoder needs is that the data change no earlier than
0.05 ns (hold uncertainty, over the 0 ns hold) and no later than
10.0 - 5.0 - 0.35 = 4.65 ns after ``llr_clk`` rises at the pins, with 5% on
the parts that clock and data do not share. At the fast corner the hold
side binds: the data pad's falling edge is about 0.43 ns faster than the
clock pad's rising edge (1.08 against 1.51 ns at 5 pF in the tree stage's
estimate), and the three delay cells (about 0.76 ns there) cover it. At the
slow corner the setup side binds, because the delay cells slow down by
about 2.5 times from the fast corner to the slow one (about 1.9 ns at the
slow corner). On the final layout, sign-off's timing of the port
(run g100-signoff-2, extracted parasitics, 5% on-chip variation, every
mode) gives:

=============  ===============================  ================================
Corner         Setup against 5 ns               Hold against 0 ns
=============  ===============================  ================================
slow           +0.877 ns (``llr_data[15]``)     +1.332 ns (``llr_data[26]``)
fast           +3.161 ns (``llr_data[15]``)     +0.282 ns (``llr_data[26]``)
=============  ===============================  ================================

So at the pins the data change between 0.05 + 0.282 = 0.33 ns (fast
corner) and 4.65 - 0.877 = 3.77 ns (slow corner) after ``llr_clk`` rises,
inside the decoder's window of 0.05 to 4.65 ns.

The figures are the same in the functional, memory test and capture modes,
and at 87.5 MHz the setup slack grows by the 1.428 ns of the longer period.
The full excerpt is in *Timing of run g100-signoff-2*.

TAP timing
----------

The TAP runs at up to 10 MHz. ``tms`` and ``tdi`` are captured on the rising
edge of ``tck``, and ``tdo`` changes on its falling edge. An instruction,
``test_mode`` and the boundary register's update stages take effect on the
falling edge of ``tck`` in Update-IR and Update-DR, and ``IDCODE`` is in force
from the first falling edge in Test-Logic-Reset, as IEEE 1149.1 requires, so
a tester reads the pins after the falling edge and may stop ``tck`` in
Test-Logic-Reset. ``SAMPLE`` may be used while slots stream (*Interface*,
section TAP).

==========================================  ===========================  ============================
Item                                        Board                        Chip
==========================================  ===========================  ============================
``tms``, ``tdi`` valid after ``tck`` rises  40 ns at most (input delay)  60 ns to the capturing edge
``tdo`` valid before ``tck`` rises          40 ns (output delay)         10 ns after the falling edge
==========================================  ===========================  ============================

The 10 ns for ``tdo`` covers the ``tck`` pad, the clock path, the output
register and the ``sg13g2_IOPadTriOut16mA`` pad at 5 pF. In run
g100-signoff-2 ``tdo`` met its output delay with 1.397 ns to spare at the
slow corner and 5.712 ns at the fast corner, and the inputs met hold with
0.715 ns (slow) and 0.146 ns (fast) at ``tms``.

SPI timing
----------

The SPI port runs in mode 0 at up to 5 MHz. Its inputs are sampled by ``clk``,
so the host's timing rests on the minimum high, low and deselect times given
in *Interface*, section SPI register port. ``spi_miso`` changes within 70 ns
of a falling edge of ``spi_sclk``. With a low time of at least 90 ns the host
has at least 20 ns for the board and its own setup.

Registers
---------

The SPI registers (``ID``, ``CTRL``, ``STATUS``, ``LLR_SCALE``, ``LOOP``,
``SLOTS`` and ``BIST``), their fields and reset values, and the outcome where
two requests meet on one register are given in *Interface*, section
Registers.

Resets
------

The effect of each reset is given in *Interface*, section Resets. The board
drives two of them.

==========  =================================  ===========================================
Reset       Minimum length                     Acts on
==========  =================================  ===========================================
``rst_n``   100 ns, with ``clk`` and           the chip except the TAP controller,
            ``smp_clk`` running                ``test_mode`` included
``trst_n``  100 ns                             the TAP controller, its instruction
                                               register and ``test_mode``
==========  =================================  ===========================================

* ``rst_n`` must be held low for its minimum length with both ``clk`` and
  ``smp_clk`` running, because the core side clears synchronously and the
  sample FIFO's reset handshake crosses both domains.
* ``trst_n`` must be held low by the board whenever the TAP is unused. The pad
  has no pull resistor, and with ``trst_n`` high and ``tck`` stopped the TAP
  would start in an unknown state.
* ``rst_n`` must stay high while ``test_mode`` is set.
* After a release the sample port accepts nothing until the reset handshake
  of the sample FIFO is complete (within 4 ``smp_clk`` plus 4 ``clk``
  periods after the later release), and the first slot must then begin with
  ``smp_start``. A slot that was being sent during a reset is lost.

The resets ``CTRL.core_reset`` and ``CTRL.sample_reset`` are written over
SPI, each set by one write frame and cleared by the next or a later one.

Power-up sequence
-----------------

1. Hold ``rst_n`` and ``trst_n`` low while the core and I/O supplies ramp.
2. Start ``clk`` and ``smp_clk`` once both supplies are within range.
3. Keep ``rst_n`` low for at least 100 ns with both clocks running, then
   release it.
4. Release ``trst_n`` only if the TAP will be used.
5. Read ``ID`` (0xCD02) over SPI, and write ``LLR_SCALE`` and ``LOOP`` if
   their reset values do not suit the link.
6. Optionally run the memory test (below) before the first slot.
7. Start the first slot with ``smp_start``. It fills bank 0, and its first
   LLR transfer follows the end of the slot by about 300 ``clk`` cycles
   (estimate).

LLR framing
-----------

The LLR port carries no carrier index and has no back-pressure. The decoder
numbers the carriers 0 to 11 by ``llr_last``, a marker being a carrier of one
transfer. After a reset of the core side or a memory test the port is idle
for at least 8,192 ``clk`` cycles (81.9 us at 100 MHz) before the first transfer of the
next slot, and it is never idle that long inside a slot. The decoder must
discard an unfinished carrier after 8,192 idle cycles and take the next
transfer as carrier 0 of a new slot.

Memory test
-----------

The memory BIST runs a March C- test on all ten SRAMs. It is started through
the TAP and needs ``clk`` running and ``rst_n`` high, because ``rst_n`` ends
a test at once.

1. Reset the TAP (``trst_n`` low for at least 100 ns, or five ``tck``
   cycles with ``tms`` high).
2. Shift the instruction ``MBIST`` (1001) into the 4-bit instruction
   register. The test starts at Update-IR. While it runs the core and sample
   sides are held in reset. A slot being filled or processed is dropped with
   ``STATUS.bist_abort``, and the LLR port stops at a transfer boundary.
3. Wait at least 50,000 ``clk`` cycles (500 us at 100 MHz), or read ``BIST`` over SPI
   until bit 14 (done) is set.
4. Capture and shift out the 12-bit ``MBIST`` data register, which holds
   {running, done, failed[9:0]} with failed[0] nearest ``tdo``. A pass reads
   0x400, and ``BIST`` over SPI reads 0x4000. A failed bit names its macro
   as given in *Interface*, section Registers.
5. Start the next slot with ``smp_start``.

The test runs to its end even if another instruction is loaded, and loading
``MBIST`` again while it runs does not restart it. In run g100-signoff-2 the
test passed on every macro in sign-off's gate-level simulation of the final
netlist (``test=mbist``), with the kit's simulation models of the SRAMs.

Scan test
---------

The design is fully scanned in twenty chains: nineteen on ``clk`` and one on
``smp_clk``. Test pins share functional pads.

1. Hold ``rst_n`` high for the whole test, because it clears ``test_mode``.
2. Load the TAP instruction ``SCAN_MODE`` (1000). ``test_mode`` is set at
   Update-IR and stays set until a TAP reset or ``rst_n``. Every internal
   reset is then held inactive.
3. Shift with ``smp_start`` high (the scan enable), the scan data on
   ``smp_i[9:0]`` and ``smp_q[9:0]`` and the chain outputs on
   ``llr_data[19:0]``, each chain on its own clock pad at up to 25 MHz. The
   shift constraints assume that the tester changes the scan inputs half a
   shift period away from either clock edge and strobes the outputs at the
   end of the period.
4. Capture with ``smp_start`` low. The capture mode is timed at the
   functional clock periods.
5. Leave test mode by a TAP reset or by ``rst_n``.

The chains are stitched by location after placement, so the pins of each
chain are fixed by the layout. The scan stage writes the chain list with
every layout, and ``make handoff`` delivers it. On the final layout the
chains are (the 48 spare flops among them):

=====  ===========  ============  ================  ======
Chain  Clock        Scan in       Scan out          Length
=====  ===========  ============  ================  ======
0      ``clk``      ``smp_i[0]``  ``llr_data[2]``   263
1      ``clk``      ``smp_i[1]``  ``llr_data[1]``   263
2      ``clk``      ``smp_i[3]``  ``llr_data[3]``   263
3      ``clk``      ``smp_i[4]``  ``llr_data[5]``   264
4      ``clk``      ``smp_i[5]``  ``llr_data[6]``   263
5      ``clk``      ``smp_i[6]``  ``llr_data[0]``   263
6      ``clk``      ``smp_i[7]``  ``llr_data[7]``   264
7      ``clk``      ``smp_i[8]``  ``llr_data[8]``   263
8      ``clk``      ``smp_i[9]``  ``llr_data[9]``   263
9      ``clk``      ``smp_q[0]``  ``llr_data[10]``  264
10     ``clk``      ``smp_q[1]``  ``llr_data[11]``  263
11     ``clk``      ``smp_q[2]``  ``llr_data[12]``  263
12     ``clk``      ``smp_q[3]``  ``llr_data[13]``  264
13     ``clk``      ``smp_q[4]``  ``llr_data[14]``  263
14     ``clk``      ``smp_q[5]``  ``llr_data[15]``  263
15     ``clk``      ``smp_q[6]``  ``llr_data[16]``  264
16     ``clk``      ``smp_q[7]``  ``llr_data[17]``  263
17     ``clk``      ``smp_q[8]``  ``llr_data[18]``  263
18     ``clk``      ``smp_q[9]``  ``llr_data[19]``  264
19     ``smp_clk``  ``smp_i[2]``  ``llr_data[4]``   384
=====  ===========  ============  ================  ======

A load therefore takes 384 ``smp_clk`` cycles and 264 ``clk`` cycles. On
the final layout all twenty chains shifted in the project's scan
shift simulation of the final netlist (``make g100-check-scan``), and in the run
the shift and capture modes met setup and hold at both corners. No ATPG
pattern set and no fault coverage figure are part of this hand-off.

Spare cells
-----------

The layout places 48 spare groups (912 cells and their tie cells,
run g100-tap-1): one in every other 150 um bin of the core that holds at least 150 logic
cells,
five along the east strip beside the LLR output registers, and two beside
control registers that lay more than 240 um from every group. Each holds:

====================  =====
Cell                  Count
====================  =====
``sg13g2_nand2_2``    2
``sg13g2_nor2_2``     2
``sg13g2_inv_4``      2
``sg13g2_buf_4``      1
``sg13g2_and2_2``     1
``sg13g2_mux2_2``     6
``sg13g2_a21oi_2``    1
``sg13g2_o21ai_1``    1
``sg13g2_xor2_1``     1
``sg13g2_antennanp``  1
``sg13g2_sdfrbp_1``   1
====================  =====

The gates and the diode are marked do not touch, with every gate input tied
low and the diode left open. The flop is a scan flop on a chain: its clock
comes from a tree leaf within the fanout limit, its reset is tied high and
its data input low, and it carries no do-not-touch mark, so a metal-only
change that uses it keeps full scan. Every register of the sequencer, LLR
transmitter, SPI registers, BIST, clock and reset logic, slot writer,
sample receiver and FIFO, and TAP controller lies within 246 um of a spare
mux, and 24 spare muxes lie within 300 um of the sequencer's registers.
Each group is named ``spare_G_M`` (group G, member M, tie cells
``spare_G_tie_*``). The TAP's boundary-scan cells, which stand beside
their pads round the ring, lie up to 243 um from one.

Hand-off views
--------------

``make handoff`` writes the views of the final layout to
``build/g100/handoff/``, with a manifest that names the commit, whether the
checkout had changes, the run, the source database and each view's size and
sha256. No view is committed.

==================================  ==========================================================
File                                Contents
==================================  ==========================================================
``camborne_demod.gds``              layout with seal ring and fill
``camborne_demod.lef``              abstract, pins on the bond pads (TopMetal2)
``camborne_demod_slow.lib``         timing model at 1.08 V, 125 C
``camborne_demod_typ.lib``          timing model at 1.2 V, 25 C
``camborne_demod_fast.lib``         timing model at 1.32 V, -40 C (SRAMs -55 C)
``camborne_demod.v``                netlist
``camborne_demod_slow.spef``        parasitics, capacitance times 1.12 (max RC)
``camborne_demod_typ.spef``         parasitics from the flow's extraction
``camborne_demod_fast.spef``        parasitics, capacitance times 0.88 (min RC)
``camborne_demod_func.sdc``         constraints of each mode, as the timer reads them
``camborne_demod_mbist.sdc``
``camborne_demod_shift.sdc``
``camborne_demod_capture.sdc``
``camborne_demod_scan_chains.txt``  scan chains: clock, scan in, scan out, length, flops
``manifest.txt``                    commit, run, sizes and sha256
==================================  ==========================================================

Each Liberty view is written in a session that loads its corner alone, so
that the fast view carries the fast corner's delays, from the functional
constraints and that corner's parasitics. The final stage extracts with the
kit's nominal rules. Sign-off times its max and min RC corners on
the same extraction with the capacitance scaled by 1.12 and 0.88, and the
slow and fast SPEF views state that scale in their header. The views describe the chip at its pads and are meant for
board-level timing and for a package or system model, not for placing the
chip inside a larger die.

The timing models hold no arc from ``clk`` to ``llr_clk``. Because
``llr_clk`` is a generated clock on its own port, each model times that pin
against itself, and OpenSTA warns on those two arcs when it reads a model
(STA-1212). The LLR data arcs count from ``clk``. Board-level timing of the
LLR port against ``llr_clk`` therefore rests on sign-off's figures above and
not on the models. Two writes of the views from the same final database
(the views of commit ``093f219`` and those of the clean rebuild in run
g100-release-1) gave the same LEF, netlist, SDC and chain list byte for
byte, SPEF that differ only in the date line, and GDS of the same layout.
Their Liberty views hold the same arcs in another order, except the two
``llr_clk`` arcs, whose values differ between the writes (at the typical
corner's first load, a ``cell_fall`` of 0.127 against 0.988 ns).

What was run and what was not
-----------------------------

===============================================  =====================================================
Item                                             Result on the final layout of run g100-tap-1
===============================================  =====================================================
sign-off, every check                            SIGNOFF PASS (run g100-signoff-2)
release run, with the release bars               SIGNOFF PASS (run g100-release-1, every recorded
                                                 figure matched)
timing excerpts                                  *Timing of run g100-signoff-2*
static IR drop at the virus power (estimate)     ``VDD`` 4.49 mV (0.374%), ``VSS`` 3.83 mV (0.319%),
                                                 with ``clk`` at 100 MHz
same, scaled to 1.25 times (estimate)            ``VDD`` 5.61 mV (0.467%), ``VSS`` 4.78 mV (0.399%),
                                                 against the specification's 2%
virus and workload core power (estimate)         59.189 and 43.718 mW, ratio 1.354 (typical corner,
                                                 ``make g100-check-power-ratio``)
clock insertion and skew                         above, slow corner only
memory test, final netlist                       passes (kit's SRAM simulation models)
scan shift, final netlist                        20 of 20 chains
pinout                                           ``make g100-pinout`` writes *Pinout* from the final
                                                 database, unchanged from the committed file
===============================================  =====================================================

The IR and power figures rest on the SRAMs' abstract Liberty power and are
estimates. The maps below are drawn from the voltage tables of run
g100-signoff-2 (``make ir-map SIGNOFF_OUT=build/signoff/camborne_demod_100``),
each coloured from no drop (blue) to its own worst point (red).

.. figure:: ir_vdd.png

   Static ``VDD`` drop, run g100-signoff-2. The worst point (4.49 mV, 5.61 mV
   at 1.25 times the load) is in the lanes, at 1741, 1928 um.

.. figure:: ir_vss.png

   Static ``VSS`` rise, run g100-signoff-2. The worst point (3.83 mV, 4.78 mV
   at 1.25 times the load) is at 2560, 1463 um.

Not run: the clock insertion at the fast corner, a board-level timing run
with the Liberty and SPEF views, ATPG and fault coverage, any simulation of
the supply ramp, and the bench's runs at 11.428 ns other than the tap and
marker runs.
