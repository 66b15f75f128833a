Integration notes
=================

CAMBORNE-DEMOD sits on the base station's line card between the front-end
FPGA, which drives its sample port on the west edge, and the channel decoder,
which takes the LLR port on the east edge. Clocks, reset, SPI and the TAP are
on the south edge. The chip runs from a 1.2 V core supply and a 3.3 V I/O
supply. Its timing constraints rest on the board assumptions below, and a
board that departs from them must be checked again.

The figures in these notes come from run signoff-8, the sign-off of the
layout that is handed over (the layout of signoff-5 with the two closing ECO
rounds, runs/close-1.rst), and from the project's scripts on that layout.
The release run release-1 on the same layout gave the same figures.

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

===========  ====================  ==========================================
Clock        Frequency             Source
===========  ====================  ==========================================
``clk``      87.5 MHz (11.428 ns)  board oscillator or clock buffer
``smp_clk``  50 MHz (20 ns)        front-end FPGA, forwarded with the samples
``tck``      10 MHz at most        tester or board TAP controller
``llr_clk``  87.5 MHz, output      ``clk`` forwarded to the decoder
===========  ====================  ==========================================

The three input clocks are asynchronous to each other and may start in any
order. From the pad to any register the insertion delay of ``clk`` and
``smp_clk`` must be at most 3.5 ns at the slow corner, with a skew of at most
0.6 ns, because the capture windows of the line card's FPGA assume these
figures. On the layout of run signoff-8 the project's clock insertion script
(``make check-clock``) measured, at the slow corner with the extracted
parasitics at the slow corner's factor:

===========  =========  ======================  ==========================  =================
Clock        Registers  Latest register (ns)    Earliest register (ns)      Skew (ns)
===========  =========  ======================  ==========================  =================
``clk``      4,955      2.683                   1.979                       0.495
``smp_clk``  384        2.032                   1.312                       0.581
===========  =========  ======================  ==========================  =================

The skew is the spread of the late arrivals over the registers. The earliest
figure is the early arrival with its 5% derate, which the hold side of a
capture window uses. The latest ``clk`` registers are the output
registers of the even estimate macro. The SRAM clock pins are tapped early
on purpose and are left out. The fast corner was not measured.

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
with the hold uncertainty. Run signoff-8 met both delays at both corners
with these slacks:

========  ==========================  ==========================
Corner    Setup slack (ns)            Hold slack (ns)
========  ==========================  ==========================
slow      8.065 (``smp_q[6]``)        1.176 (``smp_i[9]``)
fast      9.363 (``smp_q[6]``)        1.540 (``smp_i[9]``)
========  ==========================  ==========================

The worst hold path starts at ``smp_i[9]``, which is also the scan input of
chain 8, and the timer checks it in every mode.

LLR port timing
---------------

``llr_clk`` is ``clk`` forwarded through an output pad of the same type as the
data. The decoder captures ``llr_data``, ``llr_valid`` and ``llr_last`` on the
rising edge of ``llr_clk`` with a setup of at most 5 ns and a hold of at most
0 ns. Data launched with one edge of ``llr_clk`` changes after that edge at
the pins and is captured by the next. The data paths are made later than
the clock path by an early ``llr_clk`` tap in the tree and three delay cells
in front of every data pad (*Specification*, section LLR forwarded clock).

Sign-off times these pins against ``llr_clk`` at its own pin, with 0.35 ns
setup and 0.05 ns hold uncertainty and 5% on-chip variation. A slack is the
margin beyond the decoder's 5 ns setup or 0 ns hold. Run signoff-8 gave:

========  ==========================  ==========================
Corner    Setup slack (ns)            Hold slack (ns)
========  ==========================  ==========================
slow      0.491 (``llr_data[31]``)    2.116 (``llr_data[6]``)
fast      3.858 (``llr_data[31]``)    0.644 (``llr_data[6]``)
========  ==========================  ==========================

The figures are the same in the functional, memory test and capture modes.
The full excerpt is in *Timing of run signoff-8*.

TAP timing
----------

The TAP runs at up to 10 MHz. ``tms`` and ``tdi`` are captured on the rising
edge of ``tck``, and ``tdo`` changes on its falling edge.

==========================================  ===========================  ============================
Item                                        Board                        Chip
==========================================  ===========================  ============================
``tms``, ``tdi`` valid after ``tck`` rises  40 ns at most (input delay)  60 ns to the capturing edge
``tdo`` valid before ``tck`` rises          40 ns (output delay)         10 ns after the falling edge
==========================================  ===========================  ============================

