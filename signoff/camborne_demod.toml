include = "signoff/camborne_demod.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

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

# the virus is the power and IR workload, over its processing window
[power]
workload = "test=virus"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# the board's load on every output pad, from the specification's board assumptions
[[timing.port]]
name = ["llr_valid", "llr_last", "llr_data*", "llr_clk", "spi_miso", "tdo"]
load_ff = 5000.0

# scan chains are stitched after placement, so the functional comparison holds the scan enable low
[[inserted]]
hold = { "u_core.u_clk_rst.u_scan_enable/X" = 0 }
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
