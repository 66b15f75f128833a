g100-eco-2: the grade's ECO rounds, closing rounds and final stage on g100-route-2
================================================================================

``make g100-gds`` (seven threads) on run g100-route-2's database: the
extraction, two ECO rounds (the second with ``ECO_SKEW`` and, from
``flow/eco_100.mk``, ``ECO_LATE_WINDOW`` 0.45 ns), the open-net stage, two
closing rounds, the final stage and the GDS, from 20:22 to 22:02 UTC, exit
0. It is the second attempt at the SRAM reads against the clock
specification (the first: g100-eco-1), with g100-cts-6's tree.

Two starts of the same make were stopped before this one, each within its
first ECO round, to change ``eco.tcl`` so that its stamp and the script that
ran agree: the late-register step was first written to stop at any cell
that is not a balancing cell, and a trial of it on the first round's
database by hand (a scratch script with the stage's code) left two
registers at 3.07 ns behind the local buffers that the first round gives a
spread leaf (``llr_data[9]`` and ``slot_buffer.addr[1][16]``, both behind
one ``clock_skew`` ``sg13g2_buf_2``). The step now walks through such a
local buffer and moves its input (commit ``750ca3e``).

The stage lines::

  eco: 5_2_route.odb, slow corner WNS 0.048 ns, fast corner hold -0.105 ns, 43 slew and 45 load violations
  eco: 1 clock leaves with slow edges get a local buffer
  eco: 35 SRAM inputs with slow edges get a buffer beside the pin
  eco: 236 nets rerouted
  eco: 5_3_eco.odb, slow corner WNS 0.209 ns, fast corner hold 0.029 ns, 37 slew and 45 load violations
  eco: clk arrival 2.751 ns at the latest 0.5%, 0 registers more than 0.55 ns ahead
  eco: 2 late registers (0.323 ns over the window) moved up 0.359 ns of balancing cells to clknet_leaf_369_core_clk_regs
  eco: 1 late registers (0.303 ns over the window) moved up 0.495 ns of balancing cells to clknet_7_41__leaf_core_clk_regs
  eco: 2 late registers on clknet_leaf_373_core_clk_regs (0.066 ns over the window) have no balancing cell to leave
  eco: earliest clk register at 2.314 ns, 21 registers later than 2.764 ns moved up their balancing cells, 13 cells removed
  eco: 101 nets rerouted
  reroute_opens: 0 nets with a pin that the wire does not reach:
  eco_close: 5_5_opens.odb, slow corner WNS 0.262 ns, fast corner hold 0.030 ns, on its own extraction
  eco_close: 46 LLR port registers on clk, from 2.393 to 2.834 ns, median 2.668 ns
  eco_close: 4 LLR port registers move to a neighbour's clock net, 8 repeaters without a load removed
  eco_close: 5_6_close.odb, slow corner WNS 0.239 ns, fast corner hold 0.031 ns, on its own extraction
  eco_close: 46 LLR port registers on clk, from 2.392 to 2.753 ns, median 2.668 ns
  final: slow corner WNS 0.353 ns, TNS 0.000 ns, fast corner hold 0.034 ns, TNS 0.000 ns

(The closing round's count of 46 "LLR port registers" takes in scan-chain
tail flops, as g100-eco-1's did, because the flow's constraints leave the
scan enable free.)

The final database
------------------

``make g100-check-clock`` (``tools/clock_insertion.tcl`` on
``6_final.odb`` and the slow-factor extraction ``6_final_slow.spef``)::

  ok   clk     registers  5004  insertion 2.784 ns (limit 3.5)  skew 0.469 ns (limit 0.6)  earliest 2.095 ns
  ok   smp_clk registers   384  insertion 1.732 ns (limit 3.5)  skew 0.375 ns (limit 0.6)  earliest 1.228 ns
  CLOCK_INSERTION PASS

``make g100-report-paths REPORT_DB=6_final.odb`` (slow and fast factor
extractions), SRAM paths per macro (review row G5), ns::

  =================================  ============  ==========  ===========  ===========  ==========
  Macro                              ``A_CLK``     Read        Read hold    Input setup  Input hold
                                                   (slow)      (fast)       (slow)       (fast)
  =================================  ============  ==========  ===========  ===========  ==========
  estimate buffer, even              1.502         4.706       1.348        6.376        0.201
  estimate buffer, odd               1.433         4.687       1.292        6.451        0.189
  slot buffer bank 0 macro 0         1.191         1.032       2.471        6.066        0.466
  slot buffer bank 0 macro 1         1.206         1.063       2.425        6.111        0.464
  slot buffer bank 0 macro 2         1.781         0.356       2.917        5.485        0.091
  slot buffer bank 0 macro 3         1.670         0.443       2.879        5.088        0.272
  slot buffer bank 1 macro 0         1.121         0.951       2.534        4.672        0.457
  slot buffer bank 1 macro 1         1.477         0.602       2.704        5.397        0.300
  slot buffer bank 1 macro 2         1.732         0.462       2.871        4.702        0.099
  slot buffer bank 1 macro 3         1.844         0.357       2.921        4.542        0.103
  =================================  ============  ==========  ===========  ===========  ==========

Worst register-to-register path: +0.220 ns
(``slot_buffer.read_bank`` to ``carrier_seq.carrier_loop[2]``); worst hold
+0.031 ns (``tms`` into the TAP state register at the fast corner).

Before and after
----------------

=================================  ===================  ===================
final database                     g100-eco-1           g100-eco-2
=================================  ===================  ===================
setup WNS, slow (flow)             +0.488               +0.353
hold, fast (flow)                  -0.014               +0.034
``clk`` insertion / skew           3.892 / 1.724 FAIL   2.784 / 0.469 ok
``smp_clk`` insertion / skew       1.965 / 0.545        1.732 / 0.375
worst SRAM read                    +0.450               +0.356
SRAM ``A_CLK``                     1.59 to 2.26         1.121 to 1.844
read-register lead cells           432                  0
=================================  ===================  ===================

The other project checks on this database (``make g100-check-scan
g100-check-xprop g100-check-layers g100-check-tm2
g100-check-floorplan-final``) pass: 20 chains shift, no control output
unknown after reset in RTL or netlist, no wire above Metal5, no TopMetal2
spacing fault, 53.9% utilization (cells 922,074 um2, macros
4,119,430 um2), full scan with the 49 spare flops on the chains, 49 spare
groups of 931 cells with every control unit within 245 um of a spare mux.
``make g100-check-power-ratio`` (17 minutes) gives a ratio of 1.358
(limit 1.2): core power 58.637 mW on the virus run against 43.172 mW on the
workload, typical corner, the final netlist with its extraction. Sign-off on
this database: run g100-signoff-1.
