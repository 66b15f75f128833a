eco1-4: sign-off of ECO 1 in make signoff on a clean clone
===========================================================

This run is the ECO configuration's part of ``make signoff`` in the clean
clone of run rebuild-2 (``runs/rebuild-2.rst``), on the ECO database of run
eco1-3, which that clone built from committed files. The first
``make signoff`` there ran the two configurations side by side, and the
ECO run was killed for want of memory 34 minutes in. Commit ``a07635c``
runs them one after the other, and ``make signoff-eco1`` in the same clone,
at that commit, ran this one (``signoff run
signoff/camborne_demod_eco1.toml --record``, 03:02 to 04:50 UTC) while the
release 1.0 run had only its last DRC part left. The pending list was
empty.

Result
------

Every check passed but DRC, which found one marker::

  FAIL  drc          3 of 4 items passed, 6443 s
          fail rule/pSD.b: 1 of 'Min. pSD space or notch (pSD regions separated by less than this value will be merged.) = 0.31' at (1410.53, 1987.18) in camborne_demod
  SIGNOFF FAIL camborne_demod_eco1 (not signed off): 29 passed; failed: drc; not applicable: rebuilt, levels, faults, record

=============  ========  ===========================================================
Check          Verdict   Items, time from the start
=============  ========  ===========================================================
lock           pass      1 of 1, 0 s
design         pass      14 of 14, 2 s
size           pass      2 of 2, 37 s
structure      pass      6 of 6, 58 s
bench          pass      17 of 17 (twelve runs on the patched RTL), 65 s
placement      pass      3 of 3, 253 s
antenna        pass      1 of 1 (no net over the ratio), 284 s
grid           pass      11 of 11, 321 s
parasitics     pass      3 of 3, 325 s
electrical     pass      37 of 37 (worst fanout 8 of 8), 329 s
slack          pass      84 of 84 (setup +0.491 ns, hold +0.014 ns), 341 s
equiv          pass      6 of 6 (5,561 registers), 341 s
corners        pass      18 of 18, 360 s
crossings      pass      16 of 16, 365 s
macros         pass      11 of 11, 370 s
coverage       pass      3 of 3 (97.6% of lines, 95.5% of branches), 383 s
constrained    pass      33 of 33, 422 s
clocks         pass      38 of 38, 423 s
exceptions     pass      3 of 3, 429 s
sdc            pass      40 of 40, 431 s
frozen         pass      12 of 12 (base layers kept, 163 named changes), 493 s
gatesim        pass      24 of 24, 912 s
mutants        pass      2 of 2 (28 of 30, 17 of 20), 912 s
routing        pass      5 of 5, 1,628 s
power          pass      5 of 5, 1,631 s
ir             pass      2 of 2 (VDD 3.66 mV, VSS 3.53 mV), 1,949 s
rtl            pass      6 of 6, 1,996 s
lvs            pass      24 of 24, 3,251 s
drc            fail      3 of 4: one pSD.b marker, 6,443 s
goals          pass      6 of 6 (``carrier_cycles`` 1,193, ``slot_latency_cycles``
                         14,619, die area, 25 cells added of at most 27, none moved)
=============  ========  ===========================================================

The worst paths equal eco1-3's line for line (``tools/timing_excerpts.py``
on this run's reports gave the text of ``runs/timing-eco1-3.rst`` with
only the run's name changed), so no new excerpt file is kept. The 18
figures that the run wrote to the clone's ``runs/signoff.csv`` were lost
when that file was reset in the clone by mistake; the rows under
``camborne_demod_eco1`` in the committed file were written again from the
same run's ``report.json`` in the file's own format.

The marker
----------

The point (1410.53, 1987.18) lies in the row of ``eco1_fanout_buf_0``
(``sg13g2_buf_2`` from 1407.84 to 1410.24 um), in the one empty site
between it and the fill cell ``FILLER_408_2018`` (from 1410.72 um). The
legalizer placed the buffer on a run of fill sites, the stage put the fill
back but for the cells under new cells, and the fill cell that had covered
the buffer's last site and the next one was left out whole. The empty site
leaves the pSD regions of the two neighbours 0.48 um apart, with a notch
under the rule's 0.31 um. Release 1.0 has no such site: its fill stage
fills every gap between cells.

Listing the rows of the 27 new cells in this database gives 19 such
one-site gaps, beside muxes, buffers and the buffer above. Only the one
beside ``eco1_fanout_buf_0`` breaks pSD.b, since elsewhere the neighbours'
pSD does not reach the cell edge. Four new cells face longer runs of empty
sites (15 to 136), which release 1.0 left empty as well, beside a macro's
halo and in the centre.

The fix
-------

The ECO stage now fills every gap of up to eight sites beside a new cell,
after the fill is put back, with ``sg13g2_fill_2`` and ``sg13g2_fill_1``
cells named ``eco1_fill_N`` in the row's orientation (commit ``0326f59``).
Longer runs are left open and logged. The [frozen] table names
``eco1_fill_*`` as an exception. Checked on this database with the same
code, the step finds the 19 gaps above and fills each with one
``sg13g2_fill_1``.

Not run
-------

The stage with the fix ran in the same clone as run eco1-5
(``runs/eco1-5.rst``). No whole DRC run has judged its database yet, so
``camborne_demod_eco1:drc`` is back in ``signoff/pending``, and the
release run of 1.1 waits for a whole ``make signoff`` that passes.

Project checks
--------------

``make eco1-checks`` ran in the first ``make signoff`` of the same clone,
on this database, and passed: utilization 53.7% with twenty chains,
``clk`` insertion 2.697 ns and skew 0.508 ns, ``smp_clk`` 2.032 ns and
0.581 ns, 20 of 20 chains shift at release 1.0's lengths, no unknown
control output after each reset in the four-state run, no TopMetal2
spacing violation, signal and clock wiring on Metal2 to Metal5, and a
virus-to-workload power ratio of 1.350 (core 49.029 mW against 36.315 mW).
