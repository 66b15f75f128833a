rebuild-2: release 1.0 rebuilt from a clean checkout on a new machine, and ECO 1 applied
=========================================================================================

The build folder of the earlier runs was gone with the machine that held it,
so every result was rebuilt from committed files. A fresh clone of commit
``6ceca48`` with an empty build folder ran ``make signoff`` at the Makefile's
eight threads, with a copy of the locked folder beside the clone so that the
lock check could run.

The release 1.0 flow
--------------------

The flow ran from synthesis to the GDS with seal ring and fill in 3 h 10 min
(19:10 to 22:20 UTC): synthesis to global route 14 min, detailed route
1 h 16 min, the two ECO rounds and the open-net stage 40 min, the two
closing rounds 55 min, the final stage and the GDS 6 min. The stage logs
give the figures that the records of the signed build give, line for line
where those records quote them (``runs/close-1.rst``)::

  eco_close: 5_5_opens.odb, slow corner WNS 1.339 ns, fast corner hold -0.014 ns, on its own extraction
  eco_close: 5_6_close.odb, slow corner WNS 1.453 ns, fast corner hold 0.031 ns, on its own extraction
  final: slow corner WNS 1.460 ns, TNS 0.000 ns, fast corner hold 0.026 ns, TNS 0.000 ns

The signed build's databases are not on this machine, so this run could not
compare them byte for byte as rebuild-1 did. The checksums of this build's
stage databases are listed here so that a later rebuild can be compared
with it:

=====================  ================================================================
File                   sha256
=====================  ================================================================
``1_synth.v``          ``4dbc648110dccf7d46f9be583114742fbe8ac2387abc20abcc9989c7f9a05e40``
``1_synth.odb``        ``4df125665fe85ea08e06409097161971b0d8375d36c6900c27e3075ff7fbfe89``
``2_1_pads.odb``       ``0b85df90328bb93444a6ae8787c70d62820e633a8b5c373ebe1b306f2b75c063``
``2_2_floorplan.odb``  ``48165387926c555fad54efd857ac0116c92cf7309d809a9751893b00829677f7``
``2_3_scan.odb``       ``b18c2c71530cbd485e489e3f7ee16f34fa0fb66a6d09e99a84073d88c14c5f0c``
``2_4_pdn.odb``        ``21f5641312e88c5d6c7f3f63ffaf71fcc7e1f555ba3e85c5aa05860ebfb4cf4d``
``3_place.odb``        ``b58889b8f2184362c2d465268cedbb5140c69a4552f54e20e4e35215a6497a9f``
``3_5_scan.odb``       ``0a069a99d74ef4536bbff61068a822d8b954b4f46712fbf096c5f5114f600184``
``4_cts.odb``          ``67155bbcdf37b885ac211061b665a737002339f5bea7b5edbbbadaef0bf13d50``
``5_1_grt.odb``        ``3fc884daad821f7aedc606f6c4677d83798f4accb6d726daf33547ebf3067b72``
``5_2_route.odb``      ``30c1f84f5a965a73244e5b68837c1365ead80011700e233681fc5678502ad6ea``
``5_3_eco.odb``        ``f5371ec2be505e98f0dbca6b4062e14fddf3d1e30c1c810c5977c400ad64d7ff``
``5_4_eco.odb``        ``38a5306f463928980696b6f15093b84784ea9109a6d6d0ba9e4931acd42b10f6``
``5_5_opens.odb``      the same as ``5_4_eco.odb`` (no net found open)
``5_6_close.odb``      ``ecf3b37c9630f87202151b02c61fe8b3b528a12458bac53f1a0b378eddcffe48``
``5_7_close.odb``      ``7152dd5a411ea4eceb611d1f57dccd019231d2d3ee8185fbf00f84d550a66f2b``
``6_final.odb``        ``300685026f30cabe279f0ce31ac14520ebcaf1507922f1d11622294f7d1857dd``
``6_final.v``          ``b4f3705a951ee75006337c98f12185bbc36767749beaf9196f0241589cfb58ae``
=====================  ================================================================

A fault of ``make signoff`` found
---------------------------------

