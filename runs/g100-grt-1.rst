g100-grt-1 and g100-grt-2: the 100 MHz grade's global route
===========================================================

``make g100-grt`` (seven threads): the stage script is release 1.x's, with
the pad input diodes, global route, repair on global-route parasitics and
the antenna rounds.

g100-grt-1, on g100-cts-4's tree
--------------------------------

::

  grt: before repair, slow corner WNS -0.602 ns, fast corner hold -0.345 ns
  grt: slow corner WNS -0.069 ns, TNS -2.852 ns, fast corner hold 0.033 ns, TNS 0.000 ns
  Total          7267957        518146            7.13%             0 /  0 /  0

Before repair the worst paths were the sequencer's ``carrier_loop``
registers (-0.60 ns), which repair sized up; after it, 64 endpoints missed,
the worst the read registers of bank 0 macro 2 (-0.077 ns). With 3.2 ns to
spare on the paths from the read registers (g100-cts-4), the SRAM lead went
from 0.6 to 1.0 ns (g100-cts-5).

g100-grt-2, on g100-cts-5's tree
--------------------------------

::

  grt: before repair, slow corner WNS -0.313 ns, fast corner hold -0.635 ns
  grt: slow corner WNS 0.121 ns, TNS 0.000 ns, fast corner hold -0.226 ns, TNS -0.459 ns
  Total          7267957        522796            7.19%             0 /  0 /  0
  Design area 5049029 um^2 54% utilization.

No overflow on any layer (Metal2 to Metal5 at 1.9 to 12.3% of their
resource). Setup is met with 0.121 ns in the global-route estimate, which in
release 1.0's runs read about 0.3 ns worse than the extracted layout. Four
hold endpoints are left: three slot-buffer address pins of bank 0 (worst
``A_ADDR[1]`` of macro 2, -0.23 ns) and one scan input (-0.07 ns), for the
ECO rounds on the extracted layout. The electrical report lists the board
load at the output pads (listed in sign-off's macro pins), one SRAM
``A_BIST_CLK`` slew (0.49 against 0.38 ns) and two input pads over the
fanout limit, as release 1.0's global route did before its ECO rounds.

Decision: detailed routing on this database (run g100-route-1).
