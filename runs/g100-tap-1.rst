g100-tap-1: the grade laid out again with the TAP's falling-edge updates
=======================================================================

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
