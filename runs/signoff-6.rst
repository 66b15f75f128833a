signoff-6: the first closing round's layout, stopped before DRC and LVS
=======================================================================

The layout of this run is signoff-5's routed database after the first
closing round (``5_6_close``, runs/close-1.rst), with the final stage, fill
and seal ring of the scripts of commit ``2511984``. Sign-off was ``signoff
run signoff/camborne_demod.toml --record``. It was stopped 58 minutes in,
once its electrical miss had been read and the second closing round had
routed, so that the next run could start on that round's layout. LVS and
DRC had not reported, and the run wrote no report and no record.

=============================  ==========  ==============================================
Check                          Verdict     Figure or first failing item
=============================  ==========  ==============================================
slack                          pass        every mode and corner; the only failing item
                                           was the pending row, now removed
clocks                         pass        port skew and clock slew; the pending row
                                           failed and was removed
electrical                     open        one load pin: bank 0 address bit 30 at 325.7 fF
                                           of 300, at the slow corner in every mode
every other check up to rtl    pass        lock, design, size, structure, bench, antenna,
                                           placement, grid, parasitics, equiv, coverage,
                                           corners, crossings, macros, constrained,
                                           exceptions, sdc, gatesim, power, routing,
                                           mutants, ir, rtl
lvs, drc                       not run     stopped before they reported
=============================  ==========  ==============================================

The address bit had 251 fF on signoff-5's layout, under the first round's
90% mark, and 316 fF of wire after it. Its neighbours in the bank 0 address
bus were rerouted by that round from their new buffers, and the extra
capacitance is coupling to their new wires. A second closing round on this
layout reads its extraction and buffers the net (runs/close-1.rst).

Setup in the functional mode at the slow corner was +0.491 ns at the
``llr_data[31]`` port, and the worst hold +0.031 ns at the fast corner.
