g100-eco-1: the 100 MHz grade's ECO rounds, and what extraction showed
=====================================================================

``make g100-gds`` (seven threads) on g100-route-1's database: release 1.x's
two ECO rounds on extracted parasitics, the open-net stage, two closing
rounds on sign-off's slow and fast extraction factors, the final stage and
the GDS.

The ECO rounds
--------------

::

  eco: 5_2_route.odb, slow corner WNS -0.039 ns, fast corner hold -0.181 ns, 48 slew and 42 load violations
  eco: 34 clock leaves with slow edges get a local buffer
  eco: 30 SRAM inputs with slow edges get a buffer beside the pin
  eco: 2046 nets rerouted
  eco: 5_3_eco.odb, slow corner WNS -0.135 ns, fast corner hold -0.029 ns, 37 slew and 41 load violations
  eco: 5 clock leaves with slow edges get a local buffer
  eco: clk arrival 3.430 ns at the latest 0.5%, 4614 registers more than 0.55 ns ahead
  eco: 4614 early registers are too many for delay cells, left as they are
  eco: 494 nets rerouted
  eco_close: 5_5_opens.odb, slow corner WNS 0.450 ns, fast corner hold -0.008 ns, on its own extraction

Release 1.0's first round buffered 2 slow clock leaves; the grade's buffered
34, nearly all behind the SRAM lead's delay cells (g100-cts-5: 432 of them,
up to three ``sg13g2_dlygate4sd1_1`` in a row in front of each group of read
registers), whose weak outputs give slow edges on the extracted wires.

What the extraction shows (``make g100-report-paths
REPORT_DB=5_5_opens.odb``, with the closing round's slow and fast SPEF):

- The slot buffer's reads have +0.450 to +0.806 ns, the estimate buffer's
  +4.7 ns; register to register +0.548 ns (``slot_buffer.read_bank`` to
  ``carrier_seq.carrier_loop[1]``); hold -0.008 ns at worst.
- But ``clk`` reaches its registers from 2.168 to 3.889 ns at the slow
  corner: the read registers of bank 0 macro 1 are the latest, 1.72 ns
  after the earliest registers, against the specification's 0.6 ns of skew
  and 3.5 ns of insertion. The macros' own clocks arrive at 1.59 to 2.26 ns
  (bank 0 macros 1 and 2 the latest), 0.3 ns later than the clock tree
  stage's estimate.

So a 1.0 ns lead built from delay cells in front of the read registers
closes the read paths but breaks the clock's insertion and skew limits by
a wide margin. This layout is not a candidate for sign-off.

The closing round
-----------------

The first closing round stopped in detailed routing::

  eco_close: 46 LLR port registers on clk, from 2.241 to 3.026 ns, median 2.655 ns
  eco_close: 4 LLR port registers move to a neighbour's clock net, 0 repeaters without a load removed
  [ERROR DRT-0222] Pin clock_local22547/X is not visited by any guide
  [ERROR DRT-0222] Pin llr_port_skew21988/X is not visited by any guide

The round moves a late port register to a neighbour's clock net and then
removes the clock buffers left without a load, but it knew only the tree's
``clkbuf_*`` and the edge repeaters ``clock_edge*``; the grade's
``llr_port_skew`` and the ECO round's ``clock_local`` buffers were left
driving nothing, and the router stops on an output pin with no guide. The
round now removes every buffer of the clock stage and the ECO rounds that is
left without a load (``clock_skew``, ``clock_local``, ``clock_delay``,
``sram_lead``, ``llr_port_skew`` as well). Release 1.0's layout never leaves
such a buffer without a load (its round removed none, run close-1), so its
databases do not change; its stamps hash the script, so the next
``make signoff-1.0`` reruns the closing rounds and shows it.

Next
----

The read paths must close with the read registers clocked among the other
registers: the macro clocks have to come earlier, not the registers later.
A trial (not committed) that moves a late macro's clock pins up the tree
made bank 0 macros 1 and 2 later still, because their leaf lies about 1 mm
away behind the edge repeaters, which the move takes out. The next attempt
taps the late macros' clocks from the tree near the macros and keeps the
read registers' delay to buffers of sharp edges, judged on extraction
against both the read paths and the clock's insertion and skew.

The tree that g100-cts-5 built for bank 0 macro 2 (cell origin at 552,
2007 um) shows why it is late (buffer, place in um, loads)::

  clkbuf_0_core_clk            1974 1977  2
  clkbuf_1_0_0_core_clk        1785 1977  2
  clkbuf_2_0_0_core_clk        1663 2170  1
  clkbuf_2_0_1_core_clk        1781 1935  5
  clkbuf_leaf_0_core_clk        944 1947  5
  clock_edge21245               944 1992  1
  clock_edge21244               939 2646  1   -> A_CLK and A_BIST_CLK

Bank 1 macro 1, one of the early ones, hangs on ``clkbuf_leaf_17`` at
3003, 1270 um, three buffers below the same root with no repeater. A
repeater chain from the level-1 net straight to a late macro's pins, in
place of the two level-2 buffers, the leaf and its edge repeaters, would
take about three stages and 0.8 mm of detour off its clock.

The rest of the run
-------------------

With the closing round's fix the two closing rounds, the final stage and
the GDS ran through (``make g100-gds`` again, from the closing rounds)::

  eco_close: 5_6_close.odb, slow corner WNS 0.451 ns, fast corner hold -0.070 ns, on its own extraction
  final: slow corner WNS 0.488 ns, TNS 0.000 ns, fast corner hold -0.014 ns, TNS -0.018 ns

On this final database, run by hand with the flow's scripts
(``flow/scripts/llr_port.tcl`` one corner a session on the nominal
extraction, and ``tools/clock_insertion.tcl`` on the slow-factor
extraction)::

  llr port, fast corner: hold 0.350 ns, setup 2.964 ns
  llr port, slow corner: hold 1.388 ns, setup 0.586 ns
  FAIL clk     registers  5004  insertion 3.892 ns (limit 3.5)  skew 1.724 ns (limit 0.6)  earliest 1.962 ns
  ok   smp_clk registers   384  insertion 1.965 ns (limit 3.5)  skew 0.545 ns (limit 0.6)  earliest 1.285 ns

The forwarded clock's structure holds on the routed layout with margin at
both corners. The clock check fails as the extraction of ``5_5_opens``
showed, so this database was not given to sign-off.
