g100-cts-1 to g100-cts-4: the 100 MHz grade's clock tree, SRAM lead and forwarded clock
=======================================================================================

Four clock tree runs (``make g100-cts``, seven threads) on the placement of
run g100-place-1, each changing only the clock tree stage's settings in
``flow/stages_100.mk`` and the settings that the stage script gained, all of
which leave release 1.x's default in place. Figures are the stage's own
estimate (clock wires on Metal4 and Metal5) from ``make g100-report-paths``
and, for the LLR pins, ``make g100-report-llr-port`` (one corner a session,
the platform's wire estimate). Slacks in ns, slow corner for setup and fast
corner for hold.

g100-cts-1: release 1.x's tree with the tap at the leaf's depth
---------------------------------------------------------------

Settings: ``llr_clk`` tapped one level above ``llr_valid``'s leaf, two delay
cells a data pad, spare groups with six muxes and a diode, two east groups.

::

  cts: llr_clk buffer tapped 1 levels up, on net21054
  cts: 68 delay cells on the LLR pads
  cts: 878 delay cells on early clock leaves
  cts: slow corner WNS -0.006 ns, TNS -0.019 ns, fast corner hold -0.096 ns, TNS -0.096 ns
  llr port, slow corner: hold -0.127 ns, setup 1.529 ns
  llr port, fast corner: hold -0.599 ns, setup 3.396 ns

Causes read from the paths:

- SRAM read. The tree reaches bank 0 macros 1 and 2 at 1.953 ns, 0.4 ns
  later than bank 1 macros 1 and 2 (1.52 ns), and their read registers are
  among the earliest registers (bank 0 macro 2's at 2.217 ns), so the lead
  there is 0.26 ns and the read path has -0.006 ns. Where the lead is
  0.7 ns or more the read has +0.43 to +0.57 ns.
- LLR hold. ``llr_valid``'s leaf lies 870 um north of the ``llr_clk`` pad,
  so the tap's buffer (a ``sg13g2_buf_4``) drove a 1 mm wire to the pad
  (0.52 ns at the fast corner), and the tap's subtree is the latest of the
  port's. ``llr_data[9]``, whose leaf is the earliest, changed 0.6 ns before
  ``llr_clk`` at the fast corner.

g100-cts-2: SRAM lead and a tap beside the pad
----------------------------------------------

Two stage settings added: ``SRAM_LEAD_MIN`` 0.6 (a delay cell in front of a
macro's read registers on each leaf net until they are clocked 0.6 ns after
its ``A_CLK``: 167 cells on five macros) and ``LLR_TAP_NEAR_PAD`` (the tap
follows the output register nearest the ``llr_clk`` pad, ``llr_data[16]``,
and the buffer stands beside the driver that it parallels).

::

  cts: slow corner WNS 0.295 ns, TNS 0.000 ns, fast corner hold -0.181 ns, TNS -0.181 ns
  llr port, slow corner: hold 0.507 ns, setup 1.047 ns
  llr port, fast corner: hold -0.134 ns, setup 3.056 ns

The port's registers were still clocked 0.8 ns apart at the slow corner in
the port report, because the northern ones hang on a leaf that the stage's
slow-edge step gave a repeater chain; sign-off also holds registers on port
paths within 300 ps of their mean.

g100-cts-3: the port's registers balanced
-----------------------------------------

``LLR_PORT_BALANCE`` 0.1: a delay cell in front of each port register that
is clocked more than 0.1 ns before the latest of them (15 cells, three
rounds; registers from 2.257 to 2.528 ns before, 2.436 to 2.528 after).

::

  llr port, slow corner: hold 0.638 ns, setup 1.355 ns
  llr port, fast corner: hold -0.156 ns, setup 3.270 ns

Trials on this tree (a scratch script on ``4_cts.odb``, one corner a
session, as ``flow/scripts/llr_port.tcl``; not committed):

===============================  ==================  ====================  =====================
Tap                              Pad driver          Added delay cells     Fast hold / slow setup
===============================  ==================  ====================  =====================
leaf's parent (g100-cts-3)       none                none                  -0.156 / 1.355
leaf of ``llr_data[16]``         none                none                  -0.175 / 1.495
leaf of ``llr_data[16]``         ``sg13g2_buf_16``   none                  -0.145 / 1.595
leaf of ``llr_data[16]``         ``sg13g2_buf_16``   one ``dlygate4sd1``   -0.063 / 1.391
leaf of ``llr_data[16]``         ``sg13g2_buf_16``   two ``dlygate4sd1``   +0.022 / 1.189
leaf of ``llr_data[16]``         ``sg13g2_buf_8``    one ``dlygate4sd3``   +0.079 / 1.037
leaf's parent                    ``sg13g2_buf_16``   one ``dlygate4sd3``   +0.124 / 0.837
leaf of ``llr_data[16]``         ``sg13g2_buf_16``   one ``dlygate4sd3``   +0.105 / 0.978
===============================  ==================  ====================  =====================

A data pad driven straight from a delay cell sees a slow edge, which made
its rise at the slow corner 0.55 ns later than the ``llr_clk`` pad's (driven
by a ``sg13g2_buf_16``); with the same driver on every pad the pads match.
Each added delay cell buys hold at the fast corner at about 2.5 times its
cost in setup at the slow corner, so the sum of the two margins (about
1.45 ns here) is what the structure allows, and the delay sets the split.

g100-cts-4: the grade's tree
----------------------------

Settings: tap on the leaf of the output register nearest the pad that has a
free place within the fanout limit (``LLR_TAP_LEVELS`` 0), a ``sg13g2_buf_16``
in front of every data pad (``LLR_PAD_DRIVER``), three ``dlygate4sd3`` a data
pad, and five east spare groups.

::

  cts: llr_clk buffer tapped 0 levels up from u_core.u_llr_tx.llr_data\[16\]$_DFF_PN0_, on clknet_leaf_319_core_clk_regs
  cts: 136 delay cells and pad drivers on the LLR pads
  cts: 934 delay cells on early clock leaves
  cts: 138 delay cells in front of SRAM read registers
  cts: 19 delay cells in front of LLR port registers
  cts: slow corner WNS 0.298 ns, TNS 0.000 ns, fast corner hold -0.096 ns, TNS -0.096 ns
  llr port, slow corner: hold 1.224 ns, setup 0.971 ns
  llr port, fast corner: hold 0.126 ns, setup 3.060 ns

SRAM paths per macro (review row G5), from ``reports/paths_4_cts.txt``:

=================================  ============  ===========  ===========  ==========
Macro                              ``A_CLK`` ns  Read slack   Input setup  Input hold
=================================  ============  ===========  ===========  ==========
estimate buffer, even              1.832         4.397        6.575        0.266
estimate buffer, odd               1.566         4.388        6.463        0.233
slot buffer bank 0 macro 0         1.714         0.446        6.134        0.070
slot buffer bank 0 macro 1         1.953         0.371        6.410        0.065
slot buffer bank 0 macro 2         1.953         0.298        5.809        0.110
slot buffer bank 0 macro 3         1.537         0.568        5.148        0.415
slot buffer bank 1 macro 0         1.824         0.353        5.174        0.165
slot buffer bank 1 macro 1         1.524         0.566        5.256        0.255
slot buffer bank 1 macro 2         1.523         0.566        4.534        0.234
slot buffer bank 1 macro 3         1.842         0.354        4.464        0.173
=================================  ============  ===========  ===========  ==========

The read margin is +0.30 to +0.57 ns on the slot buffer (the plan's "about
+0.45 ns" less the OCV on the branches that a macro and its registers do
not share), and every macro's input hold is met by the lead.

Worst register-to-register path after the tree, with propagated clocks:
+0.730 ns (``slot_buffer.read_bank`` to ``carrier_seq.lane_done[1]``), so
no pipeline change is called for (review row G2). The one hold miss that
repair left, -0.096 ns, is the BIST address ``bist_addr[4]`` into the even
estimate macro's ``A_BIST_ADDR[4]``; the later repair rounds take it.

The skew step gave 934 delay cells because a few registers (a slot buffer
address register and the SRAM lead registers) arrive at 2.65 ns and the
step balances to the latest register: clk registers span 2.249 to
2.650 ns in the estimate.

g100-cts-5: the lead raised to 1.0 ns, and spares within reach
--------------------------------------------------------------

Global route on g100-cts-4's tree (run g100-grt-1) read the SRAM reads at
-0.077 ns after repair, while the paths from the read registers have
3.2 ns or more to spare and their hold 1.3 ns or more (``make
g100-report-paths``). ``SRAM_LEAD_MIN`` is raised to 1.0 ns. The floorplan
check on g100-cts-4's stitched placement failed its new spare reach figure
(the TAP controller 693 um from the nearest spare mux, and in g100-cts-1,
with two east groups, the LLR transmitter 609 um), so the spare step adds a
group beside the farthest control register while any lies more than 240 um
from every group (3 groups added, 49 in all).

::

  spare: 3 groups added within 240.0 um of the control units' registers
  spare: 49 groups of 19 cells
  cts: llr_clk buffer tapped 0 levels up from u_core.u_llr_tx.llr_data\[16\]$_DFF_PN0_, on clknet_leaf_341_core_clk_regs
  cts: 136 delay cells and pad drivers on the LLR pads
  cts: 282 delay cells on early clock leaves
  cts: 432 delay cells in front of SRAM read registers
  cts: 30 delay cells in front of LLR port registers
  cts: slow corner WNS 0.677 ns, TNS 0.000 ns, fast corner hold -0.183 ns, TNS -0.183 ns
  llr port, slow corner: hold 1.436 ns, setup 0.725 ns
  llr port, fast corner: hold 0.297 ns, setup 2.856 ns
  ok   spare cells within reach           49 groups, 931 cells (...); farthest control register from a spare mux 245 um (carrier_seq 143, llr_tx 245, spi_regs 175, mbist 182, clk_rst 137, slot_writer 140, smp_rx 241, smp_fifo 236, jtag_tap 185, boundary-scan cells 474, not held); 24 spare muxes within 300 um of the sequencer

The slot buffer's reads now have +0.677 to +0.761 ns in the stage's
estimate (the estimate buffer's +4.68 ns and more), read hold 2.69 ns or
more at the fast corner, and input hold +0.056 ns or more; register to
register +0.724 ns. The one hold miss left by the stage's repair is again a
BIST address into the even estimate macro (-0.183 ns). Release 1.0's
stitched placement, checked by the same floorplan script without the
reach setting, reports 41 groups of 533 cells, the LLR transmitter
1,545 um from a spare mux and 4 spare muxes within 300 um of the sequencer,
which is why ECO 1 had to place 22 new muxes there.

Before and after
----------------

==========  ========  ========  ==============  ===========================  ===============
Run         Setup     Hold      Slowest read    LLR port hold (fast) /       Spare reach
            (slow)    (fast)    (slot buffer)   setup (slow)
==========  ========  ========  ==============  ===========================  ===============
cts-1       -0.006    -0.096    -0.006          -0.599 / 1.529               1,044 um (TAP)
cts-2       0.295     -0.181    0.295           -0.134 / 1.047               same
cts-3       0.295     -0.181    0.295           -0.156 / 1.355               same
cts-4       0.298     -0.096    0.298           0.126 / 0.971                693 um (TAP)
cts-5       0.677     -0.183    0.677           0.297 / 0.725                245 um
==========  ========  ========  ==============  ===========================  ===============
