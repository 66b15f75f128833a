release-1: release 1.0
======================

The release run was ``signoff run signoff/camborne_demod.toml --release -j 7``
on a checkout of commit ``a1a04e6`` with an empty pending list, on the
layout of signoff-8 (the signed layout, ``runs/signoff-8.rst``). Its figures
were compared with ``runs/signoff.csv``, which signoff-8 wrote, and every one
of the 17 recorded figures matched. The run took 4,030 s.

Sign-off
--------

============  ========  =========================================================
Check         Verdict   Items and time
============  ========  =========================================================
rebuilt       n/a       no [[rebuilt]] view is listed
frozen        n/a       the configuration freezes nothing
lock          pass      2 of 2 items passed, 0 s
design        pass      14 of 14 items passed, 2 s
size          pass      2 of 2 items passed, 24 s
structure     pass      6 of 6 items passed, 47 s
bench         pass      16 of 16 items passed, 243 s
equiv         pass      6 of 6 items passed, 312 s
crossings     pass      16 of 16 items passed, 355 s
placement     pass      3 of 3 items passed, 363 s
coverage      pass      3 of 3 items passed, 444 s
antenna       pass      1 of 1 items passed, 464 s
grid          pass      11 of 11 items passed, 490 s
macros        pass      11 of 11 items passed, 656 s
parasitics    pass      3 of 3 items passed, 836 s
electrical    pass      37 of 37 items passed, 848 s
slack         pass      84 of 84 items passed, 855 s
corners       pass      18 of 18 items passed, 858 s
clocks        pass      38 of 38 items passed, 1242 s
constrained   pass      33 of 33 items passed, 1242 s
exceptions    pass      3 of 3 items passed, 1242 s
sdc           pass      40 of 40 items passed, 1979 s
gatesim       pass      22 of 22 items passed, 2129 s
routing       pass      5 of 5 items passed, 2129 s
power         pass      5 of 5 items passed, 2189 s
ir            pass      2 of 2 items passed, 2371 s
mutants       pass      2 of 2 items passed, 3069 s
rtl           pass      6 of 6 items passed, 3176 s
lvs           pass      24 of 24 items passed, 3804 s
drc           pass      3 of 3 items passed, 4030 s
levels        n/a       no macro is a hardened block with a gds and no netlist
goals         pass      4 of 4 items passed, 0 s
faults        n/a       no [[fault]] is listed for this run
record        pass      19 of 19 items passed, 0 s
============  ========  =========================================================

SIGNOFF PASS camborne_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure of the report equals signoff-8's, the RTL simulation's run time
aside: setup +0.491 ns at ``llr_data[31]`` (slow corner), hold +0.020 ns
(fast corner), IR drop VDD 3.66 mV (0.305%) and VSS 3.53 mV (0.294%),
mutants 28 of 30 and 17 of 20, coverage 97.6% of lines and 95.5% of
branches.

Differences from signoff-8
--------------------------

- DRC ran 591 of the kit's rules and density with no counted marker. The
  command leaves the kit's extra rules out of a release of over 10,000 cells
  (``note: the kit's extra rules were not run``). Those rules ran in
  signoff-8 on the same GDS (863 rules and density, no counted marker), so
  the two runs together cover the whole deck.
- The mutant survivors are 18 and 25 of the main draw and 98, 106 and 113
  of the control draw. Mutant 95 (``pilot_est``, ``slot_read`` never reset)
  was a survivor of signoff-8, whose proof log for it is empty. Here its
  proof ran, 95 was replaced as equivalent, and 113
  (``read_flags_at_write[1]`` stuck at 0) was drawn in its place and
  survived. Both are in the table of ``tb/README.rst``.

Not run
-------

The release run judged the layout that signoff-8 signed, which was built
stage by stage and not in one ``make signoff`` from a clean checkout
(``runs/signoff-8.rst``).
