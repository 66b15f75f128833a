# the 100 MHz grade of release 1.1: the same function, pads and die, laid out again with clk and llr_clk at 10.0 ns
include = ["signoff/camborne_demod_100.limits.toml", "signoff/camborne_demod.chip.toml"]
design = "grade100/design.json"
patience = 10

[files]
synth = "build/g100/1_synth.v"
odb = "build/g100/6_final.odb"
gds = "build/g100/6_final.gds"

# the modes of release 1.x, with the constraints' core period at the grade's 10.0 ns
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "10.0" }

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]
vars = { CORE_PERIOD_NS = "10.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_NS = "10.0" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { CORE_PERIOD_NS = "10.0" }

# TAP crossings
[[crossing]]
scheme = "static"
from = ["u_core.u_jtag_tap.extest", "u_core.u_jtag_tap.input_hold", "u_core.u_jtag_tap.boundary_update"]
reason = "the EXTEST register, the input hold and the update stage load only on falling tck edges in Update-IR, Capture-DR and Update-DR, and the EXTEST register alone selects every pad and core-input mux, so a select changes once for each instruction load and never through a decode; the hold and the update stage reach the core and the pads only in EXTEST, where the pins are the board's"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n", "spi_mosi", "spi_sclk"]
to = ["u_core.u_spi_regs.u_pin_sync.stage"]
gated_by = ["u_core.u_jtag_tap.extest", "u_core.u_jtag_tap.input_hold"]
reason = "the SPI pins are oversampled in the clk domain through a two-stage sync_ff, behind the EXTEST input mux that the EXTEST register selects"
