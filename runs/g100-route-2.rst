g100-grt-3 and g100-route-2: global and detailed route on g100-cts-6's tree
==========================================================================

``make g100-grt`` and ``make g100-route`` (seven threads) on run
g100-cts-6's database, with release 1.x's stage scripts.

Global route (g100-grt-3)
-------------------------

::

  Total          7267957        522827            7.19%             0 /  0 /  0
  grt: before repair, slow corner WNS -0.209 ns, fast corner hold -0.579 ns
  grt: slow corner WNS 0.141 ns, TNS 0.000 ns, fast corner hold 0.046 ns, TNS 0.000 ns

No overflow on any layer (Metal2 and Metal3 at 13.0% of their resources).
The worst setup path after repair is ``carrier_seq.carrier[3]`` (+0.14 ns),
a logic path; the SRAM reads are no longer the worst. The stage took
3 minutes (18:02 to 18:05 UTC).

Detailed route (g100-route-2)
-----------------------------

::

  [INFO DRT-0199]   Number of violations = 20225.    (first pass)
  [INFO DRT-0199]   Number of violations = 0.        (sixth pass)
  [INFO ANT-0002] Found 58 net violations.
  antenna: round 1, 0 cells moved by the diodes, 0 of their nets routed again
  [INFO ANT-0002] Found 7 net violations.
  antenna: round 2, 0 cells moved by the diodes, 0 of their nets routed again
  [INFO ANT-0002] Found 3 net violations.
  antenna: round 3, 0 cells moved by the diodes, 0 of their nets routed again
  [INFO ANT-0002] Found 1 net violations.
  [INFO DRT-0199]   Number of violations = 0.        (after the last round)

Every pass ends with no router violation; one net stays over the antenna
ratio, as in g100-route-1, for the ECO rounds' own antenna rounds. Total
wire 3.74 m. The stage took 76 minutes (18:11 to 19:27 UTC), with release
1.0's rebuild routing beside it.

The clock on the routed layout's extraction
-------------------------------------------

``tools/clock_insertion.tcl`` on ``5_2_route.odb`` with the stage's
nominal extraction (``5_2_route.spef``), against g100-eco-1's extraction
of its own routed layout::

  FAIL clk     registers  5004  insertion 3.082 ns (limit 3.5)  skew 0.763 ns (limit 0.6)  earliest 2.098 ns
       clk     SRAM clock pins 10, from 1.122 to 1.832 ns
  ok   smp_clk registers   384  insertion 1.732 ns (limit 3.5)  skew 0.375 ns (limit 0.6)  earliest 1.228 ns

=================================  ==================  ==================
figure (nominal extraction, ns)    g100-eco-1 [1]_     g100-route-2
=================================  ==================  ==================
``clk`` insertion                  3.889               3.082
``clk`` skew                       1.72                0.763
SRAM ``A_CLK``                     1.59 to 2.26        1.122 to 1.832
worst SRAM read (ECO round 1's     +0.45 (after the    +0.35
extracted reading)                 lead)
=================================  ==================  ==================

.. [1] g100-eco-1's figures were read on its later ``5_5_opens``
   extraction, before its closing rounds.

The registers' late arrivals on this extraction lie from 2.319 to
2.65 ns, save for 27 LLR port registers (2.713 to 3.082 ns), one spare
flop (2.796 ns) and one slot buffer address register (2.771 ns). The
latest, ``llr_data[13]``, hangs on a leaf whose 0.38 pF wire costs
0.438 ns, behind three ``llr_port_skew`` cells (0.325 ns) that the LLR port
step put there to bring it within 0.1 ns of the latest port register in
the tree stage's estimate. On the extraction those cells put it 0.25 ns
after the port's latest register without them (``llr_data[5..8]``,
2.83 ns). So the skew that is left comes from balancing cells, which only
the extraction can size: the last ECO round now takes registers that lie
more than ``ECO_LATE_WINDOW`` (0.45 ns) after the earliest register up
their chain of balancing cells (``flow/eco_100.mk``). The step was tried
on this database by hand (scratch script, the stage's code, hold repair
after it): 18 registers moved, 11 cells removed, registers from 2.319 to
2.830 ns (0.511 ns), the four registers left later than the window having
no balancing cell.
