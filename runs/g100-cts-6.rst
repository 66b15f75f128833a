g100-cts-6: SRAM clocks tapped nearer the pad, delay cells in front of the leaf buffers
=====================================================================================

The grade's second attempt at the SRAM read paths against the clock
specification (the first is run g100-eco-1: a 1.0 ns read-register lead of
stacked delay cells closed the reads at +0.450 ns on the extraction but put
``clk`` insertion at 3.892 ns and skew at 1.724 ns). Three clock tree runs
(``make g100-cts``, seven threads) on the placement of run g100-place-1 and
the scan stage of this commit; only the clock tree stage and its settings in
``flow/stages_100.mk`` changed. Figures are the stage's own estimate (clock
wires on Metal4 and Metal5, slow corner) unless named otherwise.

Causes read from g100-eco-1's extraction
----------------------------------------

On g100-eco-1's final database with its slow-factor SPEF (``clk`` registers
by arrival, ns)::

  registers other than read registers  2.168 to 2.880
  read registers                        2.6 to 3.89 (1.0 ns lead cells)
  SRAM A_CLK                            1.590 to 2.257

- The read path needs little lead. Bank 0 macro 2's read had +0.452 ns
  with its capture clock 0.507 ns after ``A_CLK`` (both derated): ``A_DOUT``
  9.486 ns, setup of the scan flop 0.317 ns, uncertainty 0.35 ns, CRPR
  0.098 ns. Zero slack needs a lead of about 0.06 ns. The 1.0 ns of lead
  cells in the estimate were almost all surplus, and they made the read
  registers the latest of the clock.
- The late macros were late by their tree. The tree fed bank 0 macro 2 from
  a leaf 1 mm away through two edge repeaters (2.257 ns), while the trunk
  reaches 0.414 ns and the root 0.886 ns.
- Besides the read registers, 84 LLR output buffer registers arrived at
  2.785 to 2.880 ns. Their leaf had a ``sg13g2_buf_2`` from the skew step in
  front of the whole leaf (0.41 ns edge), and the ECO round then added a
  ``clock_local`` buf_16 after it (+0.23 ns).

What changed (all new settings leave release 1.x's default in place)
--------------------------------------------------------------------

- ``SRAM_CLOCK_TAP`` (1.5 ns): a macro that the tree clocks later than this
  is taken off its leaf and clocked from a tree buffer above the clock
  gates, through its own buf_16 repeaters at most 300 um apart. The tap is
  the buffer whose arrival plus 0.14 ns a stage comes latest within the
  target, or else earliest; latest macros choose first; a tap keeps room
  within the fanout limit of eight. Buffers left without a load are removed.
- ``CTS_DELAY_AT_DRIVER`` (1): where the skew, lead or LLR port step delays
  every load of a leaf, the delay cell goes in front of the leaf's buf_16.
- ``SRAM_LEAD_MIN`` 1.0 to 0.5 ns, and no read register is delayed past the
  latest other register.

Trials
------

a. Taps chosen for the earliest arrival, before the slow-edge step. Six
   macros went to the trunk and pad buffer (0.85 to 1.19 ns), which then had
   no room: bank 0 macro 2 stayed on its leaf at 1.820 ns, and the slow-edge
   step's repeaters then put it at 2.043 ns. 64 lead cells. WNS +0.175 ns.
b. Taps within 1.5 ns first, latest macros first, still before the
   slow-edge step: the same two macros stayed on their leaves, since their
   leaf read 1.757 and 1.672 ns before the repeaters. WNS +0.174 ns.
c. As b, after the slow-edge step (kept)::

     cts: ...g_bank[0].g_macro[1]... A_CLK at 1.953 ns, now from wire21060 with 5 buffers at 1.254 ns
     cts: ...g_bank[0].g_macro[2]... A_CLK at 1.952 ns, now from clkbuf_leaf_1_core_clk with 1 buffers at 1.673 ns
     cts: ...g_bank[1].g_macro[3]... A_CLK at 1.863 ns, now from clkbuf_leaf_8_core_clk with 1 buffers at 1.664 ns
     cts: ...g_bank[1].g_macro[0]... A_CLK at 1.846 ns, now from wire21060 with 4 buffers at 1.170 ns
     cts: 8 SRAM clocks tapped nearer the root
     cts: 347 delay cells on early clock leaves
     cts: 0 delay cells in front of SRAM read registers
     cts: 30 delay cells in front of LLR port registers
     cts: slow corner WNS 0.340 ns, TNS 0.000 ns, fast corner hold 0.050 ns, TNS 0.000 ns

Before and after (``tools/path_report.tcl`` on each run's ``4_cts.odb``)
-------------------------------------------------------------------------

==============================  ==================  ==================
figure                          g100-cts-5          g100-cts-6 (c)
==============================  ==================  ==================
SRAM A_CLK (ns)                 1.52 to 1.95 [1]_   1.181 to 1.757
read lead cells                 432                 0
worst read slack (ns)           +0.677              +0.340
worst input hold at a macro     +0.056              +0.076
worst input setup at a macro    (not listed)        +4.506
register to register (ns)       +0.724              +0.724
``clk`` registers (ns)          (not listed)        2.240 to 2.693
WNS / hold before repair (ns)   +0.677 / -0.183     +0.340 / -0.149
WNS / hold after repair (ns)    (not listed)        +0.340 / +0.050
LLR port hold fast / setup      +0.297 / +0.725     +0.270 / +0.724
slow [2]_ (ns)
==============================  ==================  ==================

.. [1] g100-cts-4's tree, which cts-5 kept.
.. [2] ``flow/scripts/llr_port.tcl``, one corner a session, platform wire
   estimate.

The three estimates of the clock disagree. ``tools/clock_insertion.tcl``
with the platform's wire estimate on this ``4_cts.odb`` reads insertion
3.753 and skew 0.967 ns (g100-eco-1's tree: 3.852 and 1.278 ns); with the
global route's parasitics (run g100-grt-3) it reads 2.367 and 0.602 ns
(g100-eco-1's: 2.860 and 1.159 ns, against 3.892 and 1.724 ns extracted on
its final database). The extraction of the routed layout decides.
