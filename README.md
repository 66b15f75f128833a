# CAMBORNE-DEMOD

CAMBORNE-DEMOD is a slot demodulator for TETRA base stations. It takes the
twelve 150 kHz TEDS QAM carriers of a slot from a front-end FPGA on a 50 MHz
sample port, stores the slot in eight 2048x64 SRAMs, estimates each carrier's
channel from its sync and pilot symbols, equalizes, derotates and demaps every
data symbol in two lanes, and sends 4-bit LLRs to the channel decoder on a
32-bit port with a forwarded clock. It is one flat level with its 89-pad ring
in IHP SG13G2, with an SPI register port, memory BIST on all ten macros and an
IEEE 1149.1 TAP.

![Routed chip: pad ring, the two bank columns of 2048x64 SRAMs, and the lanes in the centre between the two 256x64 estimate macros](doc/layout_g100.png)

The picture is the final database of run g100-tap-1 (`make g100-images`).

## Status

The chip handed over is **release 2.0**: the demodulator with the
reserved-carrier marker (`ID` 0xCD02, IDCODE 0x2CD3D001), closed with `clk`
and `llr_clk` at 10.0 ns (100 MHz) and so also at the line card's 87.5 MHz,
with the TAP's updates on the falling edge of `tck` and one register for the
`EXTEST` select, as IEEE 1149.1 requires (*Specification*, section The 100
MHz grade; `grade100/README.rst`). It replaces releases 1.0 and 1.1,
which are withdrawn (below).

**Release 2.0 is signed off and released.** Its final database (run
g100-tap-1) was signed off by the whole sign-off run g100-signoff-2, and
the release run g100-release-1, `signoff run
signoff/camborne_demod_100.toml --release`, gives SIGNOFF PASS on it with
no pending row and every figure within its record in `runs/signoff.csv`
(commit `69bf75d`, `runs/g100-release-1.rst`). Every project check passes
on that database (`make g100-project-checks`). A clean clone with an empty build folder rebuilt a final database and
netlist equal to g100-tap-1's byte for byte and the same GDS layout, and
`make signoff SIGNOFF_FLAGS=--release` there (commit `69bf75d`) gave
SIGNOFF PASS with every project check passing (`runs/g100-release-1.rst`).
A whole `make signoff` from an empty build folder took 3 h 11 min of flow
at seven threads and 1 h 13 min of sign-off and project checks on this
machine, beside other runs.

## Targets and measured figures

