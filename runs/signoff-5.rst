signoff-5: the estimate pair 1,000 um apart
===========================================

The layout of this run is what ``make build/flow/6_final.gds`` built from
the flow scripts and RTL of commit ``5640e8d``, with ``NUM_CORES=8``, in one
run from synthesis (the floorplan of place-5, the tree of cts-2, the
antenna rounds of route-2). Sign-off was ``signoff run
signoff/camborne_demod.toml`` with every check, and the project's checks
ran on the same layout. The session ended before every check had finished;
what had not is listed below as not finished, never as passed.

ECO rounds and the final stage
------------------------------

The first ECO round read the routed database at +1.350 ns setup and -0.262
ns hold on the flow's extraction at 1.12 times nominal capacitance, found no
open pin and no clock net to split, buffered two clock leaves with slow
edges, and put a ``sg13g2_buf_4`` beside 59 SRAM inputs whose slow-corner
edge passed 0.45 ns. It rerouted 376 nets, and two antenna rounds added 34
and 6 diodes with no cell moved. The second round read +1.339 ns and +0.018
ns, found no early ``clk`` register for its skew step, buffered 18 more SRAM
inputs and rerouted 75 nets (4 and 1 diodes). The open-net stage found no
load without parasitics and routed nothing. The final stage read +1.470 ns
setup and +0.004 ns hold on its own extraction.

Both rounds counted about 45 slew and 55 load misses in their own view
before repair, most of them on the output pads' pad pins, which carry the
board's 5 pF and which sign-off does not judge; the ECO does not leave those
pins out of its count, so the figure says little.

Sign-off
--------

====================  ==========  ==================================================
Check                 Verdict     Figure or first failing item
====================  ==========  ==================================================
lock, design, size    pass
bench                 pass        16 items, the eleven runs
structure             pass        spare cells included
equiv                 pass        with the scan enable held
crossings             pass        16 items
placement, macros     pass
grid                  pass        11 items
coverage              pass        97.6% lines, 95.5% branches
parasitics            pass        every loaded net at every corner
antenna               pass        no violation (the stale pending row failed)
corners, sdc          pass
constrained           pass
exceptions            pass
gatesim               pass        22 items: every run on the synthesized and final
                                  netlists, memory BIST included
power                 pass        5 items
routing               pass        5 items: no open, short or router marker
mutants               pass        28 of 30, 17 of 20 (survivors as in signoff-4)
ir                    pass        VDD 3.67 mV (0.306%), VSS 3.65 mV (0.304%), at
                                  most 1.6%
rtl                   pass        6 items, final netlist against the RTL
lvs                   pass        24 of 24 items (opens, shorts, ports, devices)
slack                 open        setup met everywhere, worst +0.494 ns at the
                                  ``llr_data[31]`` port; hold -0.014 ns at the fast
                                  corner, ``write_sample[9]`` to bank 0 macro 0
                                  ``A_DIN[49]``, one endpoint in every mode
electrical            open        slow corner: 6 slew pins (2.763 ns of 2.507 at a
                                  lane 0 decision register), 14 load pins (343.7 fF
                                  of 300, bank 0's address registers); typical: 2
                                  load pins (308.2 fF); fanout met
clocks                fail        port skew 0.522 ns of 0.5: ``llr_data[18]`` at
                                  2.757 ns against the LLR port registers' mean of
                                  2.235 ns
====================  ==========  ==================================================

Against signoff-4 (previous floorplan): setup from -0.199 ns on five lane
endpoints to met everywhere; slow-corner slew misses from 54 to 6 and load
misses from 2 to 14; the typical-corner SRAM input slew (0.595 ns of 0.476)
is gone; antennas from one net to none; opens none in both.

Project checks
--------------

==================================  ======================================================
Check                               Result
==================================  ======================================================
floorplan and chains (final)        pass: 53.7% utilization, pinout document matches
clock insertion and skew            fail: ``clk`` 2.794 ns, skew 0.670 ns; ``smp_clk``
                                    1.985 ns, 0.569 ns
signal and clock wiring layers      pass: nothing above Metal5
TopMetal2 spacing                   pass: no violation
scan shift                          pass: 20 of 20 chains
four-state reset run                pass: RTL and final netlist
virus-to-workload power ratio       pass: 1.347 (49.240 against 36.546 mW of core power)
==================================  ======================================================

Not finished
------------

When this record was written, 77 minutes into the run, the DRC parts were
still running: extra-rule parts 1 and 2 had finished with no marker, the
density part was at its Metal2 fill rules, and the main deck and the other
extra-rule parts had not reported. The session stopped before DRC gave a
verdict, so the run wrote no report and recorded no figures. DRC on this
layout is unknown.

DRC in a run of its own
-----------------------

DRC on the same layout was then run alone (``signoff run
signoff/camborne_demod.toml --only drc``, run drc-5). Every part finished
and none found a counted marker. The only failing item was the stale
pending row. The 1,073 markers where a bond pad meets its I/O cell
(``Pad.fR_M2`` to ``Pad.fR_TM2``) lie inside the kit's pad cells, which
sign-off does not count. The run took 7,741 s, of which the layout export
took about 25 minutes. Each part's time from its log:

=================  ============  =======
Part               Time (s)      Markers
=================  ============  =======
extra-rule part 0  6,553         0
extra-rule part 4  3,502         0
density            2,349         0
extra-rule part 2  1,254         0
extra-rule part 5  1,227         0
extra-rule part 3  1,195         0
main deck, back    964           0 counted
extra-rule part 1  884           0
wells              826           0
main deck, front   610           0
=================  ============  =======

Extra-rule part 0 (the front-end layers, run flat on one thread) sets the
run time. For about 40 minutes of it the part ran at a lower priority
beside the closing ECO, so its time alone is somewhat shorter.

Next
----

The hold endpoint and the 20 electrical pins are a matter for one more ECO
round that judges its changed nets from the extraction rather than from
placement. The LLR output registers need one clock trunk along the east
edge in the tree stage (cts-2), which is a rerun from the tree.
