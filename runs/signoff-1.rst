signoff-1: first whole sign-off run
===================================

The sign-off command ran every check but ``drc`` on the first routed layout
(ECO stage with sizing only, commit ``64f2975`` and the fill-cell thinning of
the next commit), in all four modes at the slow, typical and fast corners.
``drc`` ran on its own and did not finish within the session. The verdict
was SIGNOFF FAIL: every row of the old pending list that no longer failed
was reported, and these checks missed::

    OPEN  slack        81 of 84 items passed
          setup/func/slow_1p08V_125C: -1.0782 ns, u_core.g_lane[1].u_eq_lane.h_q[9]$_DFF_P_/Q
          to u_core.g_lane[1].u_eq_lane.multiply_qi[14]$_DFF_P_/D; 9 of 12918 endpoints miss
    OPEN  electrical   13 of 37 items passed
          slew/func/slow_1p08V_125C: 80 pins over; worst _166937_/A2 4.804 ns (at most 2.507)
          capacitance/func/slow_1p08V_125C: 6 pins over; worst ...r_q[9]$_DFF_P_/Q 328.3 fF (at most 300)
          fanout/func/slow_1p08V_125C: 9 pins over; worst clkbuf_0_u_core.u_est_buffer.u_ram_odd.dout_clk/X 16 (at most 8)
    OPEN  clocks       31 of 38 items passed
          port_skew/func/slow_1p08V_125C/clk: 0.53684 ns (at most 0.5), ...llr_data[17]$_DFF_PN0_/CLK at 2.74, mean 2.203
          slew/func/typ_1p20V_25C: 564.43 ps (at most 150), u_core.u_llr_tx.llr_data[16]$_DFF_PN0_/CLK; 2 of 5557 pins over
    OPEN  antenna      net21185 on Metal3 at place18360/A (ratio 413.55, at most 200.00), net18856 (360.31)
    OPEN  grid         204 supply pins are on no net of their kind: u_pad_llr_valid_delay20392/VDD ...
    OPEN  ir           the current of u_pad_llr_valid_delay20392 ... cannot be counted
    OPEN  routing      top_layer: 69 nets above Metal5: clk on TopMetal2 at 2070.000 105.000 um ...
    OPEN  equiv, rtl   [[inserted]] hold: u_core.u_clk_rst.u_scan_enable/X matches no input port,
                       INSTANCE/PIN or CELL/PIN of the final netlist

Everything else passed: bench and gatesim on the final netlist (memory BIST
on every macro included), coverage, mutants, crossings, LVS (24 of 25, the
last being a stale pending row), constraints, exceptions, SDC, hold in every
mode and corner, and the goals. Power was 103.08 mW at the typical corner
over the virus's window, pads included.

Causes and fixes, all taken into the second run:

* Setup: sign-off's slow corner takes the nominal extraction rules' capacitance
  times 1.12, and the ECO stage had repaired against the nominal SPEF with
  sizing only. The ECO now extracts at 1.12 times the capacitance and repairs
  with buffering, with global routing out of incremental mode while the
  resizer works (the short guides that stopped rebuffering with RSZ-0074).
* Slew and capacitance: the same lane-1 nets, 0.2 pF on ``sg13g2_buf_1`` and
  ``sg13g2_xnor2_1``. The ECO runs ``repair_design`` with 10% margins.
* Fanout: the tree builder gave the roots of the SRAM output registers'
  gated clocks sixteen loads. The ECO splits every clock net over eight
  loads into two buffered halves.
* Clock slew and port skew: the leaf of ``llr_data[16]`` and ``llr_data[17]``
  reached the east strip over a long wire. The ECO puts a ``sg13g2_buf_16``
  at the centre of every group of clock pins whose slow-corner edge is over
  0.25 ns.
* Grid and IR: the LLR delay cells were ``dont_touch``, which
  ``global_connect`` skips. The final stage clears it first.
* Antennas: two nets rerouted by the ECO. The ECO now repairs antennas after
  its detailed route.
* Equivalence: the hold is on an input pin of the scan-enable cell
  (``u_scan_enable/A``, its ``test_mode`` input); a run of ``equiv`` alone
  then passed 6 of 7 items, the seventh being the stale pending row.
* Routing's top layer: the 69 nets are the pad signals, whose ports are the
  bond pads on TopMetal2. The router drew no wire above Metal5 (TopMetal1
  and TopMetal2 wire length 0 um in the detailed route's report). This stays
  open as a fault of the check for a chip with its pads.
