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

ECO 1 and what was not run
--------------------------

``make build/eco1/6_final.gds build/eco1/reports/scan_chains.txt`` in the
same clone then built ECO 1 on this release 1.0 database (run eco1-3,
``runs/eco1-3.rst``). The sign-off part of ``make signoff`` (both
configurations and both sets of project checks) has not run in this clone
yet: the session had too little time left for it. The next
``make signoff`` in the same clone finds every stage up to date by content
and runs only that part.
