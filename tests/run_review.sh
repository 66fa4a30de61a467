#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=${BUILD:-build}/tests/review
mkdir -p "$out"
cell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cells=("$cell_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cell_dir/asap7sc7p5t_SIMPLE_RVT_TT_201020.v")
rtl=(rtl/txc_pkg.sv $(ls rtl/*.sv rtl/sram/*.sv | grep -v '^rtl/txc_pkg.sv$' | sort))

verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module txc_review_tb --Mdir "$out/obj" -o review \
  "${cells[@]}" "${rtl[@]}" model/txc_model_pkg.sv tb/txc_bench_pkg.sv tb/txc_index_checks.sv tests/txc_review_tb.sv > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; exit 1; }

status=0
for test in deskew_late_lock deskew_realign reg_phase saturation; do
  "$out/obj/review" +test=$test > "$out/$test.log" 2>&1 || true
  grep -E '^ERROR' "$out/$test.log" || true
  if grep -q '^BENCH PASS' "$out/$test.log"; then
    echo "$test: pass"
  else
    echo "$test: FAIL (see $out/$test.log)"
    status=1
  fi
done

# reg_phase one cycle late must put reg_clk edges off the divided clock
"$out/obj/review" +test=reg_phase +late_phase > "$out/reg_phase_late.log" 2>&1 || true
if grep -q '^BENCH FAIL' "$out/reg_phase_late.log" && grep -q 'reg_clk edge at' "$out/reg_phase_late.log"; then
  echo "reg_phase_late: pass (the late clock unit was caught)"
else
  echo "reg_phase_late: FAIL, the late clock unit went unnoticed (see $out/reg_phase_late.log)"
  status=1
fi
exit $status
