signoff-8: the signed layout
============================

The layout of this run is signoff-5's routed database after the two closing
ECO rounds (runs/close-1.rst), with the final stage, fill and seal ring of
the scripts of commit ``4a3542b``. Sign-off was ``signoff run
signoff/camborne_demod.toml --record`` with every check and an empty
pending list, and the project's checks ran on the same layout
(``make project-checks``).

Run signoff-7 on the same layout had started with the pending rows of
signoff-5 still in place. Its electrical check then failed on its stale row
alone, so it could not give SIGNOFF PASS, and it was stopped after its
routing check to start this run.

Sign-off
--------

============  ========  =========================================================
Check         Verdict   Items and time
============  ========  =========================================================
frozen        n/a       the configuration freezes nothing
lock          pass      2 of 2 items passed, 0 s
rebuilt       n/a       no [[rebuilt]] view is listed
design        pass      14 of 14 items passed, 2 s
size          pass      2 of 2 items passed, 36 s
structure     pass      6 of 6 items passed, 56 s
bench         pass      16 of 16 items passed, 79 s
antenna       pass      1 of 1 items passed, 119 s
placement     pass      3 of 3 items passed, 322 s
grid          pass      11 of 11 items passed, 341 s
equiv         pass      6 of 6 items passed, 366 s
crossings     pass      16 of 16 items passed, 378 s
coverage      pass      3 of 3 items passed, 379 s
macros        pass      11 of 11 items passed, 382 s
parasitics    pass      3 of 3 items passed, 422 s
electrical    pass      37 of 37 items passed, 425 s
slack         pass      84 of 84 items passed, 437 s
corners       pass      18 of 18 items passed, 444 s
constrained   pass      33 of 33 items passed, 598 s
clocks        pass      38 of 38 items passed, 598 s
exceptions    pass      3 of 3 items passed, 600 s
sdc           pass      40 of 40 items passed, 600 s
gatesim       pass      22 of 22 items passed, 911 s
power         pass      5 of 5 items passed, 962 s
routing       pass      5 of 5 items passed, 1286 s
mutants       pass      2 of 2 items passed, 1347 s
ir            pass      2 of 2 items passed, 2394 s
rtl           pass      6 of 6 items passed, 2716 s
lvs           pass      24 of 24 items passed, 3980 s
drc           pass      3 of 3 items passed, 8515 s
levels        n/a       no macro is a hardened block with a gds and no netlist
goals         pass      4 of 4 items passed, 0 s
faults        n/a       no [[fault]] is listed for this run
record        n/a       17 figures were written to runs/signoff.csv, not compared
============  ========  =========================================================

SIGNOFF PASS camborne_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

DRC ran the kit's 863 rules and density with no counted marker (the 1,073
markers where a bond pad meets its I/O cell lie inside the kit's pad cells).
It finished 8,515 s into the run, extra-rule part 0 last. LVS passed 24 of
24 items. The LLR port registers lie within 0.214 ns of their mean (limit
0.5 ns, ``llr_data[26]`` latest), and the ``smp_clk`` port registers within
0.299 ns (limit 0.6). Coverage is 97.6% of lines and 95.5% of branches. The
mutant survivors are 18 and 25 of the main draw and 95, 98 and 106 of the
control draw (``tb/README.rst``).

Project checks
--------------

==================================  ======================================================
Check                               Result
==================================  ======================================================
floorplan and chains (final)        pass: 53.7% utilization, pinout document matches
clock insertion and skew            pass: ``clk`` 2.683 ns, skew 0.495 ns; ``smp_clk``
                                    2.032 ns, skew 0.581 ns (slow corner's extraction)
signal and clock wiring layers      pass: nothing above Metal5
TopMetal2 spacing                   pass: no violation
scan shift                          pass: 20 of 20 chains
four-state reset run                pass: RTL and final netlist
virus-to-workload power ratio       pass: 1.350 (48.993 against 36.295 mW of core power)
==================================  ======================================================

Against signoff-5
-----------------

==========================================  ====================  ====================
Figure                                      signoff-5             signoff-8
==========================================  ====================  ====================
worst setup, slow corner                    +0.494 ns             +0.491 ns
worst hold, fast corner                     -0.014 ns             +0.020 ns
slow-corner slew / load pins over           6 / 14                0 / 0
typical-corner load pins over               2                     0
LLR port register skew                      0.522 ns              0.214 ns
``clk`` skew (project check)                0.670 ns              0.495 ns
DRC                                         clean (drc-5)         clean
==========================================  ====================  ====================

The ``clk`` skew of signoff-5 was read with nominal parasitics and that of
signoff-8 with the slow corner's. The timing excerpts of this run are in
*Timing of run signoff-8*.
