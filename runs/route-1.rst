route-1: routing, antennas and the ECO stage
============================================

Global routing with the layer adjustments that placement used (0.65 on
Metal2, 0.5 on Metal3, 0.15 above) ran 27 of 50 extra rounds without clearing
its overflow and was stopped. A trial on the clock-tree database with 0.45,
0.3 and 0.1 routed after seven rounds with no overflow and at most 13% demand
on any layer, so the flow's global route stage takes those figures::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2         1155026        156874           13.58%             0 /  0 /  0
    Metal3         1804222        250460           13.88%             0 /  0 /  0

After repair on global-route parasitics the slow corner read WNS +0.074 ns
and the fast corner's hold +0.021 ns. Detailed routing took 7,309 violations
in its first pass to none, and two antenna rounds added 102 and 11 diodes
until ``check_antennas`` found none. Wire length is 4.02 m, most of it on
Metal2 and Metal3.

With extracted parasitics the routed database missed setup by 1.255 ns on
four endpoints, all in lane 1's ``multiply_qi`` products. The lane had been
placed in a column 65 um wide beside bank 1, so ``sg13g2_buf_1`` and
``sg13g2_xnor2_1`` cells drove 0.19 to 0.22 pF and gave 2.4 to 2.8 ns edges.
Global-route estimates had not shown it.

The ECO stage (``flow/scripts/eco.tcl``) repairs on the extracted parasitics.
Three problems were met on the way:

* Rebuffering builds its trees from global routes, and the antenna rounds had
  left some nets' guides short (``RSZ-0074 ... found route to 1 pins,
  expected 3``). The ECO sizes cells only.
* ``-sequence "SizeUpMove SwapPinsMove"`` is not accepted by this OpenROAD
  (``Invalid move type: SizeUpMove``). The ``-skip_*`` flags are used.
* Extraction in the same session dropped the router's patches from the wires,
  and the ECO's detailed route stopped on them (``DRT-1010 Unsupported
  non-orthogonal wire``, first on ``net18235`` and then on ``net2193``).
  Extraction now runs in a session of its own (``flow/scripts/extract.tcl``).

Sizing ten cells took the four endpoints to +0.108 ns on the resizer's own
estimate.
