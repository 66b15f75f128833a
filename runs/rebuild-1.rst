rebuild-1: the signed layout rebuilt and signed off from a clean checkout
=========================================================================

``make signoff`` ran on a fresh clone of commit ``a1a04e6`` with an empty
build folder, at the Makefile's eight threads. Every stage from synthesis to
the GDS ran from the committed files, with no stage taken from an earlier
build and no ``-o`` on make's command line. The flow took 4 h 52 min
(synthesis to global route 21 min, detailed route 1 h 42 min, the two ECO
rounds and the open-net stage 1 h 26 min, the two closing rounds 1 h 15 min,
the final stage and the GDS 7 min).

Each stage's database was compared with the one of the signed build, which
signoff-8 and release-1 judged (``runs/signoff-8.rst``). The two builds are
the same, stage for stage.

===================================  ================================================
Result                               Compared with the signed build
===================================  ================================================
``1_synth.v`` to ``4_cts.odb``       byte for byte equal
``5_1_grt.odb``                      equal in every instance, placement, net and
                                     connection, and in the route guides; the files
                                     differ in bytes
``5_2_route.odb``                    byte for byte equal
``5_3_eco.odb``, ``5_4_eco.odb``,
``5_5_opens.odb``                    byte for byte equal
``5_6_close.odb``,
``5_7_close.odb``                    byte for byte equal
``6_final.odb``, ``6_final.v``       byte for byte equal
``6_final.spef``                     equal apart from the ``*DATE`` line
``6_final.gds``                      the same layout by KLayout's ``strmcmp`` (exit 0,
                                     no difference); the files differ only in the
                                     header's date. ``strmcmp`` of the signed GDS
                                     against the first closing round's GDS lists
                                     the differing vias and exits 1.
===================================  ================================================

The detailed route, ECO and closing logs equal the signed build's, apart
from run times, memory figures and one message whose wording changed after
the signed build's first ECO round (``eco: 0 clock nets over eight loads,
left to the tree stage`` in place of ``eco: 0 clock nets split``). The
closing rounds, which the signed build ran with an earlier version of
``eco_close.tcl``, made the same changes in the same order.

Sign-off
--------

The first ``make signoff`` in the clone rebuilt the layout, and its
sign-off part (``signoff run signoff/camborne_demod.toml --record``, then
``make -k project-checks``) was stopped 42 minutes in, before its verdict.
By then 25 checks had passed and none
had failed.

The clone was then brought to commit ``53af8de`` (``git pull``). The commits
after ``a1a04e6`` change only the README, the integration notes, the
testbench notes and run records, so no flow stage's inputs changed. A
second ``make signoff`` in the same checkout, on the same build folder,
found every stage up to date by the content of its inputs and ran only the
sign-off part, alone on the machine. A locked folder was placed beside the
clone for this run, so the lock check ran as well. It started at 05:07 and
ended at 07:52 (UTC), with no make error.

::

  PASS  lvs          24 of 24 items passed, 3886 s
  PASS  drc          3 of 3 items passed, 8707 s
          note: not counted: 1073 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
  PASS  goals        4 of 4 items passed, 0 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS camborne_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check that signoff-8 ran passed again. The record check has nothing
to compare in a run that writes the figures, and the 17 figures it wrote
left ``runs/signoff.csv`` unchanged: setup +0.491 ns, hold +0.020 ns,
1,193 cycles between carriers, 14,619 cycles of slot latency, 905,730 um2
of cells. The mutant draw was signoff-8's (survivors 18 and 25, control
survivors 95, 98 and 106).

DRC ran every part of the kit's deck to its end at a patience of 10. The
parts ran side by side, and the longest set the check's time.

==================================  ==========
DRC part                            Run time
==================================  ==========
extra rules, part 0                 6,300 s
extra rules, part 1                   692 s
extra rules, part 2                 1,005 s
extra rules, part 3                   930 s
extra rules, part 4                 2,982 s
extra rules, part 5                   879 s
density                             1,876 s
main tables (front)                   573 s
main tables (back)                    787 s
wells                                 755 s
==================================  ==========

The project's checks, in the same ``make signoff``, all passed on the
rebuilt layout:

=====================================  ==============================================
Check                                  Result
=====================================  ==============================================
floorplan and chains                   utilization 53.7%, 20 chains, pinout as
                                       documented
clock insertion and skew               ``clk`` 2.683 ns and 0.495 ns, ``smp_clk``
                                       2.032 ns and 0.581 ns
scan shift                             20 of 20 chains
four-state reset run                   RTL and final netlist, no unknown control
                                       output
TopMetal2 spacing                      0 violations
power ratio                            1.350 (virus 48.993 mW, workload 36.295 mW)
signal and clock layers                Metal2 to Metal5, nothing on TopMetal1 or
                                       TopMetal2
=====================================  ==============================================

The build was made by one ``make signoff`` and judged by a second one in
the same checkout. The verdict is that of a ``make signoff`` on a clean
checkout's own build, with no stage taken from elsewhere.

Views
-----

Between the two runs, in the same checkout, ``make views
HANDOFF_RUN=release-1`` wrote all fourteen hand-off views from the rebuilt
database, with a manifest that names commit ``a1a04e6`` (clean). The GDS,
LEF, netlist, SDC and SPEF views equal the signed build's views (the GDS
and SPEF apart from their dates). The Liberty views hold the same arcs with
the same values in another order, apart from the two arcs of ``llr_clk``
against itself, whose values differ between the two writes. The
integration notes already say that board timing of the LLR port rests on
sign-off's figures and not on those arcs. This was compared by a short
script outside the project, and is not a check of the project.

A ``make -k project-checks`` run, also between the two runs, gave the same
figures as the table above (exit 0).
