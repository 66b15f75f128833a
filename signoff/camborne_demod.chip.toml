# the chip's sign-off settings that every grade shares: macros, corners, power workload, board load, scan
# insertion, macro pins and clock-domain crossings; each grade's modes and TAP crossings are its own
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# pad cells take their views from the kit's I/O library
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# the virus is the power and IR workload, over its processing window
[power]
workload = "test=virus"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# the board's load on every output pad, from the specification's board assumptions
[[timing.port]]
name = ["llr_valid", "llr_last", "llr_data*", "llr_clk", "spi_miso", "tdo"]
load_ff = 5000.0

# scan chains are stitched after placement, so the functional comparison holds the scan enable low through the test_mode input of its cell
[[inserted]]
hold = { "u_core.u_clk_rst.u_scan_enable/A" = 0 }
stage = "layout"
reason = "scan chains are stitched by location after placement; the scan enable cell drives every chain flop's SCE and the clock gates' test enable"

# output pads drive the board's 5 pF, above the Liberty limit of the pad pin, inside its tables
[[timing.macro_pin]]
name = ["u_pad_llr_*/pad", "u_pad_spi_miso/pad", "u_pad_tdo/pad"]
reason = "the board loads every output pad with 5 pF, which the pad's timing tables cover but its max_capacitance of the pad pin does not"

# the SRAM views state the A_DOUT load limit as 6.4e-14 in a file whose capacitance unit is pF
[[timing.macro_pin]]
name = ["*.u_macro/A_DOUT*"]
reason = "the kit's SRAM Liberty gives A_DOUT a load limit of 6.4e-14 pF, a unit slip for 64 fF that no driven net meets; each A_DOUT drives one wrapper register beside the macro"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_jtag_tap.mbist_request", "u_core.u_mbist.bist_done", "u_core.u_mbist.bist_failed", "u_core.u_mbist.bist_running", "u_core.u_smp_fifo.read_binary[4]", "u_core.u_smp_fifo.read_gray", "u_core.u_smp_fifo.read_request", "u_core.u_smp_fifo.u_read_flag_sync.q[0]", "u_core.u_smp_fifo.u_write_flag_sync.q[0]", "u_core.u_smp_fifo.write_binary[4]", "u_core.u_smp_fifo.write_gray", "u_core.u_smp_fifo.write_request"]
reason = "the BIST request and results between tck and clk, the sample FIFO's Gray pointers and its reset handshake flags each enter a two-stage sync_ff"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_core.u_clk_rst.u_core_reset_sync.stage"]
reason = "the core-side reset is asserted synchronously to clk, so rst_n is sampled by a two-stage synchronizer with no clear"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_clk_rst.u_chip_reset.stage", "u_core.u_clk_rst.u_sample_reset.stage", "u_core.u_jtag_tap.u_mode_reset.stage"]
reason = "rst_n clears these reset synchronizers asynchronously and is released through them in each domain"

[[crossing]]
scheme = "reset"
from = ["u_core.u_clk_rst.sample_hold"]
reason = "the clk-side hold of the sample-side reset clears the smp_clk reset synchronizer asynchronously and is released through it"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_smp_fifo.entry"]
to = ["u_core.u_smp_fifo.rd_data"]
reason = "FIFO words are read only once the synchronized write pointer shows them written, and stay unchanged until the synchronized read pointer frees them"

[[crossing]]
scheme = "other"
from = ["spi_cs_n", "spi_mosi", "spi_sclk", "smp_valid", "smp_i", "smp_q", "smp_start", "rst_n", "clk", "u_core.u_llr_tx.llr_data", "u_core.u_llr_tx.llr_last", "u_core.u_llr_tx.llr_valid", "u_core.u_spi_regs.spi_miso"]
to = ["u_core.u_jtag_tap.boundary", "u_core.u_jtag_tap.input_hold"]
reason = "IEEE 1149.1 SAMPLE and EXTEST capture the pins in Capture-DR, asynchronously to the core; a pin that changes in the capture window may be read either way, as the standard allows"

[[crossing]]
scheme = "other"
from = ["smp_valid", "smp_i", "smp_q", "smp_start"]
to = ["u_core.u_smp_rx.fifo_data", "u_core.u_smp_rx.valid"]
reason = "a synchronous input timed against smp_clk (9 ns maximum, 2 ns minimum); it reads as asynchronous only because the data-port constraints bound the same pads' path into the scan chain heads"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the IEEE 1149.1 TAP reset acts asynchronously on the TAP alone, and the board holds trst_n low whenever the TAP is unused, so it is released with tck stopped"
