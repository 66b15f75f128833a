rebuild-3: make signoff with ECO 1 on the clean clone
=====================================================

This run is one ``make signoff`` in the clean clone of run rebuild-2
(``runs/rebuild-2.rst``), brought to commit ``7ca0fa6`` with ``git pull``
and started at once (06:54 UTC). The clone's build folder held release
1.0's databases of rebuild-2 and the ECO database of run eco1-5
(``runs/eco1-5.rst``), which that clone had built from committed files.
Commits since then change documents and ``signoff/pending`` only, which no
stage stamp reads, so make redid no stage and ran the sign-off part alone:
``signoff run ... --record`` on ``signoff/camborne_demod.toml``, then on
``signoff/camborne_demod_eco1.toml``, then the project checks on both final
databases. The pending list was empty.

Sign-off
--------

Both configurations passed::

  SIGNOFF PASS camborne_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS camborne_demod_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

==============  ==================================  ==================================
Check           ``camborne_demod`` (06:54 to        ``camborne_demod_eco1`` (08:31 to
                08:31 UTC)                          10:07 UTC)
==============  ==================================  ==================================
lock            pass, 2 of 2                        pass, 1 of 1
design          pass, 14 of 14                      pass, 14 of 14
size            pass, 2 of 2                        pass, 2 of 2
structure       pass, 6 of 6                        pass, 6 of 6
bench           pass, 16 of 16                      pass, 17 of 17
placement       pass, 3 of 3                        pass, 3 of 3
antenna         pass, 1 of 1                        pass, 1 of 1
equiv           pass, 6 of 6                        pass, 6 of 6
grid            pass, 11 of 11                      pass, 11 of 11
crossings       pass, 16 of 16                      pass, 16 of 16
macros          pass, 11 of 11                      pass, 11 of 11
parasitics      pass, 3 of 3                        pass, 3 of 3
electrical      pass, 37 of 37                      pass, 37 of 37
slack           pass, 84 of 84                      pass, 84 of 84
corners         pass, 18 of 18                      pass, 18 of 18
coverage        pass, 3 of 3                        pass, 3 of 3
constrained     pass, 33 of 33                      pass, 33 of 33
clocks          pass, 38 of 38                      pass, 38 of 38
exceptions      pass, 3 of 3                        pass, 3 of 3
sdc             pass, 40 of 40                      pass, 40 of 40
frozen          n/a                                 pass, 12 of 12 (182 named changes)
gatesim         pass, 22 of 22                      pass, 24 of 24
routing         pass, 5 of 5                        pass, 5 of 5
power           pass, 5 of 5                        pass, 5 of 5
mutants         pass, 2 of 2                        pass, 2 of 2
ir              pass, 2 of 2                        pass, 2 of 2
rtl             pass, 6 of 6                        pass, 6 of 6
lvs             pass, 24 of 24                      pass, 24 of 24
drc             pass, 3 of 3 (5,866 s)              pass, 3 of 3 (5,736 s)
goals           pass, 4 of 4                        pass, 6 of 6
==============  ==================================  ==================================

Figures, from each run's report:

==================================  ======================  ======================
Figure                              ``camborne_demod``      ``camborne_demod_eco1``
==================================  ======================  ======================
Setup slack, slow corner            +0.491 ns               +0.491 ns
Hold slack, fast corner             +0.020 ns               +0.014 ns
IR drop VDD / VSS                   3.66 / 3.53 mV          3.66 / 3.53 mV
``carrier_cycles`` (goal run)       1,193                   1,193
Longest marker gap                  no marker               1,473 cycles
``slot_latency_cycles``             14,619                  14,619
Mutants, main / control draw        28 of 30, 17 of 20      28 of 30, 17 of 20
Lines / branches covered            97.6% / 95.5%           97.6% / 95.5%
Cell area                           905,730 um2             906,208 um2
Cells added / moved (goals)         not a goal              25 (at most 27) / 0
==================================  ======================  ======================

Each run wrote its figures to the clone's ``runs/signoff.csv``: 17 for
release 1.0 and 18 for ECO 1. Both sets equal the committed file's, so the
file did not change.

The DRC of the ECO database ran every one of the kit's 863 rules and
density, and found no counted marker. In particular, extra-rule part 0,
which found eco1-4's pSD.b notch beside ``eco1_fanout_buf_0``, found none
on this database, so the 19 one-site fill cells of eco1-5 close that miss.
As in release 1.0, 1,073 markers lie inside the kit's pad cells, where a
bond pad meets its I/O cell, and the command does not count them.

Project checks
--------------

``make project-checks`` on release 1.0's database and ``make eco1-checks``
on the ECO database then ran (10:07 to 10:36 UTC), and every check passed on
both. Make ended with status 0 at 10:36, 3 h 42 min after the start::

  ok   clk     registers  4955  insertion 2.697 ns (limit 3.5)  skew 0.508 ns (limit 0.6)  earliest 1.980 ns
  ok   smp_clk registers   384  insertion 2.032 ns (limit 3.5)  skew 0.581 ns (limit 0.6)  earliest 1.312 ns
  CLOCK_INSERTION PASS

=============================  ===========================  ===========================
Check                          Release 1.0                  ECO 1
=============================  ===========================  ===========================
Floorplan and chains           all passed, 53.7%            all passed, 53.7%
``clk`` insertion / skew       2.683 / 0.495 ns             2.697 / 0.508 ns
``smp_clk`` insertion / skew   2.032 / 0.581 ns             2.032 / 0.581 ns
Scan shift                     20 of 20 chains, 260 to 384  20 of 20 chains, 260 to 384
Four-state reset run           RTL and netlist pass         RTL and netlist pass
TopMetal2 spacing              pass                         pass
Virus / workload core power    48.993 / 36.295 mW, 1.350    49.029 / 36.315 mW, 1.350
Signal and clock layers        Metal2 to Metal5             Metal2 to Metal5
=============================  ===========================  ===========================

Not run
-------

Make redid no stage, so this run shows the sign-off of databases that the
clone built in earlier calls of make (rebuild-2 and eco1-5) from committed
files, and not a build from an empty folder in one call. The whole build
from an empty folder is estimated at about 8 hours on this machine from
the parts' times (the README, Building and testing).
