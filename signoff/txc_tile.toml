include = ["signoff/txc_tile.limits.toml", "signoff/txc_tile.common.toml"]
design = "designs/txc_tile.json"

[vars]
build = "build"

[files]
synth = "$build/txc_tile/synth/txc_tile.v"
def = "$build/txc_tile/results/asap7/txc_tile/base/6_final.def"
gds = "$build/txc_tile/results/asap7/txc_tile/base/6_final.gds"
