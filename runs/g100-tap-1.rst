g100-tap-1: the grade laid out again with the TAP's falling-edge updates
========================================================================

The grade's sources gain ``grade100/rtl.patch`` (commit ``5e9060b``) and its
bench ``grade100/tb.patch`` (commit ``8a7f0c5``), and the grade is laid out
once more from synthesis with the flow settings of run g100-eco-2, which
did not change. ``make g100-gds`` (seven threads) on a new machine with an
empty build folder, started at 05:06 UTC.

Cause
-----

Release 1.1's ``jtag_tap`` clocked its instruction register, ``test_mode``,
the memory test request, the ``EXTEST`` input hold and the boundary update
stages on the rising ``tck`` edge with the controller in Update-IR,
Update-DR or Test-Logic-Reset. That is the edge that leaves Update-IR or
Update-DR, half a period after the falling edge on which IEEE 1149.1 puts a
new instruction or update in force, and in Test-Logic-Reset the second
rising edge there, so with ``tck`` stopped after the controller reached
Test-Logic-Reset the pads kept ``EXTEST``. The pad and core-input
multiplexers were selected by a decode of the four instruction bits, which
passes through the ``EXTEST`` code (stored as 0001) when ``SAMPLE`` is loaded
from ``IDCODE`` (0000 to 0011) or left by a reset, for the skew between two
flops that no constraint bounds.

The locked bench of release 1.1 had measured 9.5 ``clk`` cycles from the
falling edge in Update-IR to the action of ``MBIST`` at 11.428 ns; the 50 ns
from the falling edge to the rising edge that set the request is 4.375
cycles there and 5 cycles at 10.0 ns, which failed the grade's marker run
(run g100-signoff-1).

Fix
---

- ``grade100/rtl.patch``: those registers load on the falling ``tck`` edge
  in their state, and a register of its own, loaded in Update-IR with
  ``ir_shift == EXTEST`` and cleared in Test-Logic-Reset and by the mode
  reset, selects every output pad and core input. The input hold loads in
  Capture-DR only under ``EXTEST``.
- ``grade100/tb.patch``: the tap run checks the 36 output pads 5 ns after
  the falling edge in Update-IR (entering, leaving and entering ``EXTEST``
  again) and in Update-DR, and the core on the pads with ``tck`` stopped in
  Test-Logic-Reset, then ``IDCODE``. The marker run's ``MBIST`` figure is
  5.5 cycles, from the specification's fifth rising ``clk`` edge after the
  falling edge.
- ``signoff/camborne_demod_100.toml``: the grade's own TAP crossings, static
  from the ``EXTEST`` register, the input hold and the update stages, and
  the SPI synchronizer gated by the ``EXTEST`` register.

The constraints are unchanged: the falling-edge registers take the
controller's state half a ``tck`` period (50 ns) after it changes, and the
paths into ``clk``, ``smp_clk`` and ``llr_clk`` are bounded by
``set_max_delay -ignore_clock_latency``, which OpenSTA measures from the
launching edge. A two-flop test in ``sta`` with the kit's slow Liberty (a
flop behind an inverter on a 100 ns clock into an 11.428 ns clock, bounded
to 11.428 ns) showed the arrival counted from 0 at the falling edge.

Bench
-----

``signoff run signoff/camborne_demod_100.toml --only bench`` on a clone
with both patches: twelve of twelve runs BENCH PASS at 10.0 ns, 25.6 s of
run time in all. The tap and marker runs, repeated by their ``.cmd`` lines
with ``+period_ns=11.428``: BENCH PASS; the tap run also with seeds 1 to 8
at both periods. On release 1.1's RTL (``rtl.patch`` reversed in a scratch
copy), the tap run fails all seven new checks, at 10.0 and at 11.428 ns::

  ERROR 111863.7 ns: 5 ns after Update-IR of EXTEST: output pads 0x000000000, expected 0xd9e0e029a
  ERROR 118563.7 ns: 5 ns after Update-DR under EXTEST: output pads 0xd9e0e029a, expected 0x261f1fd65
  ERROR 119563.7 ns: 5 ns after Update-IR of BYPASS, leaving EXTEST: output pads 0x261f1fd65, expected the idle core
  ERROR 119603.7 ns: 5 ns after Update-IR of BYPASS, leaving EXTEST: 0 llr_clk edges in 40 ns
  ERROR 120563.7 ns: 5 ns after Update-IR of EXTEST again: output pads 0x000000000, expected 0x261f1fd65
  ERROR 123105.2 ns: llr_clk not running with tck stopped in Test-Logic-Reset after EXTEST
  ERROR 123105.2 ns: LLR port not idle with tck stopped in Test-Logic-Reset after EXTEST

