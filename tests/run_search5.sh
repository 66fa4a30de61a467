#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=${BUILD:-build}/tests/search5
mkdir -p "$out"
cell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cells=("$cell_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cell_dir/asap7sc7p5t_SIMPLE_RVT_TT_201020.v")
rtl=(rtl/txc_pkg.sv $(ls rtl/*.sv rtl/sram/*.sv | grep -v '^rtl/txc_pkg.sv$' | sort))

verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  -GSEARCH_OFFSETS=5 --top-module txc_search_tb --Mdir "$out/obj" -o search \
  "${cells[@]}" "${rtl[@]}" model/txc_model_pkg.sv tb/txc_bench_pkg.sv tb/txc_index_checks.sv tests/txc_search_tb.sv > "$out/build.log" 2>&1

# drifting and steady periods, or a period change while the lanes hold candidates
if [ "${1:-}" = change ]; then
  runs=("+period=1700 +from_period=2785280")
else
  runs=("+period=12580" "+period=11900")
fi
status=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '__')
  "$out/obj/search" $run > "$out/$name.log" 2>&1 || true
  grep -E '^(ERROR|SEARCH_OFFSETS)' "$out/$name.log" || true
  if grep -q '^SEARCH PASS' "$out/$name.log"; then
    echo "${name//_/ }: pass"
  else
    echo "${name//_/ }: FAIL (see $out/$name.log)"
    status=1
  fi
done
exit $status
