signoff-2: sign-off after the second ECO
========================================

The ECO stage now extracts at 1.12 times the nominal capacitance, splits the
clock nets over eight loads, buffers slow clock leaves locally, and repairs
with buffering (``runs/signoff-1.rst``). It found the routed layout at
-2.331 ns, split nine clock nets, buffered three clock leaves, inserted 28
buffers for slew, load and fanout and 19 for hold, and sized seven cells. 368
nets were rerouted with fresh guides, and three antenna rounds added 48, 3
and 10 diodes until none was left. The final stage read +0.509 ns setup and
+0.029 ns hold on its own nominal extraction.

The sign-off command then ran every check but ``drc`` on this layout::

    OPEN  slack        81 of 84 items passed
          setup/func/slow_1p08V_125C: -0.15942 ns, u_core.g_lane[1].u_eq_lane.h_q[1]$_DFF_P_/Q
          to u_core.g_lane[1].u_eq_lane.multiply_qi[14]$_DFF_P_/D; 1 of 12918 endpoints miss
    OPEN  electrical   25 of 37 items passed
          slew/func/slow_1p08V_125C: 45 pins over; worst ...g_integrator[5].value[11]$_DFF_PN0_/D 3.293 ns (at most 2.507)
          capacitance/func/slow_1p08V_125C: 3 pins over; worst place15545/X 608 fF (at most 600)
          slew/func/typ_1p20V_25C: 2 pins over; worst ...u_ram_odd.u_macro/A_DIN[35] 0.5638 ns (at most 0.476)
    OPEN  clocks       34 of 38 items passed
          slew/func/typ_1p20V_25C: 189.94 ps (at most 150), u_core.u_llr_tx.llr_data[15]$_DFF_PN0_/CLK
    OPEN  parasitics   2 of 59427 loaded nets have no or partial parasitics: net18871, net18880

=====================================  =================  =================
Item                                   signoff-1          signoff-2
=====================================  =================  =================
worst setup, slow corner               -1.078 ns (9)      -0.159 ns (1)
slew over, slow corner                 80 pins            45 pins
load over, slow corner                 6 pins             3 pins
fanout over                            9 pins             0
clock-pin slew over, typical           2 pins, 564 ps     1 pin, 190 ps
port skew at the LLR registers         0.537 ns (limit    passes
                                       0.5)
antenna violations                     2 nets             0
unconnected supply pins                204                0
``clk`` skew (project script)          0.801 ns           0.645 ns
``clk`` insertion (project script)     2.760 ns           2.605 ns
=====================================  =================  =================

The setup endpoint and most of the slew misses are in lane 1's multiplier,
which placement put in a column 65 um wide beside bank 1, and in the phase
tracker's integrator file. The two nets with partial parasitics lie in the
same column. What remains is placement work: a region for each lane between
the estimate macros, as the floorplan plans, would shorten these nets. The
early ``clk`` registers are four that the tree builder hung on leaf nets of
level-6 buffers near the root (1.96 to 2.00 ns against a latest of 2.60 ns);
a delay buffer in front of each would bring the skew under 0.6 ns.

DRC did not finish: on the first routed GDS the kit's deck with density on
ran for more than two hours in a run of its own, and it has not been started
on this layout.

Mutant survivors
----------------

Two survivors of the first mutant run were killed by new bench checks (the
scan enable's ``smp_start`` input in the TAP run, and a late SPI edge after
``spi_cs_n`` rises in the SPI run). Five stay, each worked through at the
pads:

* read-pointer synchronizer ``stage[0]`` inverted: it changes the FIFO's full
  flag only with the writer 15 or 17 entries ahead, and the reader, faster
  than the writer, leaves at most about five entries outstanding;
* ``restart`` stuck at 0 in the estimator's ``ls_valid``: when a read starts
  the estimator has been idle since the last release, so both load 0;
* ``est_bist_men`` stuck at 1: the macros ignore the BIST port in functional
  mode, every estimate word is written before it is read after a test, and
  the two-cycle enable rule it breaks is checked only by the wrapper's
  assertion, which mutant runs leave out;
* ``ren`` stuck at 1 in an SRAM wrapper's ``read_done``: the output register
  also reloads on writes, but the macro's output changes only on reads;
* ``read_flags_at_write[1]`` stuck at 0 in the FIFO's ``write_busy``: the
  write side accepts its first transfer three ``smp_clk`` edges after a
  release instead of five or six, which the interface specification allows,
  since it bounds that time only from above.

Later items of the same run: gate-level simulation of the final netlist
passed every bench run (memory BIST on all ten macros included), mutants 28
of 30 and 17 of 20, power passed, and static IR drop passed at 3.89 mV (0.32%)
on VDD and 3.63 mV (0.30%) on VSS against 19.2 mV, fed only over the twelve
core pads' TopMetal2 pins. The routing check found two signal nets open at
one lane-1 gate (``net18880`` and ``net18871`` at ``_117057_``), which the
first routed layout did not have: the ECO's fresh global route left their
guides short, the same nets on which rebuffering had stopped with RSZ-0074.
LVS and the record row had not finished when the session ended.

The project's power-ratio script read 49.962 mW of core power for the virus
and 36.820 mW for the workload on this netlist, a ratio of 1.357.
