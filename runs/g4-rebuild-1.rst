g4-rebuild-1: releases 1.0 and 1.1 rebuilt on the changed constraint and stage files
====================================================================================

The constraints now take the core period from one variable, and the shared
stage scripts gained the grade's settings, each off or at release 1.x's
value by default (review row G4). The make stamps hash the constraint files
and the stage scripts, so release 1.0 reruns from placement and ECO 1 from
its ECO stage. This run shows what that rerun gives.

How it was run
--------------

In the clean clone of rebuild-3 (``/var/cache/camborne/r2/main``, whose
build folder held rebuild-3's databases), brought to commit ``1dcb98a``:
``make build/flow/6_final.gds build/eco1/6_final.gds NUM_CORES=8``, from
12:09 to 15:59 UTC (3 h 50 min, with the grade's runs beside it on the same
machine), exit 0. Before it started, the checksums of every database,
netlist, GDS and SPEF of the clone were listed, and DEFs written of its two
final databases; the hand-off copies of the two GDS files (``make views`` of
rebuild-3 and release-1.1) kept the old GDS.

Make redid placement, scan stitching, the clock tree, global and detailed
routing, both ECO rounds, the open-net stage, both closing rounds, the final
stage and the GDS of release 1.0, then ECO 1's stage, its final stage and
its GDS. It did not redo synthesis or the floorplan stages (their stamps do
not hash the constraints) nor ECO 1's synthesis. The stage logs give
rebuild-2's lines::

  place: slow corner WNS 0.451 ns, TNS 0.000 ns, fast corner hold -0.233 ns
  cts: slow corner WNS 1.498 ns, TNS 0.000 ns, fast corner hold 0.050 ns, TNS 0.000 ns
  grt: slow corner WNS 1.392 ns, TNS 0.000 ns, fast corner hold 0.032 ns, TNS 0.000 ns
  final: slow corner WNS 1.460 ns, TNS 0.000 ns, fast corner hold 0.026 ns, TNS 0.000 ns

What was compared
-----------------

===========================  =========================================================
File                         Against rebuild-3's
===========================  =========================================================
``3_place.odb``              byte-equal
``3_5_scan.odb``             byte-equal
``4_cts.odb``                byte-equal
``5_1_grt.odb``              bytes differ; DEF and routing guides equal (below)
``5_2_route.odb`` to         byte-equal, every one
``5_7_close.odb``
``6_final.odb``              byte-equal
``6_final.v``                byte-equal
``6_final.spef``             equal but for its ``*DATE`` line
``6_final.gds``              equal in content (KLayout's LayoutDiff over every cell,
                             layer, shape and instance); the bytes differ only in the
                             date fields of the library and cell headers (2,496 bytes)
ECO 1 ``6_eco.odb``,         byte-equal
``6_final.odb``
ECO 1 ``6_final.v``          byte-equal
ECO 1 ``6_final.gds``        equal in content (LayoutDiff); dates differ
===========================  =========================================================

The global route's database is not byte-stable from run to run: the same
stage run again by hand on this run's ``4_cts.odb`` (same script, eight
threads) gave a third checksum, with a DEF and a guide file equal to this
run's. The data that differ are not in the DEF or the guides, and detailed
routing gives a byte-equal database from each. The GDS comparison
(``LayoutDiff.compare``, run by hand with ``$PYTHON_EXE``) was seen to fail
on release 1.0's GDS against ECO 1's.

So release 1.0's and ECO 1's final netlists and databases are unchanged by
the period variable and by the settings that the stage scripts gained up to
commit ``1dcb98a``.

What this run does not cover
----------------------------

Later commits changed the clock tree stage (the ``llr_clk`` tap beside the
pad and on the leaf, pad drivers, the SRAM lead, the LLR port balance, and
one balancing procedure for the skew and port steps), the spare step
(groups within reach) and the closing round (clock buffers left without a
load); each change is off by default or, for the closing round, acts only
where a buffer is left without a load, which release 1.0's layout never
does. Run by hand with the scripts of the commit that follows this record,
release 1.0's scan stage on this run's ``3_place.odb`` and its clock tree
stage on this run's ``3_5_scan.odb`` gave byte-equal ``3_5_scan.odb`` and
``4_cts.odb`` again. The closing rounds were not run again. The stamps of
release 1.0 hash those scripts, so the next ``make signoff-1.0`` and
``make signoff-1.1`` rebuild from the scan stage and show again whether the
databases stay equal; that is part of the release of the grade. The
sign-off of releases 1.0 and 1.1 was not run again here.
