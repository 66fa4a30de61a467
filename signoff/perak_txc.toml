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

# the period change and relock runs of make test-period, for coverage and mutants (the bench takes at most 12 runs)
[[extra_bench]]
top = "perak_txc_tb"
files = ["model/txc_model_pkg.sv", "tb/txc_bench_pkg.sv", "tb/perak_txc_tb.sv"]
plusargs = ["+test=period_candidate", "+test=period_realign", "+test=reset_reg_marker", "+test=reset_reg_offset", "+test=reset_reg_late", "+test=relock_check", "+test=relock_candidate"]
timescale = "1ns/1ps"
