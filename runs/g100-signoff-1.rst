g100-signoff-1: the grade's final database, every sign-off check but DRC and LVS
================================================================================

``signoff run signoff/camborne_demod_100.toml --only <every block check but
drc, lvs and record> -j 10 --out build/signoff-100-a2`` on run g100-eco-2's
final database (commit ``750ca3e``'s scripts), from 22:03 to 22:18 UTC.
Because it names its checks (``--only``), the run is no sign-off, and DRC,
LVS and the record check were not run: the deck's run alone took 98 minutes
on release 1.0, more than the time left for this run. ``make signoff-2.0``
runs them all.

::

  SIGNOFF FAIL camborne_demod_100 (not signed off): 23 passed; failed: coverage, mutants, gatesim; open: bench;
  not applicable: frozen, rebuilt, levels, faults; not run: drc, lvs, record
  figures: bench_carrier_cycles=1193 bench_slot_latency_cycles=14618 synth_cells=90715 die_area_um2=1.5555e+07
  core_area_um2=9.3575e+06 cell_area_um2=9.2476e+05 wire_length_um=3.7417e+06 power_mw=119.4 period_ns=10
  setup_slack_ns=0.21972 hold_slack_ns=0.030817 timed_endpoints=53951 exceptions=33 excepted_endpoints=3384

=============  ===========  =====================================================================
Check          Result       Figure or cause
=============  ===========  =====================================================================
lock, design   pass
bench          open         16 of 17 runs pass; ``test=marker`` fails for the bench fault in
                            ``signoff/pending`` (MBIST_CYCLES measured at 11.428 ns)
coverage       error        not measured: the marker run fails on the RTL
mutants        error        not drawn: with no mutant on, the marker run fails on the RTL
gatesim        fail         22 of 24 pass, ``test=mbist`` on the final netlist among them; the
                            marker run fails on the synthesised and the final netlist from every
                            start, as on the RTL
size           pass         90,715 cells synthesised
equiv, rtl     pass
structure      pass
crossings      pass         16 of 16
placement      pass
macros, grid   pass
routing        pass
antenna        pass
power          pass         119.4 mW on the virus run at 10 ns (typical corner)
ir             pass         VDD 0.369%, VSS 0.352% (limit 1.6%)
corners        pass
parasitics     pass
slack          pass         84 of 84; worst setup +0.220 ns, worst hold +0.031 ns
clocks         pass         clock slew 114.5 ps (limit 150); ``clk`` port registers 0.330 ns from
                            their mean at the slow corner (limit 0.5)
electrical     pass         37 of 37
sdc            pass         40 of 40
constrained    pass
exceptions     pass
goals          pass         carrier 1,193 cycles (at most 1,250), slot latency 14,618 cycles (at
                            most 17,500), die 15.555 mm2
drc, lvs       not run
record         not run      (``--only``)
=============  ===========  =====================================================================

Every check that the bench does not decide passes on the grade's layout at
10.0 ns. Every failure comes from the one marker run, whose cause is the
locked bench's timing figure; the four rows that this adds
(``gatesim`` synth and final, ``coverage``, ``mutants``) stand in
``signoff/pending`` under ``camborne_demod_100`` with the bench row. Whether
sign-off accepts a pending row for a check that ends in error (coverage,
mutants) is not yet seen.

The worst paths of each mode and corner and the port budgets, read from this
run's timing reports: ``runs/timing-g100-signoff-1.rst``. The LLR port has
+0.732 ns setup at the slow corner and +0.278 ns hold at the fast corner.
