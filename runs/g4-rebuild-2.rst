g4-rebuild-2: release 1.0 rebuilt on the grade's clock tree and ECO settings
===========================================================================

The clock tree stage gained the grade's SRAM clock taps, balancing cells in
front of leaf buffers and a capped read-register lead (commit ``b470936``),
and the ECO rounds a late-register step and a settings file of their own
(``da0d1f0``), each off by default. Their stamps hash those scripts, so
release 1.0 reruns from its scan stage. This run shows what that rerun
gives.

How it was run
--------------

In the clean clone of rebuild-3 (``/var/cache/camborne/r2/main``, whose
build folder held g4-rebuild-1's databases, equal to rebuild-3's), brought
to commit ``b470936``: ``make build/flow/6_final.gds build/eco1/6_final.gds``
(eight threads), from 18:42 UTC. It was stopped by mistake (a kill by name) during
its first ECO round, the clone was brought to ``da0d1f0`` and the same
command run again, which ended at 20:56 UTC with exit 0; the grade's runs
shared the machine. Before it started, release 1.0's and ECO 1's final
databases, netlists and GDS and release 1.0's stitched placement and tree
were copied aside.

Make redid scan stitching, the clock tree, global and detailed routing (at
``b470936``), then the extraction, both ECO rounds, the open-net stage,
both closing rounds, the final stage and the GDS of release 1.0 (at
``da0d1f0``). ECO 1's stages did not run: their stamps hash release 1.0's
final database by content, which came out the same. The stage logs give
rebuild-3's lines::

  cts: slow corner WNS 1.498 ns, TNS 0.000 ns, fast corner hold 0.050 ns, TNS 0.000 ns
  grt: slow corner WNS 1.392 ns, TNS 0.000 ns, fast corner hold 0.032 ns, TNS 0.000 ns
  final: slow corner WNS 1.460 ns, TNS 0.000 ns, fast corner hold 0.026 ns, TNS 0.000 ns

What was compared
-----------------

===========================  ===============================================
File                         Against the copies taken before the run
===========================  ===============================================
``3_5_scan.odb``             byte-equal
``4_cts.odb``                byte-equal
``6_final.odb``              byte-equal
``6_final.v``                byte-equal
``6_final.gds``              equal in content (KLayout LayoutDiff, the same
                             script as g4-rebuild-1's); the file differs in
                             its date fields
ECO 1's ``6_final.*``        not rebuilt (inputs equal by content)
===========================  ===============================================

Besides, the clock tree stage of commit ``b470936`` was run by hand on
release 1.0's stitched placement (eight threads) and wrote a ``4_cts.odb``
byte-equal to rebuild-3's.

The ECO rounds at commit ``750ca3e``
------------------------------------

The ECO script changed once more after ``da0d1f0`` (commit ``750ca3e``: the
late-register step walks through local clock buffers), inside the step that
only ``ECO_LATE_WINDOW`` turns on. The clone was brought to ``750ca3e`` and
the same command run again, from 21:16 to 22:55 UTC, exit 0. Make redid the
extraction, both ECO rounds, the open-net stage, both closing rounds, the
final stage and the GDS of release 1.0; ECO 1 again did not run. Release
1.0's ``6_final.odb`` and ``6_final.v`` are again byte-equal to the copies
taken before the first run, and its GDS equal in content::

  final: slow corner WNS 1.460 ns, TNS 0.000 ns, fast corner hold 0.026 ns, TNS 0.000 ns

What this does not show
-----------------------

Later commits change docs, run records and ``signoff/pending`` only. No
sign-off run of release 1.0 or 1.1 has yet been made on these databases (``make signoff-1.0``,
``make signoff-1.1``).
