include = ["signoff/camborne_demod.limits.toml", "signoff/camborne_demod.common.toml"]
design = "design.json"
patience = 10

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"
