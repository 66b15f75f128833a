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
