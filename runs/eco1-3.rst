eco1-3: ECO 1 with fanout buffers and antenna diodes, on the rebuilt release 1.0 layout
=========================================================================================

The ECO stage ``eco/eco1.tcl`` of commit ``6ceca48`` (unchanged at
``88cd783``) ran on the release 1.0 database that run rebuild-2 rebuilt in a
clean clone (``make build/eco1/6_final.gds``, eight threads, 23:00 to 23:38
UTC with the final stage and the GDS). The RTL, model and bench patches and
the patched synthesis are those of eco1-2. Then, on that database,
``signoff run signoff/camborne_demod_eco1.toml`` (not ``--record``),
``make eco1-checks`` and ``make eco1-views`` ran, and the ``frozen`` check
alone with base layers kept (below).

An earlier run of the same stage script, on the previous machine's release
1.0 database, gave the same stage log figures (three buffers, five nets
over the antenna ratio after routing, two diodes, 27 new cells); sign-off
never judged that database.

The patch
---------

The stage used 49 spare gates and placed 27 new cells. Its patch list with
each cell's place is ``build/eco1/reports/eco1_patch.txt``.

===============================  =====  =========================================
Part                             Cells  Where
===============================  =====  =========================================
credit at zero, held skip, new   11     spares of groups 4, 5 and 10, up to
skip                                    317 um from their inputs
hold muxes                       6      spares of groups 3, 4, 5, 9, 10 and 14,
                                        75 to 300 um from their registers
hold muxes                       22     new ``sg13g2_mux2_2``, 3.8 to 7.6 um
                                        from their registers
hold select buffers, drain term  5      spares of groups 4, 5, 9 and 10
credit bits 3 to 8               6      spares of groups 3, 4, 5, 9, 10 and 14
marker                           5      spares of groups 7, 8, 31 and 36; the
                                        two muxes 1.8 mm from the LLR registers
``ID``                           16     spares of groups 2, 3, 7 and 8
IDCODE                           0      two cones of three cells exchanged
fanout buffers                   3      new ``sg13g2_buf_2`` beside the
                                        drivers (below)
antenna diodes                   2      new ``sg13g2_antennanp`` beside the
                                        two LLR output registers' D pins
===============================  =====  =========================================

Where the patch would give a register output a ninth load, a new buffer
beside the driver takes one of the net's scan inputs and the new load::

  eco1: u_core.u_carrier_seq.carrier\[2\] has 8 loads: eco1_fanout_buf_0 takes u_core.u_carrier_seq.a_carrier\[1\]$_DFFE_PP_/SCD and the new load
  eco1: u_core.u_carrier_seq.symbol\[4\] has 8 loads: eco1_fanout_buf_1 takes u_core.g_lane\[0\].u_eq_lane.r_q\[7\]$_DFF_P_/SCD and the new load
  eco1: u_core.u_spi_regs.cs_n_sync has 8 loads: eco1_fanout_buf_2 takes u_core.u_smp_fifo.read_gray\[3\]$_DFFE_PN0P_/SCD and the new load

The buffers stand at (1407.8, 1984.5), (1470.7, 2048.8) and (1506.2,
1326.8) um, the diodes ``ANTENNA_451`` (net ``eco1_llr_valid_next``) and
``ANTENNA_452`` (``eco1_llr_last_next``) at (3457.4, 3035.3) and (3445.0,
3050.5) um. 136 fill cells under the new cells were left out when the
fill was put back. Three tie cells whose every load went to the patch have
an open output, and spare group 0 stays unused.

Routing and antennas
--------------------

The stage routed 191 touched nets with the fill cells taken out. The
router's passes read 681, 243, 251, 1 and 0 violations; each lift round's
reroute 13 then 0 and 11 then 0, and the diode step's 20, 1 and 0::

  eco1: 5 nets over the antenna ratio after routing: eco1_llr_valid_next eco1_llr_last_next eco1_credit_next_6 eco1_hold_symbol_3 net15439
  eco1: antenna round 1, 38 guides lifted, 2 nets over the ratio: eco1_llr_valid_next eco1_llr_last_next
  eco1: antenna round 2, 8 guides lifted, 2 nets over the ratio: eco1_llr_valid_next eco1_llr_last_next
  eco1: 2 diodes added: ANTENNA_452 ANTENNA_451; 0 nets over the ratio:

The two marker nets are those that eco1-2 left over the ratio (280.12 and
286.81 against 200 on Metal4). Lifting their guides does not mend them,
since the long vertical run reaches the register's D pin on Metal4 before
Metal5 joins it to its driver; a diode beside each D pin does.

Timing and clocks
-----------------

=====================================  ====================  ====================
Figure                                 Release 1.0           ECO 1 (eco1-3)
=====================================  ====================  ====================
flow WNS, slow corner (nominal RC)     1.460 ns              1.459 ns
flow hold, fast corner                 0.026 ns              0.029 ns
sign-off worst setup, every mode       +0.491 ns             +0.491 ns
                                       (``llr_data[31]``)    (``llr_data[31]``)
sign-off worst setup inside            not in its records    +1.452 ns
sign-off worst setup, ECO registers    (no ECO)              +2.125 ns
                                                             (``credit[7]``)
sign-off worst hold, every mode        +0.020 ns             +0.014 ns (bank 0
                                                             address to its
                                                             SRAM)
