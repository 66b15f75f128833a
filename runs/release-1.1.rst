release-1.1: release 1.1
========================

The release run was ``signoff run signoff/camborne_demod_eco1.toml
--release --out build/release-1.1`` on a fresh clone of commit ``e21f9dd``
with an empty pending list (10:08 to 10:57 UTC). Its build folder was the
one of run rebuild-3 (``runs/rebuild-3.rst``), linked into the clone, so
the run judged the ECO database that rebuild-3 signed. It started once
rebuild-3's ECO run had passed, while rebuild-3's project checks were still
running. Its figures were compared with ``runs/signoff.csv``, whose
``camborne_demod_eco1`` rows rebuild-3 wrote, and every one of the 20
record items passed.

Sign-off
--------

============  ========  ==========================================
Check         Verdict   Items, time from the start
============  ========  ==========================================
lock          pass      1 of 1, 0 s
design        pass      14 of 14, 1 s
size          pass      2 of 2, 26 s
structure     pass      6 of 6, 38 s
bench         pass      17 of 17, 56 s
antenna       pass      1 of 1, 77 s
placement     pass      3 of 3, 208 s
crossings     pass      16 of 16, 248 s
equiv         pass      6 of 6, 262 s
grid          pass      11 of 11, 262 s
macros        pass      11 of 11, 291 s
parasitics    pass      3 of 3, 296 s
electrical    pass      37 of 37, 300 s
slack         pass      84 of 84, 307 s
corners       pass      18 of 18, 352 s
constrained   pass      33 of 33, 368 s
clocks        pass      38 of 38, 368 s
exceptions    pass      3 of 3, 382 s
sdc           pass      40 of 40, 383 s
frozen        pass      12 of 12 (182 named changes), 393 s
coverage      pass      3 of 3, 399 s
gatesim       pass      24 of 24, 658 s
power         pass      5 of 5, 1,401 s
routing       pass      5 of 5, 1,442 s
mutants       pass      2 of 2, 1,525 s
ir            pass      2 of 2, 1,664 s
rtl           pass      6 of 6, 1,709 s
lvs           pass      24 of 24, 2,832 s
drc           pass      3 of 3, 2,958 s
goals         pass      6 of 6, 0 s
record        pass      20 of 20, 0 s
============  ========  ==========================================

::

  SIGNOFF PASS camborne_demod_eco1: 31 passed; not applicable: rebuilt, levels, faults

Every figure equals rebuild-3's ECO run: setup +0.491 ns at ``llr_data[31]``
(slow corner), hold +0.014 ns (fast corner), IR drop VDD 3.66 mV and VSS
3.53 mV, ``carrier_cycles`` 1,193 (1,196 in the workload run), a marker gap
of 1,473 cycles, ``slot_latency_cycles`` 14,619, mutants 28 of 30 and 17 of
20, coverage 97.6% of lines and 95.5% of branches, 25 cells added and none
moved. ``tools/timing_excerpts.py`` on this run's reports gives the text of
``runs/timing-eco1-3.rst`` with only the run's name changed, as it does on
rebuild-3's.

Differences from rebuild-3
--------------------------

DRC ran 591 of the kit's rules and density with no counted marker
(``note: the kit's extra rules were not run: this is a release of over
10,000 cells``). The extra rules ran in rebuild-3 on the same GDS, with all
863 rules and density and no counted marker, so the two runs together cover
the whole deck. The 1,073 markers where a bond pad meets its I/O cell lie
inside the kit's pad cells and are not counted, as in release 1.0.

Hand-off views
--------------

``make eco1-views ECO1_HANDOFF_RUN=release-1.1`` in rebuild-3's clone then
found the fourteen views, which it had written from this database, up to
date by their manifest's database checksum and wrote the manifest again
naming this run (database sha256 ``132dc0ae...798be6``).

Not run
-------

The release run judged the database that rebuild-3's clone had built in
earlier calls of make, as rebuild-3 did, and not one built from an empty
folder in the same call.
