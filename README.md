# CAMBORNE-DEMOD

CAMBORNE-DEMOD is a slot demodulator for TETRA base stations. It takes the
twelve 150 kHz TEDS QAM carriers of a slot from a front-end FPGA on a 50 MHz
sample port, stores the slot in eight 2048x64 SRAMs, estimates each carrier's
channel from its sync and pilot symbols, equalizes, derotates and demaps every
data symbol in two lanes at 87.5 MHz, and sends 4-bit LLRs to the channel
decoder on a 32-bit port with a forwarded clock. It is one flat level with its
89-pad ring in IHP SG13G2, with an SPI register port, memory BIST on all ten
macros and an IEEE 1149.1 TAP.

![Routed chip: pad ring, the two bank columns of 2048x64 SRAMs, and the lanes in the centre between the two 256x64 estimate macros](doc/layout.png)

The picture is the routed database that runs signoff-8 and release-1 judged (`make images`).

**Status: release 1.0 and release 1.1 (ECO 1) signed off.** The release
run release-1,
`signoff run signoff/camborne_demod.toml --release`, gives SIGNOFF PASS on
the layout that run signoff-8 signed, with no pending row and every
figure within its record in `runs/signoff.csv`, and every project check
passes on that layout. `make signoff` on a clean checkout rebuilds that
layout exactly and gives SIGNOFF PASS, with every project check passing
(run rebuild-1, commit `53af8de`), and did so again on a new machine
(run rebuild-2, commit `a07635c`). The figures below come from release-1
and signoff-8 on commit `a1a04e6` (`runs/release-1.rst`,
`runs/signoff-8.rst`), and rebuild-1, rebuild-2 and rebuild-3 gave the same.

ECO 1 adds the reserved-carrier marker, `ID` 0xCD02 and IDCODE version 2
to release 1.0's layout (`doc/interface.rst`, `doc/integration.rst`).
`make signoff` on a clean checkout (run rebuild-3, commit `7ca0fa6`) gives
SIGNOFF PASS on both configurations, `camborne_demod` and
`camborne_demod_eco1`, and every project check passes on both databases.
The release run release-1.1,
`signoff run signoff/camborne_demod_eco1.toml --release`, gives SIGNOFF
PASS on the same ECO database with no pending row and every figure within
its record (commit `e21f9dd`, `runs/release-1.1.rst`).

**Release 2.0, the 100 MHz grade: signed off at 10.0 ns, not yet
released.** Release 1.1's function is laid out again with `clk` and
`llr_clk` at 10.0 ns, and with the TAP's updates on the falling edge of
`tck` as IEEE 1149.1 requires (`grade100/README.rst`, *Specification*,
section The 100 MHz grade). Release 2.0 is the release that carries that
mend; releases 1.0 and 1.1 keep their TAP, whose updates act half a `tck`
period late (*Interface*, section TAP). On the grade's final database (run
g100-tap-1, commit `5e9060b`'s sources and scripts), the whole sign-off run
g100-signoff-2 (`make signoff-100`, which `make signoff-2.0` runs) gives
SIGNOFF PASS with no pending row, and every project check passes on the
database (`make g100-project-checks`). Declaring release 2.0 also needs a
whole `make signoff` on a clean checkout, with releases 1.0 and 1.1 passing
on the current scripts, and the release run; neither has been run.

