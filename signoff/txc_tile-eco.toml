include = ["signoff/txc_tile.limits.toml", "signoff/txc_tile.common.toml"]
name = "txc_tile-eco"
design = "$build/eco/designs/txc_tile.json"

[vars]
build = "build"

[files]
synth = "$build/eco/txc_tile/synth/txc_tile.v"
def = "$build/txc_tile/results/asap7/txc_tile/eco/6_final.def"
gds = "$build/txc_tile/results/asap7/txc_tile/eco/6_final.gds"

[frozen]
start = "$build/txc_tile/results/asap7/txc_tile/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
# The edit's nets are routed on M1 to M6 and V1 to V5, so only the layers above stay as they were.
layers = ["V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "the second revision rewires spare cells of the signed-off layout in metal only, so every start cell, pin and the clock tree stay where they are"

# at most 1% of the base layout's 20,518 placed cells added or moved (build r26b)
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 205