Figures of the final database of run g100-tap-1, from its whole sign-off
run g100-signoff-2 (`make signoff-100`, commit `093f219`'s scripts and
sources) and the project checks (`make g100-project-checks`). The release
run g100-release-1 and the clean rebuild's `make signoff` gave the same
figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at the slow corner (1.08 V, 125 C), 0.35 ns uncertainty, 5% OCV, extracted max RC, every mode, `clk` at 10.0 ns | slack at least 0 | met; worst +0.047 ns in `capture` (`mbist.enable_flop` to a read-done register), +0.381 ns in `func` (bank 0 macro 2's read) | g100-signoff-2 |
| Hold, recovery, removal, every mode and corner | at least 0 | met; worst hold +0.036 ns (`smp_rx.fifo_data[17]` to the sample FIFO, fast corner) | g100-signoff-2 |
| Cycles between `llr_last` of consecutive carriers with LLRs | at most 1,250 | 1,193 (virus run), 1,196 (workload run) | g100-signoff-2 |
| A marker to the next carrier's `llr_last` | at most 1,500, stated in the interface specification | 1,473 (marker run) | g100-signoff-2 |
| Slot's last sample to carrier 11's `llr_last` or marker | at most 17,500 cycles | 14,618 | g100-signoff-2 |
| Sample port input delay / hold | 9 ns / 2 ns of 20 ns | setup +7.430 ns, hold +1.089 ns (slow); +9.178, +1.508 ns (fast) | g100-signoff-2 |
| LLR port output delay against `llr_clk`, receiver hold 0 ns | 5 ns / 0 ns | setup +0.877 ns (slow), hold +0.282 ns (fast) | g100-signoff-2 |
| TAP budgets | 40 ns | `tdo` +1.397 ns, input hold +0.146 ns | g100-signoff-2 |
| Clock insertion, pad to register, slow corner | at most 3.5 ns | `clk` 2.777 ns, `smp_clk` 1.805 ns | `make g100-check-clock` |
| Clock skew, slow corner | at most 0.6 ns | `clk` 0.473 ns, `smp_clk` 0.407 ns | same |
| Port register skew (sign-off's clock check) | 0.5 ns from the port registers' mean | `clk` 0.299 ns (`llr_data[0]`), `smp_clk` 0.303 ns of its 0.6 ns | g100-signoff-2 |
| Slew, load and fanout at every corner | Liberty and SDC limits, fanout 8 | met; clock slew 123.2 ps at most | g100-signoff-2 |
| Static IR drop at the virus power | 1.6% (2% at 1.25 times the virus power) | VDD 4.49 mV (0.374%), VSS 3.83 mV (0.319%), fed from the twelve core pads, with 119.94 mW on the virus run at 100 MHz; 0.467% at 1.25 times the load; maps in the integration notes | g100-signoff-2 |
| Virus power against sustained workload, final netlist | at least 1.2 times | 1.354 (59.189 mW against 43.718 mW of core power, typical corner, extracted parasitics) | `make g100-check-power-ratio` |
| Memory BIST and every bench run on the final netlist | passes | 24 of 24 gate-level items, `test=mbist` and the TAP's update edges among them | g100-signoff-2 |
| Scan shift through every chain | 20 chains, all shift | 20 of 20 (lengths 263 to 264, and 384 for `smp_clk`), the 48 spare flops on the chains | `make g100-check-scan` |
| Control outputs known after reset, four-state | none unknown | none, RTL and final netlist | `make g100-check-xprop` |
| Spare cells | the plan's groups within reach | 48 groups, 912 cells; every control unit within 246 um of a spare mux; 24 spare muxes within 300 um of the sequencer | `make g100-check-floorplan-final` |
| TopMetal2 spacing (TM2.bR), signal layers | 5 um beside lines over 5 um wide; Metal1 to Metal5 | met | `make g100-check-tm2`, `g100-check-layers` |
| Antennas, routing, equivalence, RTL match, crossings | no violation; proved | pass | g100-signoff-2 |
| DRC, the kit's deck with density | no marker | no marker with every rule of the kit and density | g100-signoff-2 |
| LVS | every pin and device | 24 of 24 items | g100-signoff-2 |
| Mutants | 85% of 30, 70% of 20 | 28 of 30 (93.3%), 17 of 20 (85.0%) | g100-signoff-2 |
| Coverage | 90% of lines and branches | 97.6% of lines, 95.5% of branches | g100-signoff-2 |
| Synthesized size | the specification's 40,150 cells, ceiling 60,000 | 45,348 logic cells (90,314 with ABC's buffers) | g100-signoff-2 |
| Core utilization, macros included | 52% at RTL freeze | 53.0% placed, 53.9% final | floorplan checks |
| Die | 15.55 to 15.56 mm2 | 3,944 x 3,944 um, 15.555 mm2 | g100-signoff-2 |

The 2% IR limit applies at 1.25 times the power virus's core power. Static
drop scales with current, so sign-off holds the drop to 1.6% at the virus's
own power, with the virus run as the power workload over its processing
window. The maps (`doc/ir_vdd.png`, `doc/ir_vss.png`) are drawn by
`tools/ir_map.py` from sign-off's voltage tables (`make ir-map
SIGNOFF_OUT=build/signoff/camborne_demod_100`).

## What is closed and what is open

Closed:
- The interface specification, the specification with its floorplan,
  clocking and budgets and the 100 MHz grade's section, the integration
  notes with the pinout, spare cells, hand-off views and IR maps, and the
  design review table (`doc/`).
- A bit-true reference model (`model/`) and a self-checking chip-level
  testbench (`tb/`, with `eco/tb.patch` and `grade100/tb.patch`) that passes
  on the RTL, the synthesized netlist and the final netlist at 10.0 ns. The
  tap run checks the pads 5 ns after the falling `tck` edge in Update-IR and
  Update-DR and with `tck` stopped in Test-Logic-Reset, and the marker run
  counts the memory test's stop from the falling edge in Update-IR; these
  checks fail on release 1.1's TAP (`grade100/README.rst`).
- The RTL (`rtl/` with the patches of `eco/` and `grade100/`).
- The flow from synthesis to a routed, filled GDS with seal ring at 10.0 ns:
  pad ring, floorplan, scan replacement and stitching of twenty chains,
  spare groups with scan flops on the chains, power grid, placement, clock
  tree with the SRAM clock taps, the LLR port's leaf tap and delay cells,
  global and detailed routing with antenna rounds, the ECO and closing
  rounds on the routed database, the final stage, the GDS finishing, and
  the hand-off views with their manifest (`flow/`, `Makefile`); `make
  handoff` wrote all fourteen views in the clean clone of g100-release-1.
- Sign-off of the final database (g100-signoff-2), the release run
  (g100-release-1), `make signoff` on a clean checkout with the release bars
  (g100-release-1), and every project check.

Open: no target and no check. `signoff/pending` is empty.

Listed as weaknesses: the worst setup slack at sign-off is +0.047 ns, in
`capture` (`mbist.enable_flop` to an SRAM wrapper's read-done register); in
`func` it is +0.381 ns. The tree left four slot-buffer macros on their leaves
at 1.62 to 1.68 ns, above the 1.5 ns tap target, and their reads still have
+0.38 ns or more. The testbench does not catch the marker sent during a
core-side reset's first cycle (a probe that drops `port_clear` from the
marker's condition passes every run), because in zero-delay simulation the
reset clears the output registers on the same edge. Two of the 30 mutants
and three of the 20 control mutants survive; from the RTL none changes the
pins beyond what the interface specification allows (`tb/README.rst`).
Release 2.0 keeps release 1.1's `ID` and IDCODE, although its TAP timing
differs; the part marking tells them apart.

Where each check runs:

| Check | Where |
|---|---|
| sign-off `lock`, `design`, `bench`, `mutants`, `coverage` | `.ci/run` at every landing, and `make signoff` |
| sign-off `sdc`, `constrained`, `exceptions` (early, on the stitched placement) | `.ci/run` (`--early build/g100/3_5_scan.odb`) |
| flow through synthesis, placement and scan stitching at 10.0 ns | `.ci/run` (`make g100-scan`) |
| every other sign-off check (gate-level runs, equivalence, timing in every mode and corner, layout, power, IR, DRC, LVS, goals) | `make signoff` (`signoff run signoff/camborne_demod_100.toml`) |
| floorplan, chains, spare count and reach, constraints | `.ci/run` on the stitched placement (`make g100-check-floorplan g100-check-constraints`), and `make g100-project-checks` on the final database |
| clock insertion and skew, scan shift, four-state reset run, TopMetal2 spacing, signal layers, power ratio | `make g100-project-checks`, run by `make signoff` |


## Releases 1.0 and 1.1 (withdrawn)

Release 1.0 (commit `a1a04e6`, run release-1) and release 1.1, release 1.0
with ECO 1's reserved-carrier marker (commit `e21f9dd`, run release-1.1),
were signed off at 87.5 MHz. Their TAP loads the instruction, `test_mode`,
the memory test request and the boundary register's update stages on the
rising `tck` edge that leaves Update-IR or Update-DR, and in
Test-Logic-Reset only on its second rising edge, and it decodes `EXTEST`
from the instruction bits, so a pin can leave the core for a moment while
`SAMPLE` is loaded. Release 2.0 mends both and replaces them.

Their RTL, constraints and flow scripts are the base of release 2.0 and are
built in every run of it: `rtl/`, `model/`, `tb/` and `eco/`'s patches give
release 1.1's sources, to which `grade100/` adds its own. What only they
need stays in the tree outside `make signoff` and CI: release 1.0's flow
folder and sign-off configuration (`make signoff-1.0`,
`signoff/camborne_demod.toml`), and ECO 1's stage scripts and configuration
(`eco/eco1.tcl`, `eco/eco1_final.tcl`, `make signoff-1.1`,
`signoff/camborne_demod_eco1.toml`). They build and sign the two databases at
commit `e21f9dd` (release run release-1.1 there; `make signoff` of both in
run rebuild-3 at `7ca0fa6`, whose scripts and sources are the same). Their configurations keep the crossing rows of their own TAP,
which name its decode.

## RTL freeze

The RTL was frozen at the RTL of commit `4d93e61`. One change followed, with
its reason in the commit: each lane registers its own copy of the carrier's
modulation code (commit `176530c`, for signoff-4's worst setup path). From
here an RTL change needs a reason from a report, a review row or a failing
test, written in its commit. Release 1.1 adds ECO 1's marker
(`eco/rtl.patch`), and release 2.0 one patch on release 1.1's copy: the
TAP's instruction, mode registers, input hold and update stages load on the
falling edge of `tck` in their state, and one register selects `EXTEST`
(`grade100/rtl.patch`).
Coverage (90% of lines and branches) runs in CI.

## Building and testing

Tools the project needs, as installed on the machine: the `signoff` command
(the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys
(`read_slang` built in), Verilator 5, Icarus Verilog, KLayout with its Python
module (`$PYTHON_EXE`) and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The landing test, on release 2.0: `make g100-src`, `signoff run signoff/camborne_demod_100.toml --only lock,design,bench,mutants,coverage`, the flow through global placement and scan stitching at 10.0 ns (`make g100-scan`), the early sign-off run on that database (`--early build/g100/3_5_scan.odb`), and the floorplan, scan, spare and constraint checks (`make g100-check-floorplan g100-check-constraints`). It prints `N passed, N failed`. |
| `make synth`, `floorplan`, `place`, `scan`, `cts`, `grt`, `route`, `eco`, `close`, `final` | The flow's stages, each saving a database under the flow folder (`make g100-synth` and so on for release 2.0, under `build/g100/`); a stage is redone when the content of its inputs changes. `eco` runs two rounds of repair on extracted parasitics (`5_3_eco.odb`, `5_4_eco.odb`) and reroutes any net that extraction finds open (`5_5_opens.odb`). `close` runs two closing rounds (`5_6_close.odb`, `5_7_close.odb`) that judge the routed layout on its extraction at sign-off's slow and fast factors and make only the changes that it asks for (`runs/close-1.rst`). |
| `make g100-gds` | The GDS: the stock merge, then the seal ring and fill (`flow/scripts/finish_gds.sh`). |
| `make handoff` | Hand-off views of release 2.0 in `build/g100/handoff/` (`make g100-handoff`; `G100_HANDOFF_RUN` names its run): GDS, LEF, Liberty and SPEF at the slow, typical and fast corners (one session each), netlist, the SDC of every mode, the scan chain list, and a manifest with the commit and each view's checksum. `make views` writes the same set for the flow folder given (`FLOW_DIR`). |
| `make signoff` | Release 2.0 from a clean checkout: the flow to GDS at 10.0 ns, `signoff run signoff/camborne_demod_100.toml --record` (`make signoff-100`; figures into `runs/signoff.csv`, log in `build/signoff_camborne_demod_100.log`), then the project's own checks on the final database (`make g100-project-checks`), and fails if any fails. `make signoff SIGNOFF_FLAGS=--release` runs the release bars instead of recording. |
| `make eco-src` | Release 1.0's RTL, model and bench with the patches of `eco/` applied, in `build/eco1/src`: release 1.1's sources, on which `make g100-src` applies `grade100/`'s patches. |
| `make project-checks` | The project's checks on the final layout: floorplan and chains (`check-floorplan-final`), clock insertion and skew (`check-clock`), scan shift through every chain (`check-scan`), four-state reset run in Icarus (`check-xprop`), TopMetal2 spacing (`check-tm2`), virus-to-workload power ratio (`check-power-ratio`), signal and clock wiring on Metal1 to Metal5 (`check-layers`, seen to fail on bad copies of the database by `make test-layers`). |
| `make report-llr-port` | LLR port timing one corner at a time after the clock tree. |
| `make report-paths REPORT_DB=...` | Worst paths by kind on a stage's database (`tools/path_report.tcl`): register to register, SRAM read and each macro's read, input setup and input hold, recovery, the clk registers' arrival spread; into `reports/paths_STAGE.txt`. |
| `make g100-TARGET` | Any target above on release 2.0: its folder `build/g100`, design file `grade100/design.json`, flow settings `flow/config_100.mk` and `flow/stages_100.mk`, and `CORE_PERIOD_NS=10.0`, at seven threads (`make g100-place`, `g100-cts`, `g100-final`, `g100-project-checks`, `g100-report-paths`, `g100-images`, `g100-pinout` and so on). `make g100-src` copies release 1.1's patched sources into `build/g100/src` with `grade100/*.patch` applied. A target without the prefix runs on release 1.0's folder `build/flow`. |
| `make signoff-1.0`, `signoff-1.1` | Releases 1.0 and 1.1, withdrawn: their sign-off and project checks, run at commit `e21f9dd` (not part of `make signoff` or CI). |
| `make images`, `make image-place` | The layout picture of the final database, and the placed picture of the stitched placement. |
| `make pinout`, `make test-pinout` | The pinout document from the final database, and its comparison seen to fail on a changed copy. |
| `make ir-map`, `make timing-excerpts` | The VDD and VSS drop maps and the timing excerpts of a sign-off run (`SIGNOFF_OUT=build/signoff/camborne_demod_100 SIGNOFF_CONFIG=signoff/camborne_demod_100.toml`). |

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
| `signoff/` | sign-off configuration of release 2.0 (`camborne_demod_100.toml`) and of the withdrawn releases, their shared settings, the specification's locked limits, the pending list |
| `eco/` | ECO 1: the RTL, model and bench patches that give release 1.1's sources, the patched design file, and the ECO stage's scripts (release 1.1 only) |
| `grade100/` | release 2.0: its design file, RTL and bench patches, and notes |
| `runs/` | the run table and a record of each decisive run |
| `tools/` | project checks and the phasor table generator |