``clk`` insertion / skew               2.683 / 0.495 ns      2.697 / 0.508 ns
``smp_clk`` insertion / skew           2.032 / 0.581 ns      2.032 / 0.581 ns
scan chains                            20, 260 to 384        20, 260 to 384
=====================================  ====================  ====================

Release 1.0's column is from its records (release-1 and the clock check on
signoff-8's layout). The sign-off figures of ECO 1 are from this run's
timing reports (``runs/timing-eco1-3.rst``, written by
``tools/timing_excerpts.py``), the clock figures from ``make eco1-checks``.

Sign-off
--------

``signoff run signoff/camborne_demod_eco1.toml --out build/signoff-eco1-pre``
started at 23:41 UTC with the configuration of ``88cd783``. The checks in
the order in which they ended, with their times from the start, as far as
it had come when this record was written:

=============  ========  =========================================================================================
Check          Verdict   Items and time
=============  ========  =========================================================================================
lock           pass      1 of 1 items, 0 s
design         pass      14 of 14 items, 2 s
size           pass      2 of 2 items, 28 s
structure      pass      6 of 6 items, 46 s
bench          pass      17 of 17 items (twelve runs on the patched RTL), 69 s
antenna        fail      1 of 2 items: no net over the ratio; the failing item is the pending row, which has nothing
                         left to cover (below), 100 s
placement      pass      3 of 3 items, 254 s
grid           pass      11 of 11 items, 293 s
crossings      pass      16 of 16 items, 309 s
parasitics     pass      3 of 3 items, 318 s
equiv          pass      6 of 6 items, 320 s
electrical     fail      37 of 38 items: no fanout, slew or load miss; the failing item is the pending row, 325 s
slack          pass      84 of 84 items, 336 s
corners        pass      18 of 18 items, 348 s
macros         pass      11 of 11 items, 354 s
coverage       pass      3 of 3 items, 395 s
exceptions     pass      3 of 3 items, 431 s
clocks         pass      38 of 38 items, 434 s
constrained    pass      33 of 33 items, 436 s
sdc            pass      40 of 40 items, 447 s
frozen         pass      10 of 10 items (the table without base layers), 497 s
gatesim        pass      24 of 24 items, 793 s
power          pass      5 of 5 items, 814 s
routing        pass      5 of 5 items, 943 s
mutants        pass      2 of 2 items (28 of 30 caught, 17 of 20 control; survivors 18 and 25 as in eco1-2), 1,405 s
ir             pass      2 of 2 items (VDD 3.66 mV, VSS 3.53 mV from the voltage tables), 1,700 s
rtl            pass      6 of 6 items, 1,958 s
lvs            pass      24 of 24 items, 3,116 s
rebuilt        n/a       no [[rebuilt]] view is listed
=============  ========  =========================================================================================

The two failures are the pending rows themselves::

  fail pending/*: nothing fails under the pending row camborne_demod_eco1:antenna: remove the row
  fail pending/*: nothing fails under the pending row camborne_demod_eco1:electrical: remove the row

Both rows are removed. The checks that had not ended when this record was
written are listed under "Not ended" below.

Base layers kept, with named exceptions
---------------------------------------

The [frozen] table now keeps base layers too, with the ECO's new cells and
the fill they displace named as exceptions: the 22 hold muxes
(``eco1_mux_*``), the three buffers (``eco1_fanout_buf_*``), the diodes
``ANTENNA_451`` and ``ANTENNA_452``, and the 136 fill cells, listed by
``tools/eco_fill_names.py`` from the stage's log. Kept without exceptions,
the check failed::

  FAIL  frozen       10 of 11 items passed, 103 s
          fail base_layers: 163 changes: FILLER_690_6257 (sg13g2_fill_2 gone from 3445.44 3050.46 R0), ... and 158 more

With them it passed (``--only frozen``, own output folder)::

  PASS  frozen       12 of 12 items passed, 105 s
          note: base_layers: frozen.except allows 163 changes

163 changes are the 136 fill cells and the 27 new cells, so no other cell
of the base layers changed.

Project checks and views
------------------------

``make eco1-checks`` on this database passed (exit 0): utilization 53.7%
(fill and diodes left out) and twenty chains,
clock insertion and skew (above), 20 chains shift at release 1.0's lengths,
no unknown control output after each reset in the four-state run,
TopMetal2 spacing with no violation, signal and clock wiring on Metal1 to
Metal5, and a virus-to-workload power ratio of 1.350 (core 49.029 mW
against 36.315 mW, typical corner, extracted parasitics).

``make eco1-views ECO1_HANDOFF_RUN=eco1-3`` wrote the fourteen hand-off
views of this database to ``build/eco1/handoff/`` with their manifest, at
commit ``88cd783``: GDS sha256 ``e7cd2b73...``, netlist ``4d8779e0...``
(the final netlist of the stage).

Not ended
---------

``drc`` had not ended when the session stopped the run (00:44 UTC, 63
minutes in). Its parts that had ended found no marker: density (00:35),
the front-end part of the main deck (00:41), the wells (00:40), and extra-rule
parts 1, 2, 3 and 5 (00:19 to 00:34). The back-end part of the main deck and
extra-rule parts 0 and 4 were still running. ``goals``, ``faults``,
``levels`` and ``record`` had not reported, so the run gave no verdict. DRC
stays in ``signoff/pending`` until a whole run ends; the next whole run is
the sign-off part of ``make signoff`` in rebuild-2's clone.

