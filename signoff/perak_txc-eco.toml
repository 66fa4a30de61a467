include = ["signoff/perak_txc.limits.toml", "signoff/perak_txc.common.toml"]
name = "perak_txc-eco"
design = "$build/eco/designs/perak_txc.json"

[vars]
build = "build"

[files]
synth = "$build/eco/perak_txc/synth/perak_txc.v"
def = "$build/perak_txc/results/asap7/perak_txc/eco/6_final.def"
gds = "$build/perak_txc/results/asap7/perak_txc/eco/6_final.gds"

[[macro]]
name = "txc_tile"
lef = "$build/txc_tile/eco_views/txc_tile.lef"
gds = "$build/txc_tile/eco_views/txc_tile.gds"
lib = { slow = "$build/txc_tile/eco_views/txc_tile_slow.lib", typical = "$build/txc_tile/eco_views/txc_tile_typical.lib", fast = "$build/txc_tile/eco_views/txc_tile_fast.lib" }
# the tile's own sign-off run, which make signoff writes beside the build
report = "$build/signoff/txc_tile-eco/report.json"

[frozen]
start = "$build/perak_txc/results/asap7/perak_txc/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
# The edit's nets are routed on M1 to M7 and V1 to V6, so only the layers above stay as they were.
layers = ["V7", "M8", "V8", "M9", "V9"]
reason = "the second revision rewires spare cells of the signed-off layout in metal only, so every start cell, pin and the clock tree stay where they are"

# at most 1% of the base layout's 46,408 placed cells added or moved (build r26b)
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 464
