eco1-2: ECO 1 on release 1.0's layout, routed, and its first sign-off
=====================================================================

The ECO stage ``eco/eco1.tcl`` of commit ``5efe7c2`` ran on release 1.0's final
database (``make build/eco1/6_final.gds``, eight threads), and
``signoff run signoff/camborne_demod_eco1.toml --record`` and
``make eco1-checks`` judged the result. The patch is the one that passed
the equivalence check in run eco1-1.

Placement of the patch
----------------------

The first routed try of this patch had every hold mux on a spare. Each
spare group holds one mux, so the 28 muxes lay up to 1,188 um from their
registers, and the flow's timing on the routed layout (nominal extraction)
read::

  eco1_final: slow corner WNS -0.451 ns, TNS -0.451 ns, fast corner hold 0.028 ns, TNS 0.000 ns
  u_core.u_carrier_seq.word[2]$_DFFE_PN0P_/D   12.75   13.20   -0.45 (VIOLATED)

On that path a nor3_1 of release 1.0 drove 185 fF to the spare mux 1,164 um
away (2.73 ns). The sequencer's next-state paths leave too little slack for
that detour, so the patch cannot be mapped onto spares alone within timing.
A hold mux now uses a spare only within 300 um of its register, and each
of the other 22 is a new ``sg13g2_mux2_2`` placed by the legalizer in the
free site nearest its register, with every cell of release 1.0 locked.

===============================  =====  =========================================
Part                             Cells  Where
===============================  =====  =========================================
credit at zero, held skip, new   11     spares of groups 4, 5 and 10, up to
skip                                    317 um from their inputs
hold muxes                       6      spares of groups 3, 4, 5, 9, 10 and 14,
                                        75 to 300 um from their registers
hold muxes                       22     new cells, 3.8 to 7.6 um from their
                                        registers
hold select buffers, drain term  5      spares of groups 4, 5, 9 and 10
credit bits 3 to 8               6      spares of groups 3, 4, 5, 9, 10 and 14
marker                           5      spares of groups 7, 8, 31 and 36; the
                                        two muxes 1.8 mm from the LLR registers
``ID``                           16     spares of groups 2, 3, 7 and 8
IDCODE                           0      two cones of three cells exchanged
===============================  =====  =========================================

The full list with each cell's place is written by the stage to
``build/eco1/reports/eco1_patch.txt``. 126 fill cells under the new muxes
were left out when the fill was put back.

Routing
-------

The stage routed 188 nets with the fill cells taken out. The router's
passes read 681, 249, 249 and 0 violations. Six nets were then over the
antenna ratio; the first round of lifted guides mended four, and the second
changed nothing::

  eco1: 6 nets over the antenna ratio after routing: eco1_llr_valid_next eco1_llr_last_next eco1_credit_next_6 eco1_hold_symbol_3 net15439 {u_core.u_spi_regs.frame\[0\]}
  eco1: antenna round 1, 53 guides lifted, 2 nets over the ratio: eco1_llr_valid_next eco1_llr_last_next
  eco1: antenna round 2, 8 guides lifted, 2 nets over the ratio: eco1_llr_valid_next eco1_llr_last_next

The two nets left run 1.8 mm from the marker's spare muxes to the LLR
output registers. With their Metal2 guides lifted to Metal4, the long
vertical run reaches the register's D pin on Metal4 before Metal5 joins it
to its driver. The stage's log line "71 spare gates used" counts every gate
of the patch, the 22 new muxes among them.

Timing and clocks
-----------------

=====================================  ================  ================
Figure                                 Release 1.0       ECO 1
=====================================  ================  ================
flow WNS, slow corner (nominal RC)     1.460 ns          1.460 ns
flow hold, fast corner                 0.026 ns          0.030 ns
sign-off ``slack``, 84 items           pass              pass
``clk`` insertion / skew               2.683 / 0.495 ns  2.693 / 0.505 ns
``smp_clk`` insertion / skew           2.032 / 0.581 ns  2.032 / 0.581 ns
scan chains                            20, 260 to 384    20, 260 to 384
utilization, final                     53.7%             53.7%
=====================================  ================  ================

Sign-off
--------

The checks in the order in which they ended, with their times from the
start of the run at 16:27 UTC, as far as it had come when this record was
written:

=============  ========  =========================================================================================
Check          Verdict   Items and time
=============  ========  =========================================================================================
lock           pass      1 of 1 items, 0 s
design         pass      14 of 14 items, 2 s
size           pass      2 of 2 items, 34 s
structure      pass      6 of 6 items, 50 s
bench          pass      17 of 17 items (twelve runs on the patched RTL), 97 s
antenna        fail      2 nets over the ratio (below), 351 s
placement      pass      3 of 3 items, 383 s
equiv          pass      6 of 6 items, 440 s
parasitics     pass      3 of 3 items, 440 s
electrical     fail      25 of 37 items: fanout 9 on three register outputs in the 12 mode and corner pairs, 444 s
slack          pass      84 of 84 items, 458 s
crossings      pass      16 of 16 items, 459 s
corners        pass      18 of 18 items, 470 s
grid           pass      11 of 11 items, 483 s
coverage       pass      3 of 3 items, 524 s
macros         pass      11 of 11 items, 578 s
exceptions     pass      3 of 3 items, 578 s
constrained    pass      33 of 33 items, 578 s
clocks         pass      38 of 38 items, 579 s
sdc            pass      40 of 40 items, 606 s
frozen         pass      10 of 10 items (22 cells added, none moved), 724 s
power          pass      5 of 5 items, 1,271 s
routing        pass      5 of 5 items, 1,522 s
gatesim        pass      24 of 24 items, 1,547 s
ir             pass      2 of 2 items (VDD 3.66 mV, VSS 3.53 mV), 3,227 s
mutants        pass      2 of 2 items (28 of 30, 17 of 20), 3,297 s
rtl            pass      6 of 6 items, 3,722 s
rebuilt        n/a       no [[rebuilt]] view is listed
=============  ========  =========================================================================================

``lvs`` passed 24 of 24 items at 4,864 s. ``drc`` had not ended when the
session stopped the run: extra-rule parts 1, 2 and 3 had ended with no
marker (17:36, 17:43 and 17:56 UTC), and the main deck, density, the wells
and parts 0, 4 and 5 were still running. ``goals``, ``faults``, ``levels``
and ``record`` had not reported, so the run gave no verdict and wrote
nothing to ``runs/signoff.csv``.

Open after this run
-------------------

- ``antenna``: the two marker nets above (ratios 280.12 and 286.81 on
  Metal4, at most 200). The next step is to take the marker's two muxes
  beside the LLR registers, as the hold muxes are, so that only the marker
  net runs the 1.8 mm, or to add a diode as a named exception of the
  ``frozen`` check.
- ``electrical``: three register outputs drive nine loads against the
  kit's eight (``carrier[2]``, ``symbol[4]`` and the SPI ``cs_n``
  synchronizer), each with its new hold-mux or ``ID`` input. The next step is
  to take such an input from a buffer that already carries the register's
  value.
