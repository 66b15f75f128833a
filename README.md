# CAMBORNE-DEMOD

CAMBORNE-DEMOD is a slot demodulator for TETRA base stations. It takes the
twelve 150 kHz TEDS QAM carriers of a slot from a front-end FPGA on a 50 MHz
sample port, stores the slot in eight 2048x64 SRAMs, estimates each carrier's
channel from its sync and pilot symbols, equalizes, derotates and demaps every
data symbol in two lanes at 87.5 MHz, and sends 4-bit LLRs to the channel
decoder on a 32-bit port with a forwarded clock. It is one flat level with its
89-pad ring in IHP SG13G2, with an SPI register port, memory BIST on all ten
macros and an IEEE 1149.1 TAP.

![Routed chip: pad ring, the two bank columns of 2048x64 SRAMs, the 256x64 estimate pair and the lanes in the centre](doc/layout.png)

The picture is the routed database of run signoff-2 (`make images`).

**Status: not signed off.** The flow runs from RTL to a routed, filled GDS
with seal ring, and the sign-off command has run on it in every mode and
corner (run signoff-2, `runs/signoff-2.rst`). SIGNOFF PASS is not reached:
the open items are listed below and in `signoff/pending`. The RTL is frozen.

## Targets and measured figures

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at the slow corner (1.08 V, 125 C), 0.35 ns setup uncertainty, 5% OCV, extracted max RC | 11.428 ns, setup slack at least 0 | -0.159 ns on one endpoint (lane 1 multiplier) in func, mbist and capture; shift passes | signoff-2 |
| Hold, recovery, removal in every mode at the slow and fast corners | at least 0 | +0.027 ns worst hold (signoff-1); every hold, recovery and removal item passes | signoff-2 |
| Cycles between `llr_last` of consecutive carriers | at most 1,250 | 1,193 (virus run), RTL and final netlist | signoff-2 |
| Slot's last sample to carrier 11's `llr_last` | at most 17,500 cycles | 14,619 | signoff-2 |
| Sample port input delay / hold | 9 ns / 2 ns of 20 ns | met at every corner | signoff-2 |
| LLR port output delay against `llr_clk`, receiver hold 0 ns | 5 ns / 0 ns | setup slack 1.439 ns (slow), data 0.476 ns after `llr_clk` at the fast corner and 1.796 ns at the slow one | signoff-2, `flow/scripts/llr_port.tcl` |
| TAP budgets | 40 ns | met | signoff-2 |
| Clock insertion, pad to register, slow corner | at most 3.5 ns | `clk` 2.605 ns, `smp_clk` 1.777 ns | `tools/clock_insertion.tcl` on signoff-2's layout |
| Clock skew, slow corner | at most 0.6 ns | `clk` 0.645 ns (missed), `smp_clk` 0.443 ns | same |
| Core utilization, macros included | 52% at RTL freeze | 52.7% placed, 53.6% final (fill and diodes left out) | floorplan checks |
| Static IR drop at the virus power | 1.6% (2% at 1.25 times the virus power) | VDD 3.89 mV (0.324%), VSS 3.63 mV (0.303%), fed from the twelve core pads; map below | signoff-2 |
| Virus power against sustained workload, final netlist | at least 1.2 times | 1.357 (virus 49.962 mW, workload 36.820 mW of core power, typical corner, extracted parasitics) | `tools/power_ratio.py` |
| Memory BIST on every macro, final netlist | passes | passes (`test=mbist` in sign-off's gate-level run of the final netlist) | signoff-2 |
| Scan shift through every chain | 20 chains, all shift | 20 of 20 (lengths 260 to 261, and 384 for `smp_clk`) | `tools/scan_shift.py` on signoff-2's netlist |
| Control outputs known after reset, four-state | none unknown | none, RTL and final netlist | `tools/reset_xcheck.py` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | 0 violations in 346 shapes | `tools/tm2_spacing.py` on signoff-2's GDS |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 17 of 20 | signoff-2 |
| Coverage | 90% of lines and branches | 97.6% of lines, 95.5% of branches | signoff-2 |
| Synthesized size | about 30,000 cells | 40,148 logic cells (`runs/cell_count.rst`) | Yosys unit synthesis |

Run signoff-2 is `signoff run` with every check but `drc`, on the layout that
`make` builds from commit `8cd8246` (`runs/signoff-2.rst`). The figures of the
project's own scripts are from the same layout.

The 2% IR limit applies at 1.25 times the power virus's core power. Static
drop scales with current, so sign-off holds the drop to 1.6% at the virus's
own power, with the virus run as the power workload over its processing
window (`power_from_ns` to `power_to_ns`). A drop of 1.6% of 1.2 V is 19.2 mV
a rail.

![Static VDD drop at the virus load, run signoff-2: blue no drop, red the worst point (3.89 mV), in the lanes between the estimate macros](doc/ir_vdd.png)

The map is drawn by `tools/ir_map.py` from sign-off's voltage table
(`make ir-map SIGNOFF_OUT=...`).

## What is closed and what is open

Closed:
- The interface specification, the specification with its floorplan,
  clocking and budgets, the integration notes and the design review table
  (`doc/`), with each serious row's run and result.
- A bit-true reference model (`model/`) and a self-checking chip-level
  testbench (`tb/`) that passes on the RTL, the synthesized netlist and the
  final netlist.
- The RTL (`rtl/`), frozen (below).
- The flow from synthesis to a routed, filled GDS with seal ring: pad ring,
  floorplan, scan replacement and stitching of twenty chains, power grid,
  placement, clock tree with pad buffers and trunk repeaters, LLR output
  offset, global and detailed routing with antenna repair, an ECO stage on
  the routed database, the final stage, the GDS finishing and the hand-off
  views (`flow/`, `Makefile`).
- In sign-off: lock, design, bench, gate-level simulation of the synthesized
  and final netlists, coverage, mutants, size, equivalence and RTL match with
  the scan enable held, structure, crossings, placement, macros, grid,
  antennas, power, static IR drop, corners, constraints, exceptions, SDC and
  goals (run signoff-2; LVS in signoff-1).
- The project's checks: chains, scan shift, four-state reset run, TopMetal2
  spacing, utilization, clock insertion, and the virus-to-workload power
  ratio.

Open (each in `signoff/pending` with its figure):
- Setup misses by 0.159 ns on one lane-1 endpoint at the slow corner. The
  lane was placed in a narrow column beside bank 1, and its multiplier nets
  carry up to 0.2 pF; slew and load limits are over on 45 and 3 pins there
  and in the phase tracker, and two SRAM data inputs are 88 ps over their
  slew limit at the typical corner.
- `clk` skew is 0.645 ns against 0.6, and one LLR output register's clock
  pin has a 190 ps edge against 150 ps at the typical corner.
- Two nets at one lane-1 gate (`net18871`, `net18880`) are open after the
  ECO's reroute, so sign-off's routing check finds them open and its
  extraction partial. The first routed layout had no open; the ECO's fresh
  global route left these two nets' guides short.
- LVS passed on the first routed layout (signoff-1) and had not finished on
  the second when the session ended; the record row of `runs/signoff.csv`
  was not written for the same reason.
- Sign-off's DRC with density did not finish within the session, so DRC is
  not signed off.
- Routing's top-layer item counts the pad signals' bond-pad ports on
  TopMetal2 as nets above Metal5 (a fault of the check for a chip with its
  pads; the router itself drew nothing above Metal5).
- The design is about a third over its planned size, almost all of it in the
  two lanes (`runs/cell_count.rst`).
- Mutant survivors with no test (argued in `tb/README.rst` terms in
  `runs/signoff-2.rst`): the sample FIFO's read-pointer synchronizer and its
  write-side busy flag, the estimator's restart of its sample pipeline, the
  estimate macros' BIST memory enable and an SRAM wrapper's read flag.

## RTL freeze

The RTL is frozen at the RTL of commit `4d93e61` (unchanged since), declared
with the commit that carries this line. From here an RTL change needs a
reason from a report, a review row or a failing test, written in its commit.
Coverage (90% of lines and branches) runs in CI.

## Building and testing

Tools the project needs, as installed on the machine: the `signoff` command
(the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys
(`read_slang` built in), Verilator 5, Icarus Verilog, KLayout with its Python
module (`$PYTHON_EXE`) and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The landing test: `signoff run signoff/camborne_demod.toml --only lock,design,bench,mutants,coverage`, `make ci-flow`, the early sign-off run on the stitched placed database and the floorplan and scan check. It prints `N passed, N failed`. |
| `make synth`, `floorplan`, `place`, `scan`, `cts`, `grt`, `route`, `eco`, `final` | The flow's stages, each saving a database under `build/flow/`; a stage is redone when the content of its inputs changes. |
| `make build/flow/6_final.gds` | The GDS: the stock merge, then the seal ring and fill (`flow/scripts/finish_gds.sh`). |
| `make views` | Hand-off views in `build/flow/handoff/`: GDS, LEF, Liberty at the slow, typical and fast corners (one session each), netlist, SPEF and the functional SDC. |
| `make signoff` | Rebuilds everything to GDS, runs `signoff run signoff/camborne_demod.toml`, then the project's own checks (`project-checks`), and fails if any fails. |
| `make project-checks` | The project's checks on the final layout: floorplan and chains (`check-floorplan-final`), clock insertion and skew (`check-clock`), scan shift through every chain (`check-scan`), four-state reset run in Icarus (`check-xprop`), TopMetal2 spacing (`check-tm2`), virus-to-workload power ratio (`check-power-ratio`). |
| `make report-llr-port` | LLR port timing one corner at a time after the clock tree. |
| `make images` | The layout picture of the final database. |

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
| `signoff/` | sign-off configuration, the specification's locked limits, the pending list |
| `runs/` | the run table and a record of each decisive run |
| `tools/` | project checks and the phasor table generator |
