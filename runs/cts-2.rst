cts-2: skew built into the clock tree stage
===========================================

In signoff-4 the ``clk`` skew was 0.719 ns against 0.6 at the slow corner.
The tree builder had given the root of each SRAM output-register subtree 16
loads, over the kit's fanout limit of 8, and the ECO split them, so those
registers came one stage late, and the ECO's second round split one more
(bank 0 macro 1) and made it the latest. At the other end the builder hangs
some registers on buffers near the root.

Changes in ``flow/scripts/clock_tree.tcl``
------------------------------------------

- After the builder, every tree net over eight loads is split at once into
  groups of eight behind one ``sg13g2_buf_16`` each, so the whole subtree
  takes the added stage and no later stage splits a clock net (10 nets).
- Sinks whose slow-corner edge passes 0.22 ns are buffered in the tree stage:
  a tight group at its centre, a lone or spread sink beside its pin with
  ``sg13g2_buf_16`` repeaters at most 400 um apart from its leaf (8 leaves,
  25 buffers). A first try buffered each group at its centre, which left bank
  0 macro 0's clock pin at the end of a 2 mm wire, 1 ns late.
- Registers of a net that arrive more than 0.4 ns before the latest register
  in the stage's Metal4/Metal5 wire estimate get a delay cell in front of
  them, round by round (234 cells in four rounds). The window is under the
  0.5 ns aimed at because signoff-4's extracted tree spread 1.13 times wider
  than the same estimate on the same database (0.719 against 0.567 ns).
- ``-balance_levels`` is given to the builder. On signoff-4's placement it
  changed no figure (trials A and C below), so the gated branches' balance
  comes from the split above.

Trials on signoff-4's stitched placement, measured by
``tools/clock_insertion.tcl`` with the platform's wire estimate (which reads
about 1.3 times the extracted skew):

=====  ========================================  =========  =====
Trial  Change                                    Insertion  Skew
=====  ========================================  =========  =====
C      roots split only                          3.390      0.958
A      C with ``-balance_levels``                3.390      0.958
B      A with 200 um leaf clusters               3.433      1.009
=====  ========================================  =========  =====

Tree of the new floorplan
-------------------------

Levels and slow-corner latency per branch, in the stage's estimate after
the skew step (``reports/4_cts_branches.txt``; registers below each clock
gate, SRAM clock pins counted with the ungated leaves):

=======  ==============================================  =========  ======  ===========
Clock    Branch                                          Registers  Levels  Latency ns
=======  ==============================================  =========  ======  ===========
clk      ungated leaves and SRAM clock pins              2,931      9-16    1.532-2.504
clk      slot buffer output registers (eight gates)      64 each    13-14   2.200-2.399
clk      estimate buffer output registers (two gates)    64 each    13-14   2.227-2.415
clk      LLR FIFO rows (32 gates)                        32 each    12-13   2.093-2.269
smp_clk  ungated                                         48         9       1.432-1.544
smp_clk  sample FIFO entries (16 gates)                  21 each    11      1.707-1.859
=======  ==============================================  =========  ======  ===========

Result
------

On the detailed route of this flow, with the flow's extraction at the slow
corner, ``tools/clock_insertion.tcl`` measured ``clk`` at 2.897 ns insertion
and 0.704 ns skew, and ``smp_clk`` at 1.773 ns and 0.317 ns. The latest
``clk`` register is ``llr_data[18]`` in the LLR output strip, and sign-off's
port-skew item on the same database puts it 0.520 ns after the mean of the 34
LLR port registers (limit 0.5). Those output registers lie along the east
edge over 2 mm, so the edge step gave several of them a repeater chain of
their own, which is slower in the extraction than in the stage's estimate.
The skew step had already aligned the rest to the estimate's latest register
(2.493 ns), so the chains set the spread. Next: drive the LLR output strip
from one trunk along the edge with short branches, as the pad trunks are
built, and take the latest register for the window from a wire estimate
that matches extraction. Neither was tried in this session.