The 10 ns for ``tdo`` covers the ``tck`` pad, the clock path, the output
register and the ``sg13g2_IOPadTriOut16mA`` pad at 5 pF. In run signoff-8
``tdo`` met its output delay with 1.672 ns to spare at the slow corner and
5.773 ns at the fast corner, and the inputs met hold with 0.602 ns (slow)
and 0.086 ns (fast) at ``tdi``.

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
5. Read ``ID`` (0xCD02, 0xCD01 in release 1.0) over SPI, and write ``LLR_SCALE`` and ``LOOP`` if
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
for at least 8,192 ``clk`` cycles (93.6 us) before the first transfer of the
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
3. Wait at least 50,000 ``clk`` cycles (571 us), or read ``BIST`` over SPI
   until bit 14 (done) is set.
4. Capture and shift out the 12-bit ``MBIST`` data register, which holds
   {running, done, failed[9:0]} with failed[0] nearest ``tdo``. A pass reads
   0x400, and ``BIST`` over SPI reads 0x4000. A failed bit names its macro
   as given in *Interface*, section Registers.
5. Start the next slot with ``smp_start``.

The test runs to its end even if another instruction is loaded, and loading
``MBIST`` again while it runs does not restart it. In run signoff-8 the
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
every layout, and ``make views`` delivers it. On the layout of run
signoff-8 the chains are:

=====  ===========  ============  ================  ======
Chain  Clock        Scan in       Scan out          Length
=====  ===========  ============  ================  ======
0      ``clk``      ``smp_i[0]``  ``llr_data[3]``   260
1      ``clk``      ``smp_i[1]``  ``llr_data[1]``   261
2      ``clk``      ``smp_i[2]``  ``llr_data[0]``   261
3      ``clk``      ``smp_i[3]``  ``llr_data[4]``   261
4      ``clk``      ``smp_i[4]``  ``llr_data[5]``   260
5      ``clk``      ``smp_i[5]``  ``llr_data[6]``   261
6      ``clk``      ``smp_i[7]``  ``llr_data[7]``   261
7      ``clk``      ``smp_i[8]``  ``llr_data[8]``   261
8      ``clk``      ``smp_i[9]``  ``llr_data[9]``   261
9      ``clk``      ``smp_q[0]``  ``llr_data[10]``  260
10     ``clk``      ``smp_q[1]``  ``llr_data[11]``  261
11     ``clk``      ``smp_q[2]``  ``llr_data[12]``  261
12     ``clk``      ``smp_q[3]``  ``llr_data[13]``  261
13     ``clk``      ``smp_q[4]``  ``llr_data[14]``  261
14     ``clk``      ``smp_q[5]``  ``llr_data[15]``  260
15     ``clk``      ``smp_q[6]``  ``llr_data[16]``  261
16     ``clk``      ``smp_q[7]``  ``llr_data[17]``  261
17     ``clk``      ``smp_q[8]``  ``llr_data[18]``  261
18     ``clk``      ``smp_q[9]``  ``llr_data[19]``  261
19     ``smp_clk``  ``smp_i[6]``  ``llr_data[2]``   384
=====  ===========  ============  ================  ======

A load therefore takes 384 ``smp_clk`` cycles and 261 ``clk`` cycles. On
the layout of run signoff-8 all twenty chains shifted in the project's scan
shift simulation of the final netlist (``make check-scan``), and in the run
the shift and capture modes met setup and hold at both corners. No ATPG
pattern set and no fault coverage figure are part of this hand-off.

Spare cells
-----------

The flow places 41 groups of spare cells among the placed logic for
metal-only changes, one group in every other 150 um bin of the core that
holds at least 150 logic cells (``flow/scripts/spare_cells.tcl``, after the
scan stitch). Every input is tied low through ``sg13g2_tielo`` cells of at
most eight loads each, and the outputs are open. The gates are marked do not
touch, so that no repair resizes or removes them. The flop is left free,
because the tree builder stops on a flop that cannot be touched, and its
clock and reset are tied low. The 533 cells and 164 tie cells are about 1.3%
of the placed cells.

Each group is named ``spare_G_M`` (group G, member M, tie cells
``spare_G_tie_*``) and holds:

===================  =====  =======
Cell                 Count  Members
===================  =====  =======
``sg13g2_nand2_2``   2      0, 1
``sg13g2_nor2_2``    2      2, 3
``sg13g2_inv_4``     2      4, 5
``sg13g2_buf_4``     1      6
``sg13g2_and2_2``    1      7
``sg13g2_mux2_2``    1      8
``sg13g2_a21oi_2``   1      9
``sg13g2_o21ai_1``   1      10
``sg13g2_xor2_1``    1      11
``sg13g2_dfrbp_1``   1      12
===================  =====  =======