After the release 1.0 GDS, make stopped::

  make: *** No rule to make target '/6_final.gds', needed by 'signoff'.  Stop.

The ``signoff`` rule named ``$(ECO_DIR)/6_final.gds`` and the other ECO
files above the line that set ``ECO_DIR``, so the name read ``/6_final.gds``.
No earlier run had started ``make signoff`` since the ECO files were added
to it. Commit ``88cd783`` sets ``ECO_DIR`` at the top of the Makefile. The
clone was brought to that commit (``git pull``); the change is to the
Makefile alone, which no stage stamp reads, so no release 1.0 stage was
redone.

A ``make -n signoff`` run to list the remaining steps then started the
sign-off itself, since GNU make runs a recipe line that calls ``$(MAKE)``
even under ``-n``. Those runs were stopped after 30 minutes, before any
verdict, and the figures that one of them had written into the clone's
``runs/signoff.csv`` were restored from git.

ECO 1
-----

``make build/eco1/6_final.gds build/eco1/reports/scan_chains.txt`` in the
same clone then built ECO 1 on this release 1.0 database (run eco1-3,
``runs/eco1-3.rst``).

The sign-off part
-----------------

The clone, at commit ``30baba0`` (documents, the Makefile and the pending
list changed since ``6ceca48``, no stage input), ran ``make signoff`` again
at 01:00 UTC. Five minutes in, it was brought to ``1e4d7f2``, which empties
the pending list, since a row over a passing check fails it. Every stage of both databases was found up to date by content, and
the recipe started the two sign-off runs side by side. The ECO
configuration's run was killed by the kernel 34 minutes in, while it read
the virus activity for the power check::

  Out of memory: Killed process 2843 (python3) total-vm:27079204kB, anon-rss:20957104kB

Each run held about 20 GB at that point, and the machine has 48 GB. The
release 1.0 run went on alone and ended with SIGNOFF PASS::

  PASS  slack        84 of 84 items passed, 464 s
  PASS  lvs          24 of 24 items passed, 3507 s
  PASS  drc          3 of 3 items passed, 7888 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS camborne_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are signoff-8's and release-1's: setup +0.491 ns at
``llr_data[31]``, hold +0.020 ns, IR drop VDD 3.66 mV (0.305%) and VSS
3.53 mV (0.294%), mutants 28 of 30 and 17 of 20, coverage 97.6% of lines
and 95.5% of branches, DRC with all 863 of the kit's rules and density
and no counted marker, LVS 24 of 24 items. The 17 figures written to
``runs/signoff.csv`` equal the committed ones. The recipe then ran the
project checks on both databases, and every one passed:

==========================  ===================================  ===================================
Check                       Release 1.0                          ECO 1
==========================  ===================================  ===================================
floorplan and chains        pass, utilization 53.7%              pass, utilization 53.7%
clock insertion / skew      ``clk`` 2.683 / 0.495 ns,            ``clk`` 2.697 / 0.508 ns,
                            ``smp_clk`` 2.032 / 0.581 ns         ``smp_clk`` 2.032 / 0.581 ns
scan shift                  20 of 20 chains                      20 of 20 chains
four-state reset run        no unknown control output            no unknown control output
TopMetal2 spacing           0 violations                         0 violations
power ratio                 1.350 (48.993 / 36.295 mW)           1.350 (49.029 / 36.315 mW)
signal layers               Metal2 to Metal5                     Metal2 to Metal5
==========================  ===================================  ===================================

The make ended with an error, since the ECO run had failed. Commit
``a07635c`` runs the two configurations one after the other
(``make signoff-release``, then ``make signoff-eco1``, then both sets of
project checks). In the same clone, brought to that commit,
``make signoff-eco1`` then ran the ECO configuration's sign-off alone
(run eco1-4, ``runs/eco1-4.rst``), started when the release 1.0 run had
only its last DRC part left.

That run passed every check but DRC, which found one pSD.b marker in an
empty site beside a new buffer of the ECO. So in this clean clone the
release 1.0 part of ``make signoff`` passed and the ECO part did not, in
two make commands and not in one. A single ``make signoff`` with the
recipe of ``a07635c`` has not run yet.
