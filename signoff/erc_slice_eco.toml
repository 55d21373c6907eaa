include = ["signoff/erc_slice.limits.toml", "signoff/erc_slice.common.toml"]
name = "erc_slice_eco"
design = "build/erc_slice_eco/src/design.json"
patience = 3

# the patched copy and its synthesis come from make eco-source eco-synth, the layout from make
# eco-layout on the base revision's final database
[files]
synth = "build/erc_slice_eco/1_synth.v"
odb = "build/erc_slice_eco/6_final.odb"
gds = "build/erc_slice_eco/6_final.gds"

# The ECO connects the base revision's spare cells and routes the nets that it changes: every cell,
# its place and master, the fill and the clock tree stay as in the base.
[frozen]
start = "build/erc_slice/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the ECO changes 263 nets, and the trial on the current tree's routing stage routed 40 held nets
# beside them again to clear the checker's spacing markers
[[goal]]
figure = "nets_rerouted"
max = 400
