include = ["signoff/perak_txc.limits.toml", "signoff/perak_txc.common.toml"]
design = "designs/perak_txc.json"

[vars]
build = "build"

[files]
synth = "$build/perak_txc/synth/perak_txc.v"
def = "$build/perak_txc/results/asap7/perak_txc/base/6_final.def"
gds = "$build/perak_txc/results/asap7/perak_txc/base/6_final.gds"

[[macro]]
name = "txc_tile"
lef = "$build/txc_tile/views/txc_tile.lef"
gds = "$build/txc_tile/views/txc_tile.gds"
lib = { slow = "$build/txc_tile/views/txc_tile_slow.lib", typical = "$build/txc_tile/views/txc_tile_typical.lib", fast = "$build/txc_tile/views/txc_tile_fast.lib" }
# the tile's own sign-off run, which make signoff writes beside the build
report = "$build/signoff/txc_tile/report.json"