![The grade's routed chip: the same die, pad ring and macro places as release 1.x](doc/layout_g100.png)

The picture is the grade's final database of run g100-tap-1 (`make g100-images`, copied to `doc/layout_g100.png`).

## Targets and measured figures

Release 1.0:

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at the slow corner (1.08 V, 125 C), 0.35 ns setup uncertainty, 5% OCV, extracted max RC | 11.428 ns, setup slack at least 0 | met in every mode and corner; worst +0.491 ns at the `llr_data[31]` port | release-1 |
| Hold, recovery, removal in every mode and corner | at least 0 | met; worst hold +0.020 ns at the fast corner (a bank 0 address register to its SRAM) | release-1 |
| Cycles between `llr_last` of consecutive carriers | at most 1,250 | 1,193 (virus run), RTL and final netlist | release-1 |
| Slot's last sample to carrier 11's `llr_last` | at most 17,500 cycles | 14,619 | release-1 |
| Sample port input delay / hold | 9 ns / 2 ns of 20 ns | met at every corner; worst setup +8.065 ns, hold +1.176 ns | release-1 |
| LLR port output delay against `llr_clk`, receiver hold 0 ns | 5 ns / 0 ns | met; worst setup +0.491 ns (slow), hold +0.644 ns (fast) | release-1 |
| TAP budgets | 40 ns | met; worst `tdo` +1.672 ns, input hold +0.086 ns | release-1 |
| Slew, load and fanout at every corner | Liberty and SDC limits | met | release-1 |
| Clock insertion, pad to register, slow corner | at most 3.5 ns | `clk` 2.683 ns, `smp_clk` 2.032 ns | `tools/clock_insertion.tcl` on signoff-8's layout |
| Clock skew, slow corner | at most 0.6 ns | `clk` 0.495 ns, `smp_clk` 0.581 ns | same |
| Port register skew (sign-off's clock check) | 0.5 ns from the port registers' mean | `clk` 0.214 ns (`llr_data[26]`), `smp_clk` 0.299 ns of its 0.6 ns | release-1 |
| Core utilization, macros included | 52% at RTL freeze | 52.8% placed, 53.7% final (fill and diodes left out) | floorplan checks |
| Static IR drop at the virus power | 1.6% (2% at 1.25 times the virus power) | VDD 3.66 mV (0.305%), VSS 3.53 mV (0.294%), fed from the twelve core pads; 0.381% at 1.25 times the load; maps below | release-1 |
| Virus power against sustained workload, final netlist | at least 1.2 times | 1.350 (virus 48.993 mW, workload 36.295 mW of core power, typical corner, extracted parasitics) | `tools/power_ratio.py` on signoff-8's layout |
| Memory BIST on every macro, final netlist | passes | passes (`test=mbist` in sign-off's gate-level run of the final netlist) | release-1 |
| Scan shift through every chain | 20 chains, all shift | 20 of 20 (lengths 260 to 261, and 384 for `smp_clk`) | `tools/scan_shift.py` on signoff-8's netlist |
| Control outputs known after reset, four-state | none unknown | none, RTL and final netlist | `tools/reset_xcheck.py` on signoff-8's netlist |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no violation | `tools/tm2_spacing.py` on signoff-8's GDS |
| Signal and clock wiring layers | Metal1 to Metal5 | no wire or via above Metal5 | `tools/signal_layers.tcl` on signoff-8's layout |
| Antennas | no violation | none | release-1 |
| DRC, the kit's deck with density | no marker | no counted marker: 591 rules and density in release-1, which leaves out the kit's extra rules at this size, and all 863 with density in signoff-8; the markers where a bond pad meets its I/O cell lie inside the kit's pad cells | release-1, signoff-8 |
| LVS | every pin and device | 24 of 24 items pass (opens, shorts, ports, devices) | release-1 |
| Mutants | 85% of 30, 70% of 20 | 28 of 30 (93.3%), 17 of 20 (85.0%) | release-1 |
| Coverage | 90% of lines and branches | 97.6% of lines, 95.5% of branches | release-1 |
| Synthesized size | the specification's 40,150 cells, ceiling 60,000 | 40,148 logic cells in unit synthesis (`runs/cell_count.rst`) | Yosys unit synthesis |
| Die | 15.55 to 15.56 mm2 | 3,944 x 3,944 um, 15.555 mm2 | floorplan |

Release 1.1 (ECO 1), runs rebuild-3 (`make signoff` on a clean clone,
whose ECO database the stage of commit `0326f59` built as run eco1-5) and
release-1.1 on that database. Its worst paths are eco1-3's line for line
(`runs/timing-eco1-3.rst`, written again from rebuild-3's reports with the
same text).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at the slow corner, every mode | slack at least 0 | met; worst +0.491 ns at the `llr_data[31]` port, +1.452 ns inside, +2.125 ns on the ECO's registers (`credit[7]`) | rebuild-3, release-1.1 |
| Hold, recovery, removal | at least 0 | met; worst hold +0.014 ns (a bank 0 address register to its SRAM) | rebuild-3, release-1.1 |
| Cycles between `llr_last` of consecutive carriers with LLRs | at most 1,250 | 1,193 (virus), 1,196 (workload) | rebuild-3 |
| A marker to the next carrier's `llr_last` | at most 1,500, stated in the interface specification | 1,473 (marker run) | rebuild-3 |
| Slot's last sample to carrier 11's `llr_last` or marker | at most 17,500 cycles | 14,619 | rebuild-3 |
| Clock insertion / skew, slow corner | 3.5 ns / 0.6 ns | `clk` 2.697 / 0.508 ns, `smp_clk` 2.032 / 0.581 ns | `make eco1-checks` in rebuild-3 |
| Scan shift | 20 chains at release 1.0's lengths | 20 of 20, lengths 260 to 384 | same |
| Equivalence with the patched RTL's synthesis | every register | 6 of 6 items | rebuild-3, release-1.1 |
| Frozen: ports, pins, pin order, outline, placement, clock tree, top metals, base layers | unchanged but for named new cells | unchanged; 27 new cells (22 muxes, 3 buffers, 2 diodes), the 136 fill cells under them and the 19 one-site fill cells beside them named as exceptions (182 changes), none moved | rebuild-3 |
| Memory BIST and every bench run on the final netlist | passes | 24 of 24 gate-level items | rebuild-3, release-1.1 |
| Antennas | no violation | no net over the ratio (diodes on the two marker nets) | rebuild-3, release-1.1 |
| Slew, load and fanout | Liberty and SDC limits, fanout 8 | met | rebuild-3, release-1.1 |
| Static IR drop at the virus power | 1.6% | VDD 3.66 mV (0.30%), VSS 3.53 mV | rebuild-3, release-1.1 |
| Virus power against the workload, final netlist | at least 1.2 times | 1.350 (49.029 mW against 36.315 mW) | `make eco1-checks` in rebuild-3 |
| Mutants, coverage, RTL match of the final netlist | 85% / 70%, 90% | 28 of 30, 17 of 20; coverage 3 of 3 items; 6 of 6 | rebuild-3, release-1.1 |
| DRC, LVS | no marker, every pin and device | LVS 24 of 24 items; no counted DRC marker with all 863 of the kit's rules and density in rebuild-3, and with the release run's rules in release-1.1 (eco1-4's pSD.b marker beside `eco1_fanout_buf_0` is closed by the gap fill) | rebuild-3, release-1.1 |

Release 2.0 (the 100 MHz grade): figures of the grade's final database (run
g100-tap-1, commit `5e9060b`) from its whole sign-off run g100-signoff-2 and
the project checks (`make g100-project-checks`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at the slow corner, every mode, `clk` at 10.0 ns | slack at least 0 | met; worst +0.047 ns in `capture` (`mbist.enable_flop` to a read-done register), +0.381 ns in `func` (bank 0 macro 2's read) | g100-signoff-2 |
| Hold, recovery, removal, every mode | at least 0 | met; worst hold +0.036 ns (`smp_rx.fifo_data[17]` to the sample FIFO, fast corner) | g100-signoff-2 |
| SRAM reads | slack at least 0 | +0.381 ns at worst (bank 0 macro 2), with no delay cell in front of the read registers | g100-signoff-2, `make g100-report-paths` |
| LLR port against `llr_clk` | 5 ns / 0 ns | setup +0.877 ns (slow), hold +0.282 ns (fast) | g100-signoff-2 |
| Sample port, TAP | 9/2 ns of 20 ns, 40 ns | sample port setup +7.430, hold +1.089 ns; `tdo` +1.397 ns, TAP input hold +0.146 ns | g100-signoff-2 |
| Clock insertion / skew, slow corner | 3.5 ns / 0.6 ns | `clk` 2.777 / 0.473 ns, `smp_clk` 1.805 / 0.407 ns | `make g100-check-clock` |
| Cycles between carriers, slot latency | at most 1,250 and 17,500 | 1,193 and 14,618 | g100-signoff-2 |
| Static IR drop at the virus power | 1.6% | VDD 0.37%, VSS 0.32% (119.94 mW on the virus run at 10 ns) | g100-signoff-2 |
| Virus power against the workload, final netlist | at least 1.2 times | 1.354 (59.189 mW against 43.718 mW of core power, typical corner, extracted parasitics) | `make g100-check-power-ratio` |
| Memory BIST and bench runs on the final netlist | passes | 24 of 24 gate-level items, `test=mbist` and the TAP's update edges among them | g100-signoff-2 |
| Mutants, coverage | 85% / 70%, 90% | 28 of 30, 17 of 20; coverage 3 of 3 items | g100-signoff-2 |
| Scan shift | 20 chains | 20 of 20, the 48 spare flops on the chains | `make g100-check-scan` |
| Spare cells | the plan's groups within reach | 48 groups, 912 cells; every control unit within 246 um of a spare mux; 24 spare muxes within 300 um of the sequencer | `make g100-check-floorplan-final` |
| Die, utilization | 15.55 to 15.56 mm2 | 15.555 mm2, 53.9% of the core with macros | g100-signoff-2, floorplan check |
| Signal layers, TopMetal2 spacing | Metal1 to Metal5; TM2.bR | met | `make g100-check-layers`, `g100-check-tm2` |
| Antennas, routing, equivalence, RTL match, crossings | no violation; proved | pass | g100-signoff-2 |
| DRC, LVS | no marker, every pin and device | no DRC marker with every rule of the kit and density; LVS 24 of 24 items | g100-signoff-2 |

The bench figures come from the sign-off's bench and goals checks: the
longest gap between carriers with LLRs (1,196) is the workload run's, the
goal figure (1,193) the virus run's.

The layout of runs signoff-8 and release-1 was first built stage by stage:
signoff-5's routed database (scripts of commit `5640e8d`), then the two
closing rounds, the final stage and the GDS of the scripts of commit
`4a3542b`. Run rebuild-1 then rebuilt it with `make signoff` from a clean
checkout of `a1a04e6` and an empty build folder. Every stage's database,
the final netlist and the final database equal the signed build's byte for
byte, the SPEF apart from its date line, and the GDS is the same layout by
KLayout's `strmcmp`. A second `make signoff` in that checkout, brought to
`53af8de` (later commits change documents only), found every stage up to
date and ran the sign-off part alone: SIGNOFF PASS with 29 checks passed,
DRC with all of the kit's rules in 8,707 s, and every project check passed
(`runs/rebuild-1.rst`). Figures of earlier runs are in their records in
`runs/`.

The 2% IR limit applies at 1.25 times the power virus's core power. Static
drop scales with current, so sign-off holds the drop to 1.6% at the virus's
own power, with the virus run as the power workload over its processing
window (`power_from_ns` to `power_to_ns`). A drop of 1.6% of 1.2 V is 19.2 mV
a rail.

![Static VDD drop at the virus load, run signoff-8: blue no drop, red the worst point (3.66 mV, in the lanes)](doc/ir_vdd.png)

The maps (`doc/ir_vdd.png`, `doc/ir_vss.png`) are drawn by `tools/ir_map.py`
from sign-off's voltage tables (`make ir-map SIGNOFF_OUT=...`).

## What is closed and what is open

### Release 1.0

Closed:
- The interface specification, the specification with its floorplan,
  clocking and budgets, the integration notes with the pinout and the spare
  cells, and the design review table (`doc/`).
- A bit-true reference model (`model/`) and a self-checking chip-level
  testbench (`tb/`) that passes on the RTL, the synthesized netlist and the
  final netlist, with reset sweeps across a sample-FIFO crossing and the
  TAP-to-core BIST request.
- The RTL (`rtl/`), frozen (below).
- The flow from synthesis to a routed, filled GDS with seal ring: pad ring,
  floorplan with the estimate pair sized for the lanes, scan replacement and
  stitching of twenty chains, spare cells, power grid, placement, clock tree
  with pad buffers, trunk repeaters and a skew step, LLR output offset,
  global and detailed routing with antenna rounds, two ECO rounds on the
  routed database, a stage that reroutes nets left open, two closing rounds
  judged on sign-off's own extraction factors, the final stage, the GDS
  finishing with seal ring and fill, and the hand-off views with their
  manifest (`flow/`, `Makefile`, `make views`).
- Sign-off: every check of run signoff-8 passes (`runs/signoff-8.rst`), and
  so does every check of the release run release-1 (`runs/release-1.rst`)
  and of `make signoff` on a clean checkout (`runs/rebuild-1.rst`, and on
  a new machine `runs/rebuild-2.rst`).
- The project's checks: chains, clock insertion and skew, scan shift,
  four-state reset run, TopMetal2 spacing, signal and clock wiring layers,
  utilization, pinout, and the virus-to-workload power ratio.
- Hand-off: the pinout, the virus-load IR maps and the timing excerpts of
  signoff-8 are committed, and `make views` wrote every view from the
  database that a clean checkout rebuilt (rebuild-1), which equals the
  signed one.

Open: no target and no check. `signoff/pending` has no row for
`camborne_demod`.

A whole `make signoff` from an empty build folder took about 7.5 hours at
eight threads on the machine of rebuild-1 (flow 4 h 52 min, sign-off 2 h 25
min, project checks 20 min). On the machine of rebuild-2 the flow took
3 h 10 min, the ECO stage with its GDS 38 min, the release 1.0 sign-off
2 h 11 min, the ECO sign-off 1 h 47 min and both sets of project checks
45 min, so a whole run there takes about 8 hours with the two sign-off runs
one after the other. In run rebuild-3, with every stage up to date, the
sign-off part took 3 h 42 min there (release 1.0 1 h 37 min, ECO 1
1 h 36 min, both sets of project checks 29 min). Its recipe calls make, so
`make -n signoff` starts the sign-off too. In rebuild-1 the flow came from a first `make signoff` in a clean
checkout, which was stopped 42 minutes into its sign-off part, and the
verdict from a second one in the same checkout.

Listed as a weakness, not a miss: `smp_clk` skew is 0.581 ns at the slow
corner, within the specification's 0.6 ns but above the 0.5 ns that the
clock tree stage aims at (`clk` is at 0.495 ns). The margin is small.

### Release 1.1 (ECO 1)

Closed:
- The interface specification of release 1.1 beside release 1.0's
  behaviour, the review rows E1 to E4 (`doc/design_review.rst`) and the
  integration notes for the marker, `ID`, IDCODE and the spare cells used.
- The RTL, model and testbench changes as patches in `eco/`, applied to a
  copy in `build/eco1/src` (`make eco-src`). The patched bench passes all
  twelve runs on the patched RTL, among them a marker run with directed
  slots and a reset sweep from a carrier's last transfer to the marker.
- The ECO stage on release 1.0's final database (`eco/eco1.tcl`, runs
  eco1-1 and eco1-2): 49 spare gates, 22 new muxes beside the sequencer's
  registers where no spare lay within 300 um, and two IDCODE cones
  exchanged. Sign-off's equivalence check finds it equal to the synthesis of
  the patched RTL, and its `frozen` check finds ports, pins, pin order,
  outline, placement, clock tree and the top metals unchanged.
- Fanout and antennas (run eco1-3): a new buffer beside the driver takes
  one scan input where the patch would give a register output a ninth
  load (three nets), and of the five nets over the antenna ratio after
  routing, lifted guides mend three and a diode beside the LLR register's
  D pin each of the two marker nets. Sign-off's `antenna` and
  `electrical` checks find no miss, and their pending rows are removed.
- The [frozen] table keeps base layers as well, with every new cell and
  the fill cells that they displace named as exceptions
  (`tools/eco_fill_names.py` lists the fill from the stage's log); the
  check passes with them and fails without them (eco1-3).
- The one-site gaps beside the new cells (eco1-4's only miss, a pSD.b
  notch beside `eco1_fanout_buf_0`): the stage fills each gap of up to
  eight sites beside a new cell (19 one-site gaps, `eco1_fill_*`, named in
  [frozen]; run eco1-5), and DRC with all of the kit's rules finds no
  counted marker on the database that it builds (rebuild-3).
- Sign-off: `make signoff` on a clean checkout gives SIGNOFF PASS on
  `camborne_demod_eco1` (30 checks) and on `camborne_demod` (29 checks),
  one after the other, and every project check passes on both databases
  (clock insertion and skew, scan shift through the 20 chains at release
  1.0's lengths, four-state reset run, TopMetal2 spacing, utilization,
  signal layers, power ratio; run rebuild-3, `runs/rebuild-3.rst`). The
  release run release-1.1 passes with the release bars
  (`runs/release-1.1.rst`).
- `make views` also writes release 1.1's hand-off views
  (`build/eco1/handoff/`); in the clone of rebuild-3 it wrote all fourteen
  from the signed ECO database, with a manifest that names release-1.1.
  `eco1-views` writes them again when the manifest's database checksum is
  not the ECO database's.

Open: no target and no check. `signoff/pending` is empty.

Listed as a weakness: the testbench does not catch the marker sent during a
core-side reset's first cycle (a probe that drops `port_clear` from the
marker's condition passes every run), because in zero-delay simulation the
reset clears the output registers on the same edge. Only the timing of the
reset, not a test, shows that the condition is needed.

Listed but not pending, since the mutant check passes: two survivors of the
30 mutants and three of the 20 control mutants. From the RTL none changes
the pins beyond what the interface specification allows (`tb/README.rst`),
so no test written from it can catch them.

### Release 2.0 (the 100 MHz grade)

Closed:
- The grade's locked limits (`signoff/camborne_demod_100.limits.toml`) and
  its configuration `signoff/camborne_demod_100.toml`, whose modes read
  release 1.x's constraints with `CORE_PERIOD_NS` at 10.0.
- The constraints take the core period from one variable, the bounds of one
  core period on `rst_n`, `trst_n` and `spi_miso` included (review row G4).
  An early sign-off run of release 1.0 on these files reads the same
  effective SDC as rebuild-3 in every mode and corner, apart from the
  propagated-clock lines that an early run leaves out.
- The grade's frame: design file (`grade100/design.json`), flow settings
  (`flow/config_100.mk`, `flow/stages_100.mk`, and `flow/eco_100.mk` for the
  rounds on the routed database), `make g100-TARGET` at seven threads, `make
  signoff-1.0`, `signoff-1.1`, `signoff-2.0`, and the CI steps. Each shared
  stage script keeps release 1.x's behaviour by default: release 1.0 and
  ECO 1 rebuilt from placement on commit `1dcb98a` (run g4-rebuild-1), and
  release 1.0 rebuilt from scan stitching on commits `b470936` and
  `da0d1f0` and its ECO rounds again on `750ca3e`, whose scripts built the
  grade's database (run g4-rebuild-2), give final netlists and databases
  byte-equal to rebuild-3's and GDS equal in content.
- The TAP's updates on the falling edge of `tck` and one register for the
  `EXTEST` select (`grade100/rtl.patch`), with the bench's checks of the
  pads 5 ns after the falling edge in Update-IR and Update-DR and with
  `tck` stopped in Test-Logic-Reset (`grade100/tb.patch`; all seven fail on
  release 1.1's TAP), and the marker run's `MBIST` figure from the
  specification. The grade's pending rows for the marker run are gone.
- The grade's layout at 10.0 ns, laid out once more from synthesis with the
  mend (run g100-tap-1; the flow settings of runs g100-place-1 to
  g100-eco-2 unchanged): register to register +1.227 ns after the tree, so
  no pipeline change; the SRAM clocks tapped nearer the pad, so the reads
  close (+0.381 ns at worst) with no delay in front of the read registers;
  `clk`'s insertion and skew 2.777 and 0.473 ns; the LLR port with its tap
  on the leaf next to its pad, a `sg13g2_buf_16` in front of every pad and
  three delay cells a data pad (+0.877 ns setup at the slow corner,
  +0.282 ns hold at the fast corner); spare groups with six muxes, a diode
  and a scan flop on the chains, every control unit within 246 um of a
  spare mux.
- Sign-off of that database: SIGNOFF PASS in run g100-signoff-2
  (`runs/timing-g100-signoff-2.rst`, figures recorded in
  `runs/signoff.csv`), and every project check.

Open:
- Release 2.0 is not declared: a whole `make signoff` on a clean checkout,
  with `make signoff-1.0` and `signoff-1.1` on the current scripts, and the
  release run `signoff run signoff/camborne_demod_100.toml --release` have
  not been run.
- Review rows G1 to G5 (`doc/design_review.rst`) stay open for that whole
  run.

Where each check of the grade runs:

| Check | Where |
|---|---|
| sign-off `lock`, `design`, `bench` | `.ci/run` at every landing, and `make signoff-2.0` |
| sign-off `sdc`, `constrained`, `exceptions` (early, on the stitched placement) | `.ci/run` (`--early build/g100/3_5_scan.odb`) |
| flow through synthesis, placement and scan stitching at 10.0 ns | `.ci/run` (`make g100-scan`) |
| every other sign-off check (mutants, coverage, gate-level runs, equivalence, timing in every mode and corner, layout, power, IR, DRC, LVS, goals) | `make signoff-2.0` (`signoff run signoff/camborne_demod_100.toml`) |
| floorplan, chains, spare count and reach, pinout | `.ci/run` on the stitched placement (`make g100-check-floorplan`), and `make g100-project-checks` on the final database |
| clock insertion and skew, scan shift, four-state reset run, TopMetal2 spacing, signal layers, power ratio | `make g100-project-checks`, run by `make signoff-2.0` |

## Release 1.0

Release 1.0 is commit `a1a04e6`: its RTL, constraints and flow scripts, and
the layout that they build, which run signoff-8 signed off and the release
run release-1 passed with the release bars. A clean checkout of it
rebuilds that layout exactly, `make signoff` there gives SIGNOFF PASS with
every project check passing (run rebuild-1), and `make views` there wrote
every hand-off view from the rebuilt database. Later commits add ECO 1
beside it (`eco/`, its make targets and sign-off configuration, the
sign-off settings that both configurations share, and a design option of
the power-ratio check) and change none of release 1.0's RTL, model, bench,
constraints or flow scripts. A clean checkout of commit `8dd3e0d`
synthesized release 1.0 to the same `1_synth.v` and `1_synth.odb`, byte for
byte, as rebuild-1, and the content stamps of every later stage are those of
rebuild-1, so `make` redoes none of them. On a new machine, whose build
folder started empty, a clean clone of `6ceca48` rebuilt release 1.0 in
3 h 10 min at eight threads, with the stage figures of the signed build's
records, and its `make signoff` gave SIGNOFF PASS on that database with the
signed figures and every project check passing (run rebuild-2, whose record
lists each stage database's sha256 for later comparison).

## Release 1.1

Release 1.1 is commit `e21f9dd`: release 1.0 with ECO 1, whose RTL, model
and bench patches, stage scripts and sign-off configuration are in `eco/`
and `signoff/camborne_demod_eco1.toml`, and the ECO database that `make`
builds from release 1.0's final database with them. Run rebuild-3 judged
that database in a clean clone's `make signoff` (SIGNOFF PASS on both
configurations, every project check passing on both databases), and the
release run release-1.1 passed with the release bars, with no pending row
and every figure within rebuild-3's record in `runs/signoff.csv`. The ECO
files have not changed since commit `0326f59`, which built that database
(run eco1-5); later commits change documents, the pending list and the
hand-off views' make rules. Release 1.0 stays buildable beside it:
release 1.1 edits none of release 1.0's RTL, model, bench, constraints or
flow scripts, and rebuild-3 found every release 1.0 stage up to date and
signed release 1.0 again with its figures.

## RTL freeze

The RTL was frozen at the RTL of commit `4d93e61`. One change followed, with
its reason in the commit: each lane registers its own copy of the carrier's
modulation code (commit `176530c`, for signoff-4's worst setup path). From
here an RTL change needs a reason from a report, a review row or a failing
test, written in its commit. Release 2.0 adds one, a patch on release 1.1's
copy: the TAP's instruction, mode registers, input hold and update stages
load on the falling edge of `tck` in their state, and one register selects
`EXTEST` (`grade100/rtl.patch`, for the tap run's checks of IEEE 1149.1's
update edges in `grade100/tb.patch`, which fail on release 1.1's TAP).
Coverage (90% of lines and branches) runs in CI.

## Building and testing

Tools the project needs, as installed on the machine: the `signoff` command
(the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys
(`read_slang` built in), Verilator 5, Icarus Verilog, KLayout with its Python
module (`$PYTHON_EXE`) and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The landing test: `signoff run signoff/camborne_demod.toml --only lock,design,bench,mutants,coverage`, `make ci-flow`, the early sign-off run on the stitched placed database, the floorplan and scan check, ECO 1's lock, design and bench groups on the patched copy (`signoff run signoff/camborne_demod_eco1.toml --only lock,design,bench`), and the 100 MHz grade's lock, design and bench groups, its flow through global placement and scan stitching at 10.0 ns (`make g100-scan`), the early sign-off run on that database and its floorplan check (`make g100-check-floorplan`). It prints `N passed, N failed`. ECO 1's mutants and coverage run in `make signoff`, in the whole run of its configuration. |
| `make synth`, `floorplan`, `place`, `scan`, `cts`, `grt`, `route`, `eco`, `close`, `final` | The flow's stages, each saving a database under `build/flow/`; a stage is redone when the content of its inputs changes. `eco` runs two rounds of repair on extracted parasitics (`5_3_eco.odb`, `5_4_eco.odb`) and reroutes any net that extraction finds open (`5_5_opens.odb`). `close` runs two closing rounds (`5_6_close.odb`, `5_7_close.odb`) that judge the routed layout on its extraction at sign-off's slow and fast factors and make only the changes that it asks for (`runs/close-1.rst`). |
| `make build/flow/6_final.gds`, `make gds` | The GDS: the stock merge, then the seal ring and fill (`flow/scripts/finish_gds.sh`); `make g100-gds` builds the grade's. |
| `make views` | Hand-off views of release 1.0 in `build/flow/handoff/`, of release 1.1 (the ECO database) in `build/eco1/handoff/` and of release 2.0 (the grade) in `build/g100/handoff/` (`make g100-handoff`; `G100_HANDOFF_RUN` names its run, `VIEWS_G100=` leaves it out): GDS, LEF, Liberty and SPEF at the slow, typical and fast corners (one session each), netlist, the SDC of every mode, the scan chain list, and a manifest with the commit and each view's checksum. `HANDOFF_RUN` and `ECO1_HANDOFF_RUN` name the runs that the two manifests give; `make views VIEWS_ECO1=` writes release 1.0's alone. |
| `make signoff` | Rebuilds release 1.0 to GDS and applies ECO 1, runs `signoff run ... --record` on `signoff/camborne_demod.toml` and then on `signoff/camborne_demod_eco1.toml` (`make signoff-release`, `make signoff-eco1`; figures into `runs/signoff.csv`, logs in `build/signoff_*.log`), then the project's own checks on both databases (`project-checks`, `eco1-checks`), and fails if any fails. The two runs are not run side by side because each holds about 20 GB at its peak. |
| `make eco-src`, `make build/eco1/synth/1_synth.v` | Release 1.0's RTL, model and bench with the patches of `eco/` applied, in `build/eco1/src`, and that RTL synthesized alone: the netlist that the ECO database must equal. |
| `make eco1`, `make eco1-final`, `make build/eco1/6_final.gds` | The ECO stage on release 1.0's `6_final.odb` (`build/eco1/6_eco.odb`, with its patch list in `build/eco1/reports/eco1_patch.txt`), its final views and extraction, and its GDS with seal ring and fill. |
| `make eco1-checks` | The project's checks on the ECO database, with the patched bench for the power ratio. |
| `make project-checks` | The project's checks on the final layout: floorplan and chains (`check-floorplan-final`), clock insertion and skew (`check-clock`), scan shift through every chain (`check-scan`), four-state reset run in Icarus (`check-xprop`), TopMetal2 spacing (`check-tm2`), virus-to-workload power ratio (`check-power-ratio`), signal and clock wiring on Metal1 to Metal5 (`check-layers`, seen to fail on bad copies of the database by `make test-layers`). |
| `make report-llr-port` | LLR port timing one corner at a time after the clock tree. |
| `make report-paths REPORT_DB=...` | Worst paths by kind on a stage's database (`tools/path_report.tcl`): register to register, SRAM read and each macro's read, input setup and input hold, recovery, the clk registers' arrival spread; into `reports/paths_STAGE.txt`. |
| `make g100-TARGET` | Any target above on the 100 MHz grade: its folder `build/g100`, design file `grade100/design.json`, flow settings `flow/config_100.mk` and `flow/stages_100.mk`, and `CORE_PERIOD_NS=10.0`, at seven threads (`make g100-place`, `g100-cts`, `g100-final`, `g100-project-checks`, `g100-views`, `g100-report-paths` and so on). `make g100-src` copies release 1.1's patched sources into `build/g100/src` with any `grade100/*.patch`. |
| `make signoff-1.0`, `signoff-1.1`, `signoff-2.0` | One release each: its sign-off (`signoff-release`, `signoff-eco1`, `signoff-100`) and its project checks. `make signoff` runs the three in turn; each takes a working session of its own on this machine. |
| `make images`, `make image-place` | The layout picture of the final database, and the placed picture of the stitched placement. |
| `make pinout`, `make test-pinout` | The pinout document from the final database, and its comparison seen to fail on a changed copy. |
| `make ir-map`, `make timing-excerpts` | The VDD and VSS drop maps and the timing excerpts of a sign-off run (`SIGNOFF_OUT=...`, and `SIGNOFF_CONFIG=signoff/camborne_demod_eco1.toml` for a run of ECO 1). |

`build/` is not committed; make it a link to a folder outside the checkout
if you like, and every result is rebuilt from committed files. The project's
SDC does not limit clock-path slew (`set_max_transition -clock_path`), so no
own clock-slew script runs; sign-off's own clock-slew limit applies.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | interface specification, specification, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-true reference model |
| `tb/` | chip-level testbench, and the benches of the scan, reset and power checks |
| `tests/cases/` | the model's self-test and the bad inputs that each project check is seen to fail on |
| `constraints/` | SDC by mode, and the flow's own |
| `flow/` | ORFS configuration and the project's own OpenROAD and KLayout stages |
| `signoff/` | sign-off configurations of release 1.0, ECO 1 and the 100 MHz grade with their shared settings, the specification's locked limits, the pending list |
| `eco/` | ECO 1: the RTL, model and bench patches, the patched design file, and the ECO stage's scripts |
| `grade100/` | the 100 MHz grade: its design file and notes |
| `runs/` | the run table and a record of each decisive run |
| `tools/` | project checks and the phasor table generator |
