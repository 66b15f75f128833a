include = ["signoff/camborne_demod.limits.toml", "signoff/camborne_demod.common.toml"]
design = "eco/design.json"
patience = 10

[files]
synth = "build/eco1/synth/1_synth.v"
odb = "build/eco1/6_final.odb"
gds = "build/eco1/6_final.gds"

# metal-only change on release 1.0's final database
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "ECO 1 is wired on the placed spare gates with Metal1 to Metal5; the cells, the clock tree, the pins and the power grid on the top metals stay as released"