and the marker run fails with 5.5 cycles (slots 14, 15 and 16 leave a
transfer after the reset that dropped them).

``signoff run ... --only bench,coverage,mutants,gatesim -j 6`` in the
project on the new synthesis (run sig_func1): bench 17 of 17, coverage 3 of
3, mutants 2 of 2 (survivors 18 and 25 of 30 drawn over all modules,
98, 106 and 113 of 20 in control logic), gate-level runs on the synthesized
netlist 12 of 12. Four rows left ``signoff/pending``.

Layout
------

``make g100-gds`` at seven threads, from 05:06 to 08:16 UTC, exit 0: synthesis
at 05:06, placement and scan stitching by 05:15, the clock tree by 05:21,
global route by 05:27, detailed route (no router violation) by 06:30, the two
ECO rounds and the open-net stage by 07:29, the two closing rounds by 08:11,
the final stage and the GDS by 08:16. Stage lines::

  place: slow corner WNS -0.483 ns, TNS -74.990 ns, fast corner hold -0.234 ns
  scan: 20 chains, 5003 clk flops, 384 smp_clk flops, 223 TAP flops tied
  spare: 2 groups added within 240.0 um of the control units' registers
  spare: 48 groups of 19 cells
  cts: 6 SRAM clocks tapped nearer the root
  cts: slow corner WNS 0.388 ns, TNS 0.000 ns, fast corner hold 0.050 ns, TNS 0.000 ns
  grt: slow corner WNS 0.110 ns, TNS 0.000 ns, fast corner hold 0.029 ns, TNS 0.000 ns
  eco: 5_2_route.odb, slow corner WNS 0.388 ns, fast corner hold 0.042 ns, 51 slew and 59 load violations
  eco: 5_3_eco.odb, slow corner WNS 0.382 ns, fast corner hold 0.039 ns, 45 slew and 51 load violations
  eco: earliest clk register at 2.302 ns, 41 registers later than 2.752 ns moved up their balancing cells, 13 cells removed
  eco_close: 5_6_close.odb, slow corner WNS 0.381 ns, fast corner hold 0.037 ns, on its own extraction
  eco_close: 45 LLR port registers on clk, from 2.408 to 2.777 ns, median 2.719 ns
  final: slow corner WNS 0.385 ns, TNS 0.000 ns, fast corner hold 0.039 ns, TNS 0.000 ns

Global route had no overflow (Metal2 12.3%, Metal3 12.1% of their
resources). The tree tapped six SRAM clocks nearer the root (g100-cts-6:
eight); bank 0 macros 2 and 3 and bank 1 macros 2 and 3 stayed on their
leaves at 1.62 to 1.68 ns, above the 1.5 ns target, since no tap gave an
earlier arrival. Their reads still close: ``make g100-report-paths`` on the
tree's database and on the final one (sign-off's slow and fast extraction
factors) gives, in ns:

=========================  ===========  ===========  ==============
Macro                      Read, tree   Read, final  ``A_CLK``, final
=========================  ===========  ===========  ==============
bank 0 macro 0             +0.857       +1.096       1.129
bank 0 macro 1             +0.766       +0.979       1.265
bank 0 macro 2             +0.388       +0.381       1.774
bank 0 macro 3             +0.436       +0.456       1.741
bank 1 macro 0             +0.844       +0.969       1.198
bank 1 macro 1             +0.816       +0.960       1.192
bank 1 macro 2             +0.439       +0.453       1.743
bank 1 macro 3             +0.437       +0.451       1.743
estimate, even             +4.191       +4.325       1.509
estimate, odd              +4.633       +4.710       1.501
=========================  ===========  ===========  ==============

Register to register is +1.227 ns after the tree and +0.480 ns on the final
extraction in that report; the ``clk`` registers arrive from 2.304 to
2.777 ns there.

Project checks
--------------

``make g100-project-checks`` on the final database, beside the sign-off
run, exit 0:

==================================  ==========================================================
Check                               Result
==================================  ==========================================================
clock insertion and skew            ``clk`` 2.777 / 0.473 ns, ``smp_clk`` 1.805 / 0.407 ns
                                    (limits 3.5 / 0.6)
scan shift                          20 of 20 chains, lengths 263 to 264 and 384
four-state reset run                RTL and final netlist pass
TopMetal2 spacing, signal layers    pass; signals on Metal2 to Metal5
final floorplan                     53.9% utilization, full scan (5,610 flops, 223 TAP
                                    flops tied), 48 spare groups of 912 cells, every control
                                    unit within 246 um of a spare mux, 24 spare muxes within
                                    300 um of the sequencer, pinout document unchanged
power ratio                         1.354 (virus 59.189 mW, workload 43.718 mW)
==================================  ==========================================================
