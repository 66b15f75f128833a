rebuild-1: the signed layout rebuilt from a clean checkout
=========================================================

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

===============================  ================================================
Result                           Compared with the signed build
===============================  ================================================
``1_synth.v`` to ``4_cts.odb``   byte for byte equal
``5_1_grt.odb``                  equal in every instance, placement, net and
                                 connection, and in the route guides; the files
                                 differ in bytes
``5_2_route.odb``                byte for byte equal
``5_3_eco.odb``, ``5_4_eco.odb``,
``5_5_opens.odb``                byte for byte equal
``5_6_close.odb``,
``5_7_close.odb``                byte for byte equal
``6_final.odb``, ``6_final.v``   byte for byte equal
``6_final.spef``                 equal apart from the ``*DATE`` line
``6_final.gds``                  the same layout by KLayout's ``strmcmp`` (exit 0,
                                 no difference); the files differ only in the
                                 header's date. ``strmcmp`` of the signed GDS
                                 against the first closing round's GDS lists
                                 the differing vias and exits 1.
===============================  ================================================

The detailed route, ECO and closing logs equal the signed build's, apart
from run times, memory figures and one message whose wording changed after
the signed build's first ECO round (``eco: 0 clock nets over eight loads,
left to the tree stage`` in place of ``eco: 0 clock nets split``). The
closing rounds, which the signed build ran with an earlier version of
``eco_close.tcl``, made the same changes in the same order.

Not run
-------

The sign-off part of this ``make signoff`` (``signoff run
signoff/camborne_demod.toml --record``, then ``make -k project-checks``)
started when the GDS was written and was stopped 42 minutes later, before
its verdict, because LVS and DRC with the kit's extra rules (about 2 more
hours in signoff-8) did not fit in the time that was left. By then 25
checks had passed and none had failed, every check but LVS, DRC and the
figure checks that follow them. The lock check was not applicable there,
since the clone had no locked folder beside it. The verdicts on this layout
are those of signoff-8 and release-1.

Beside it, in the same checkout, ``make views HANDOFF_RUN=release-1`` wrote
all fourteen hand-off views from the rebuilt database, with a manifest that
names commit ``a1a04e6`` (clean). The GDS, LEF, netlist, SDC and SPEF views
equal the signed build's views (the GDS and SPEF apart from their dates).
The Liberty views hold the same arcs with the same values in another order,
apart from the two arcs of ``llr_clk`` against itself, whose values differ
between the two writes. The integration notes already say that board
timing of the LLR port rests on sign-off's figures and not on those arcs. This was compared by a short script outside the project,
and is not a check of the project.

``make -k project-checks`` then ran in the same checkout on the rebuilt
layout: floorplan and chains (53.7% utilization), clock insertion and skew (``clk``
2.683 ns and 0.495 ns, ``smp_clk`` 2.032 ns and 0.581 ns), scan shift
(20 of 20 chains), the four-state reset run and TopMetal2 spacing passed,
with the figures of signoff-8's layout, and so did the power ratio (1.350,
virus 48.993 mW against workload 36.295 mW) and the signal and clock wiring
layers. Every project check passed (``make -k project-checks`` exit 0).
