g100-signoff-2: the grade's whole sign-off run on g100-tap-1's database
=======================================================================

``make signoff-100`` (``signoff run signoff/camborne_demod_100.toml
--record``, the sign-off part of ``make signoff-2.0``) on run g100-tap-1's
final database and GDS, from 08:26 to 10:18 UTC, with no row in
``signoff/pending``. ``make g100-project-checks``, the other part of
``make signoff-2.0``, ran beside it (run g100-tap-1's record).

::

  SIGNOFF PASS camborne_demod_100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  figures: bench_carrier_cycles=1193 bench_slot_latency_cycles=14618 bench_marker_gap_cycles=1473 synth_cells=90314
  die_area_um2=1.5555e+07 core_area_um2=9.3575e+06 cell_area_um2=9.2793e+05 wire_length_um=3.7225e+06 power_mw=119.94
  period_ns=10 setup_slack_ns=0.046872 hold_slack_ns=0.036354 timed_endpoints=53912 exceptions=33
  excepted_endpoints=3298 max_delays_ns=125

=============  ===========  =====================================================================
Check          Result       Figure or note
=============  ===========  =====================================================================
lock, design   pass
bench          pass         17 of 17 items, the tap run's update-edge checks and the marker run
                            among them
coverage       pass         3 of 3 items
mutants        pass         28 of 30 over all modules, 17 of 20 in control logic
gatesim        pass         24 of 24, synthesized and final netlist
size           pass         90,314 cells synthesized
equiv, rtl     pass         with the scan enable cell's input held at 0
structure      pass
crossings      pass         16 of 16; the TAP's rows list the EXTEST register
placement      pass
macros, grid   pass
routing        pass
antenna        pass
power          pass         119.94 mW on the virus run at 10 ns (typical corner)
ir             pass         VDD 0.37% (4.49 mV worst), VSS 0.32% (3.83 mV), limit 1.6%
corners        pass
parasitics     pass
slack          pass         84 of 84; worst setup +0.047 ns (``capture``), worst hold +0.036 ns
clocks         pass         38 of 38
electrical     pass         37 of 37
sdc            pass         40 of 40
constrained    pass
exceptions     pass
lvs            pass         24 of 24 items, 3,800 s
drc            pass         3 of 3 items (every rule of the kit, and density), 6,427 s
goals          pass         carrier 1,193 cycles, slot latency 14,618 cycles, die 15.555 mm2
record         n/a          first whole run of the grade: 18 figures written to
                            ``runs/signoff.csv``
=============  ===========  =====================================================================

The worst paths of each mode and corner and the port budgets, read from this
run's timing reports, are in ``runs/timing-g100-signoff-2.rst``. The LLR
port has +0.877 ns setup at the slow corner and +0.282 ns hold at the fast
corner. This run is not the release run: ``--release`` and a whole ``make
signoff`` from a clean checkout, with releases 1.0 and 1.1 on the current
scripts, have not been run.
