g100-release-1: release 2.0 declared as the one release handed over
===================================================================

Release 1.1, the release that was signed off, kept a TAP that loads its
instruction, ``test_mode``, the memory test request and the boundary
register's update stages on the rising ``tck`` edge that leaves Update-IR or
Update-DR, and in Test-Logic-Reset only on the second rising edge there, and
that selects ``EXTEST`` through a decode of the instruction bits. Release
2.0 carries the mend (run g100-tap-1). Rather than a second change of
release 1.1's and release 1.0's databases, release 2.0 is handed over in
their place, and releases 1.0 and 1.1 are withdrawn. This record covers the
bench check added for the memory test's stop, the release run on the
grade's final database, a clean rebuild with ``make signoff``, and CI.

Bench: the memory test's stop with the LLR port busy
----------------------------------------------------

The marker run already counted the stop of ``MBIST`` from the falling
``tck`` edge in Update-IR, but near a marker, where the port is idle around
the action. ``grade100/tb.patch`` now also loads ``MBIST`` into three slots
of 64-QAM carriers while carrier 1 is leaving, with the falling edge 5.5
cycles ahead of the capture edge after transfer 181 (the first of symbol
time 6), 641 and 1,148 (the one before ``llr_last``). Carrier 0 of the same
slot gives the cycle of every transfer. A transfer captured at or after
that edge fails, and the last transfer must be captured one cycle earlier.

==================================================  ===========  ====================================
Bench and RTL                                       Period (ns)  Result
==================================================  ===========  ====================================
new bench, release 2.0 RTL, marker run, seeds 1-3    10.0         BENCH PASS
new bench, release 2.0 RTL, marker run, seeds 1-2    11.428       BENCH PASS
new bench, release 2.0 RTL, tap run                  10.0, 11.428 BENCH PASS
new bench, release 1.1 RTL, marker run, seeds 1-2    10.0         BENCH FAIL, 5, 5 and 1 late transfers
new bench, release 1.1 RTL, marker run, seeds 1-2    11.428       BENCH FAIL, 4, 4 and 1 late transfers
new bench with the edge one cycle early (scratch),   10.0, 11.428 BENCH FAIL, stop count and last
release 2.0 RTL                                                   transfer one short
==================================================  ===========  ====================================

::

  ERROR 6574400.4 ns: LLR transfer 0x7ec90e51 of slot 22 after the reset that dropped it (allowed until 6574395.4 ns)
  ERROR 6610595.2 ns: carrier 1 stopped after 180 transfers, expected carrier 1 after 181, with MBIST acting after 181 transfers of a 64-QAM carrier

The first line is release 1.1's RTL at 10.0 ns, the second the scratch
bench with the edge one cycle early at 11.428 ns. The three slots add
1.27 ms of simulated time to the marker run (6.62 to 7.89 ms at 10.0 ns).
The other ten runs were run at 10.0 ns only.

Release run on the grade's final database
-----------------------------------------

``signoff run signoff/camborne_demod_100.toml --release --out
build/signoff-100-release`` on run g100-tap-1's final database and GDS, with
the sources and bench of commit ``69bf75d``, from 16:45 to 17:51 UTC, with
no row in ``signoff/pending``.

::

  PASS  bench        17 of 17 items passed, 72 s
  PASS  gatesim      24 of 24 items passed, 1494 s
  PASS  drc          3 of 3 items passed, 3536 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: not counted: 1073 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
  PASS  lvs          24 of 24 items passed, 3959 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS camborne_demod_100: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals run g100-signoff-2's record (setup +0.047 ns, hold
+0.036 ns, 119.94 mW, 1,193 and 14,618 cycles, marker gap 1,473). The
gate-level marker runs of the final netlist stop each busy slot after 1,330,
1,790 and 2,297 transfers of the slot, carrier 0's 1,149 plus 181, 641 and
1,148. Release 2.0 is declared on this database.

A first release run with the earlier bench (commit ``f4a28da``, 15:41 to
16:36 UTC) gave SIGNOFF PASS with 30 checks passed, every recorded figure
matched.

Clean rebuild and make signoff
------------------------------

A clean clone of ``093f219`` with an empty build folder (build linked to a
new folder), ``make g100-gds`` at seven threads from 15:22 to 18:33 UTC,
beside the runs above and CI. Against run g100-tap-1's database:

========================================  ==========================================
File                                      Compared with g100-tap-1's
========================================  ==========================================
``1_synth.v``                             equal but for the ``src`` paths
``1_synth.odb`` to ``4_cts.odb``          equal byte for byte
``5_1_grt.odb``                           44 bytes shorter (not examined)
``5_2_route.odb`` to ``6_final.odb``      equal byte for byte
``6_final.v``                             equal byte for byte
``6_final.spef``                          equal but for the header's date
``6_final.gds``                           the same layout by ``strmcmp`` (exit 0)
========================================  ==========================================

The clone was then brought to ``69bf75d`` (bench patch and documents only),
which redid no stage, and ``make signoff SIGNOFF_FLAGS=--release`` was
started there at 18:34 UTC; ``make handoff`` beside it wrote the fourteen
views at 18:36 (manifest: run g100-release-1 at ``69bf75d``, clean).

``make signoff`` there ran the release run and then ``make
g100-project-checks``, and ended with exit 0 at 19:47 UTC (1 h 13 min):

::

  PASS  bench        17 of 17 items passed, 59 s
  PASS  gatesim      24 of 24 items passed, 1170 s
  PASS  drc          3 of 3 items passed, 2714 s
  PASS  lvs          24 of 24 items passed, 3003 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS camborne_demod_100: 30 passed; not applicable: frozen, rebuilt, levels, faults
  ok   clk     registers  5003  insertion 2.777 ns (limit 3.5)  skew 0.473 ns (limit 0.6)  earliest 2.085 ns
  ok   smp_clk registers   384  insertion 1.805 ns (limit 3.5)  skew 0.407 ns (limit 0.6)  earliest 1.265 ns
  SCAN PASS
  XCHECK PASS
  TM2_SPACING PASS
  ratio 1.354 (limit 1.2)
  SIGNAL_LAYERS PASS

The floorplan check again counts 48 spare groups of 912 cells, full scan
with the 48 spare flops, every control unit within 246 um of a spare mux
and 24 spare muxes within 300 um of the sequencer. The figures equal those
of g100-signoff-2 and of the release run above.

The fourteen views of this clone against those written from the same
database at commit ``093f219``: LEF, netlist, the four SDC files and the
chain list equal byte for byte, the SPEF files but for the date line, the
GDS the same layout by ``strmcmp``. The Liberty views hold the same arcs in
another order, and the two ``llr_clk`` arcs of each differ in value (typical
corner, first load: ``cell_fall`` 0.127 against 0.988 ns), so
``write_timing_model`` does not repeat those two arcs.

CI
--

``.ci/run`` on a clean clone of ``69bf75d`` with ``HOME`` empty: 5 passed,
0 failed, in 15 min 42 s, beside the two runs above (the grade's lock,
design, bench, mutants and coverage; its flow through scan stitching; the
early run; the floorplan, scan, spare and constraint checks).

Not run
-------

Releases 1.0 and 1.1 were not signed off again on the current scripts; they
are withdrawn and stay at commit ``e21f9dd``. The bench's runs other than
tap and marker were not run at 11.428 ns on release 2.0.