The groups lie in the centre column between x 1,125 and 2,595 um and y 1,126
and 2,620 um of the die, over the lanes, the phase tracker, the LLR
transmitter, the estimator and the control logic. The position of member 0 of
each group after detailed routing in the flow of run place-5 (die
coordinates in um):

=====  ======  ======  =====  ======  ======  =====  ======  ======
Group  x       y       Group  x       y       Group  x       y
=====  ======  ======  =====  ======  ======  =====  ======  ======
0      1125.1  1992.1  14     1725.1  2026.1  28     2383.2  1432.6
1      1425.1  1126.4  15     1725.1  2320.9  29     2325.1  1719.9
2      1425.1  1425.1  16     1872.0  1576.3  30     2325.1  2022.3
3      1425.1  1719.9  17     1872.0  1874.9  31     2325.1  2320.9
4      1425.1  2026.1  18     1872.5  2173.5  32     2474.9  1273.9
5      1425.1  2324.7  19     1874.9  2457.0  33     2474.9  1572.5
6      1425.1  2619.5  20     2025.1  1723.7  34     2474.9  1878.7
7      1574.9  1273.9  21     2025.1  2029.9  35     2480.6  2177.3
8      1574.9  1580.0  22     2023.2  2324.7  36     2474.9  2475.9
9      1574.9  1878.7  23     2174.9  1273.9  37     2594.4  1436.4
10     1574.9  2169.7  24     2173.9  1576.3  38     2574.7  1723.7
11     1563.8  2472.1  25     2174.9  1871.1  39     2594.4  2022.3
12     1725.1  1126.4  26     2173.0  2173.5  40     2591.5  2339.8
13     1725.1  1723.7  27     2166.2  2457.0
=====  ======  ======  =====  ======  ======  =====  ======  ======

Sign-off's structure and equivalence checks passed with the spares in place
in run signoff-8, and sign-off needs no setting for them.

Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1, made on release 1.0's final layout.
For the channel decoder, a carrier with the reserved code now sends one
marker transfer in its place (``llr_valid`` and ``llr_last`` high,
``llr_data`` 0), so every complete slot ends twelve carriers on the port and
a decoder that counts ``llr_last`` keeps the carrier index. A marker is the
only carrier of one transfer; a carrier with LLRs has at least 383. After a
marker, the next carrier's ``llr_last`` comes up to 1,500 ``clk`` cycles
later, against 1,250 between carriers that both carry LLRs. Software tells
the releases apart by ``ID`` (0xCD02, release 1.0 0xCD01) and the tester by
the IDCODE version (0x2CD3D001, release 1.0 0x1CD3D001). Pins, pin order,
outline, clock tree and power grid are those of release 1.0.

On releases 1.0 and 1.1 the TAP acts half a ``tck`` period late (*Interface*,
section TAP). A tester reads the pins after ``EXTEST`` or an update from the
rising edge that leaves Update-IR or Update-DR, gives one more rising
``tck`` edge once the controller is in Test-Logic-Reset before it stops
``tck`` (five cycles with ``tms`` high and one with it low do), and uses
``SAMPLE`` only while the LLR port is idle.

ECO 1 used 49 spare gates of groups 2, 3, 4, 5, 7, 8, 9, 10, 14, 31 and 36,
and placed 27 new cells in free sites (``runs/eco1-3.rst``): 22
``sg13g2_mux2_2`` beside the sequencer's registers, where no spare mux lay
within 300 um, three ``sg13g2_buf_2`` beside register outputs that the patch
would have given a ninth load, and an ``sg13g2_antennanp`` diode beside each
of the two LLR output registers that the marker drives. One-site
``sg13g2_fill_1`` cells fill the gaps that the new cells leave beside them
(19, ``runs/eco1-4.rst``). The spares left are:

===================  ====  =====
Cell                 Used  Left
===================  ====  =====
``sg13g2_nand2_2``   9     73
``sg13g2_nor2_2``    14    68
``sg13g2_inv_4``     3     79
``sg13g2_buf_4``     4     37
``sg13g2_and2_2``    8     33
``sg13g2_mux2_2``    8     33
``sg13g2_a21oi_2``   0     41
``sg13g2_o21ai_1``   0     41
``sg13g2_xor2_1``    3     38
``sg13g2_dfrbp_1``   0     41
===================  ====  =====

