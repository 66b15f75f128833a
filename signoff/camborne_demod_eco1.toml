include = ["signoff/camborne_demod.limits.toml", "signoff/camborne_demod.common.toml"]
design = "eco/design.json"
patience = 10

[files]
synth = "build/eco1/synth/1_synth.v"
odb = "build/eco1/6_final.odb"
gds = "build/eco1/6_final.gds"

# the change on release 1.0's final database
# Most of the patch is wired on the placed spare gates. The hold muxes that no spare within 300 um could give, the
# buffers for fanout and the antenna diodes are new cells in free sites (runs/eco1-2.rst), so the base layers are
# not kept.
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "ECO 1 wires the spare gates and its new cells on Metal1 to Metal5; no cell of release 1.0 moves, and the clock tree, pins and power grid on the top metals stay as released"

# the ECO's own targets: 22 hold muxes, 3 buffers where a new load would make nine, and one antenna diode on
# each of the two marker nets to the LLR output registers; no cell of release 1.0 moved
[[goal]]
figure = "cells_added"
max = 27

[[goal]]
figure = "cells_moved"
max = 0
