close-1: the closing ECO rounds on signoff-5's layout
=====================================================

Sign-off on signoff-5's layout left one hold endpoint, 20 slew and load
pins and the LLR port registers' skew open, and the project's ``clk`` skew at
0.670 ns. The two earlier ECO rounds had judged these from a view that did
not match sign-off's.

Cause
-----

- Both earlier rounds read one SPEF, extracted at 1.12 times nominal
  capacitance, at the slow and the fast corner. Sign-off extracts with the
  same rules and takes 0.88 times nominal at the fast corner, so the flow saw
  +0.004 ns of hold where sign-off saw -0.014 ns.
- ``repair_design`` and ``repair_timing`` judge every net that they change
  from placement. The bank 0 address nets and a few single-load nets in lane
  0 are routed up to five times their placement length, around the
  estimate macros, and came out at 200 to 344 fF.
- The tree stage's slow-edge step gives a lone or spread sink a chain of
  buf_16 repeaters from its leaf. Four LLR output registers got such chains,
  up to 900 um long, and ``llr_data[18]`` was clocked 0.52 ns after the port
  registers' mean, the latest ``clk`` register on the die.

Fix
---

A new stage, ``5_6_close``, sits between the open-net stage and the final
stage. ``flow/scripts/extract_corners.tcl`` extracts the routed database and
writes the slow (1.12) and fast (0.88) SPEF. On signoff-5's layout both
equal sign-off's own files net for net (median and mean ratio 1.000).
``flow/scripts/eco_close.tcl`` reads them and makes three kinds of change,
each printed in its log:

- An LLR port register more than 0.15 ns later than the port registers'
  median moves to the clock net of the nearest port register inside that
  band, when that net has fewer than eight sinks and no clock gate above
  it. Repeaters left without a load are removed.
- A net with a pin over 90% of its slew limit, or a driver over 90% of its
  load limit, at the slow corner gets a buffer beside the driver (buf_8 over
  150 fF, buf_4 otherwise). The pads' own pins are left out.
- An endpoint under 0.03 ns of hold at the fast corner gets a delay cell
  beside the pin, where the slow corner leaves at least 1 ns of setup.

The log of the stage::

  eco_close: 5_5_opens.odb, slow corner WNS 1.339 ns, fast corner hold -0.014 ns, on its own extraction
  eco_close: 40 LLR port registers on clk, from 2.261 to 2.895 ns, median 2.441 ns
  eco_close: u_core.u_llr_tx.llr_data[18]$_DFF_PN0_/CLK at 2.895 ns moves to net20569, the clock net of u_core.u_llr_tx.llr_data[17]$_DFF_PN0_/CLK at 2.559 ns, 108 um away
  eco_close: 4 LLR port registers move to a neighbour's clock net, 12 repeaters without a load removed
  eco_close: 246 pins over 90% of a slew or load limit read, 36 nets to buffer
  eco_close: u_core.u_slot_buffer.g_bank[0].g_macro[0].u_ram.u_macro/A_DIN[49] at -0.014 ns of hold, 9.994 ns of setup: a delay cell beside the pin
  eco_close: 4 hold delay cells
  eco_close: 87 nets rerouted

The three other moved registers are ``llr_data[9]``, ``[10]`` and ``[19]``.
Of the 36 buffered nets, eight passed 90% of the slew limit, each a gate of
drive 1 on 180 to 220 fF of wire, and 28 passed 90% of the load limit: 17
bank 0 address bits, three estimate-buffer output bits, one LLR bank
register, one gate output and six nets of earlier repair buffers.
Detailed routing of the 87 nets ended with no violation.
Three antenna rounds followed (20, 3 and 3 nets, 39, 4 and 7 diodes, no cell
moved) and left none. The stage took 55 minutes at ``NUM_CORES=8``.

The earlier stages were not run again. Their layout is signoff-5's, built
from the scripts of ``5640e8d``; ``eco.tcl`` has since lost its clock split,
which split no net in that run (``eco: 0 clock nets split`` in both
rounds), so the close stage ran on ``5_5_opens.odb`` as it stood (``make -o
build/flow/5_5_opens.odb``).

Second round
------------

Sign-off on the first round's layout (runs/signoff-6.rst) found one load
pin over: bank 0 address bit 30 went from 251 to 316 fF of wire by coupling
to its neighbours' new routes. A second round (``5_7_close``) runs the same
script on the first one's extraction. Its first dry run also moved ten
port registers of the group that stood 0.005 ns over the band to nets up
to 1.4 mm away, for no gain, so a port register now moves only to a net
within 200 um that clocks it at least 0.1 ns earlier. The first round's four
moves (80 to 114 um, 0.20 to 0.34 ns earlier) meet both conditions, so its
result stands as it was built, and ``5_6_close.odb`` was kept (``make -o``).
The second round's log::

  eco_close: 5_6_close.odb, slow corner WNS 1.453 ns, fast corner hold 0.031 ns, on its own extraction
  eco_close: 0 LLR port registers move to a neighbour's clock net, 0 repeaters without a load removed
  eco_close: 224 pins over 90% of a slew or load limit read, 6 nets to buffer
  eco_close: 0 hold delay cells
  eco_close: 12 nets rerouted

The six nets are four bank 0 address bits (bit 30 at 325.7 fF, bits 29, 32
and 0 at 280 to 295 fF), one lane gate output over 90% of its slew limit
and one repair buffer's net. One antenna round added a diode on one net,
and none was left. The round took 27 minutes with its extraction.

Figures
-------

=======================================  ===============  ===============  ===============
Figure                                   signoff-5        first round      second round
=======================================  ===============  ===============  ===============
flow, slow corner WNS                    +1.470 ns        +1.460 ns        +1.460 ns
flow, fast corner hold (nominal RC)      +0.004 ns        +0.025 ns        +0.026 ns
``clk`` insertion / skew, slow RC        2.794 / 0.670    2.683 / 0.495    see signoff-7
``smp_clk`` insertion / skew, slow RC    1.985 / 0.569    2.032 / 0.581    see signoff-7
=======================================  ===============  ===============  ===============

The clock figures are ``tools/clock_insertion.tcl`` (``make check-clock``).
signoff-5's were read with nominal parasitics, and the check now reads the
slow corner's extraction of the final database, as sign-off times that
corner. The latest ``clk`` register is now an estimate-buffer output
register. The sign-off figures of the second round's layout are in
``runs/signoff-7.rst``.