Group 0 is not used, because the router found no access point on one of its
pins when its tie net was routed again. Three tie cells whose every load
went to the patch have an open output.

Release 2.0 (the 100 MHz grade)
-------------------------------

Release 2.0 runs ``clk`` and ``llr_clk`` at 100 MHz (10.0 ns) with release
1.1's function, pins, pin order, package, ``ID`` and IDCODE. For the board
the differences are the clock frequency, the LLR port's timing below, and
the slot latency in time: at most 17,500 ``clk`` cycles, 0.175 ms. The
sample port (50 MHz) and the SPI port are unchanged, and so is the TAP's
timing at its pins. The TAP's instruction, modes and update stages act on
the falling edge of ``tck`` in their state, half a period earlier than in
release 1.x, and ``SAMPLE`` may be used while slots stream (*Interface*,
section TAP).

LLR port timing, release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``llr_clk`` is still ``clk`` forwarded, but from the tree's leaf level: it
is taken from the leaf that clocks the LLR output register nearest the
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
slow corner). On the grade's final layout, sign-off's timing of the port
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

Spare cells, release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~

The grade's layout places 48 spare groups (912 cells and their tie cells,
run g100-tap-1): one in every other dense 150 um bin as in release 1.x,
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
mux, and 24 spare muxes lie within 300 um of the sequencer's registers
(ECO 1 needed 22 there). The TAP's boundary-scan cells, which stand beside
their pads round the ring, lie up to 243 um from one.

Hand-off views
--------------

``make views`` writes the views of release 1.0's final layout to
``build/flow/handoff/`` and those of release 1.1, the ECO database, to
``build/eco1/handoff/``, each with a manifest that names the commit, whether
the checkout had changes, the run, the source database and each view's size
and sha256. The two sets hold the same files, and release 1.1's are written
by the same scripts from the ECO database and its extraction. No view is
committed.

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
slow and fast SPEF views state that scale in their header. On the layout of
run signoff-8 the three SPEF views equal sign-off's own files apart from the
date line. The views describe the chip at its pads and are meant for
board-level timing and for a package or system model, not for placing the
chip inside a larger die.

The timing models hold no arc from ``clk`` to ``llr_clk``. Because
``llr_clk`` is a generated clock on its own port, each model times that pin
against itself, and OpenSTA warns on those two arcs when it reads a model
(STA-1212). The LLR data arcs count from ``clk``. Board-level timing of the
LLR port against ``llr_clk`` therefore rests on sign-off's figures above and
not on the models.

What was run and what was not
-----------------------------

===============================================  =====================================================
Item                                             Result on the layout of run signoff-8
===============================================  =====================================================
sign-off, every check                            SIGNOFF PASS
release run, with the release bars               SIGNOFF PASS (run release-1, every recorded figure
                                                 matched)
timing excerpts                                  *Timing of run signoff-8*
static IR drop at the virus power (estimate)     ``VDD`` 3.66 mV (0.305%), ``VSS`` 3.53 mV (0.294%)
same, scaled to 1.25 times (estimate)            ``VDD`` 4.57 mV (0.381%), ``VSS`` 4.41 mV (0.367%),
                                                 against the specification's 2%
virus and workload core power (estimate)         48.993 and 36.295 mW, ratio 1.350 (typical corner)
clock insertion and skew                         above, slow corner only
memory test, final netlist                       passes (kit's SRAM simulation models)
scan shift, final netlist                        20 of 20 chains
hand-off views                                   all fifteen files written by ``make views`` from
                                                 the database that a clean checkout rebuilt, equal
                                                 to the run's (run rebuild-1)
pinout                                           generated from the same database and compared with
                                                 it by the floorplan check
===============================================  =====================================================

The IR and power figures rest on the SRAMs' abstract Liberty power and are
estimates. The maps below are drawn from the voltage tables of the same run
(``make ir-map``), each coloured from no drop (blue) to its own worst point
(red).

.. figure:: ir_vdd.png

   Static ``VDD`` drop, run signoff-8. The worst point (3.66 mV, 4.57 mV at
   1.25 times the load) is in the lanes, at 2225, 1988 um.

.. figure:: ir_vss.png

   Static ``VSS`` rise, run signoff-8. The worst point (3.53 mV, 4.41 mV at
   1.25 times the load) is at the east edge of the centre column, at 2594,
   2363 um.

Not run: the clock insertion at the fast corner, a
board-level timing run with the Liberty and SPEF views, ATPG and fault
coverage, and any simulation of the supply ramp.
