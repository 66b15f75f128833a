include = ["signoff/camborne_demod.chip.toml"]

# release 1.x modes, with clk at the constraints' own period (87.5 MHz)
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# TAP crossings of release 1.x
# Release 1.x decodes its EXTEST select from the four instruction bits, so a load of SAMPLE from IDCODE, or a reset from
# SAMPLE, can pass through the EXTEST code for the skew between them; release 2.0 selects from a register of its own.
[[crossing]]
scheme = "static"
from = ["u_core.u_jtag_tap.input_hold", "u_core.u_jtag_tap.ir_stored", "u_core.u_jtag_tap.boundary_update"]
reason = "the TAP's instruction and its EXTEST hold and update stages change only on the rising tck edges that leave Update-IR, Capture-DR, Update-DR and Test-Logic-Reset; in EXTEST the core's inputs and the pads are the board's, and otherwise they select nothing, but for the decode of the EXTEST select, which may pass through EXTEST while an instruction bit changes"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n", "spi_mosi", "spi_sclk"]
to = ["u_core.u_spi_regs.u_pin_sync.stage"]
gated_by = ["u_core.u_jtag_tap.ir_stored", "u_core.u_jtag_tap.input_hold"]
reason = "the SPI pins are oversampled in the clk domain through a two-stage sync_ff, behind the EXTEST input mux that the TAP's instruction selects"
