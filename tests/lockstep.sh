#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

mode=${1:-base}
build=${BUILD:-build}
reference=${LOCKSTEP_REFERENCE:-f0e9f34}
prefix=${LOCKSTEP_PREFIX:-r12_}
eco_skip=" ${LOCKSTEP_ECO_SKIP:-} "
root=$build/lockstep
out=$root/$mode
label=lockstep$([ "$mode" = base ] || echo "-$mode")
read -r -a cells <<< "${CELL_MODELS:?CELL_MODELS is set by make}"
read -r -a verilate_sim <<< "${VERILATE:?VERILATE is set by tb/sim.mk}"
read -r -a top_runs <<< "${TOP_RUNS:?}"
read -r -a tile_runs <<< "${TILE_RUNS:?}"
period=${SIM_PERIOD:?}

case $mode in base|eco|selftest) ;; *) echo "usage: $0 base|eco|selftest"; exit 2;; esac

# The verilator command of a test script up to --top-module, and its loop lists: the builds and runs
# repeat the script's own.
script_options() {
  sed -n '/^verilator /,/--top-module/p' "$1" | sed 's/\\$//' | tr '\n' ' ' | sed 's/--top-module.*//'
}
script_loop() {
  sed -n "s/^for $2 in \(.*\); do\$/\1/p" "$1"
}
read -r -a verilate_review <<< "$(script_options tests/run_review.sh)"
read -r -a verilate_search <<< "$(script_options tests/run_search5.sh)"
read -r -a review_tests <<< "$(script_loop tests/run_review.sh test)"
read -r -a search_periods <<< "$(script_loop tests/run_search5.sh period)"
if [ "${verilate_review[0]:-}" != verilator ] || [ "${verilate_search[0]:-}" != verilator ] ||
   [ ${#review_tests[@]} -eq 0 ] || [ ${#search_periods[@]} -eq 0 ]; then
  echo "$label: the builds or runs of tests/run_review.sh and tests/run_search5.sh could not be read"
  exit 1
fi
review_late=$(grep -c -- '+test=reg_phase +late_phase' tests/run_review.sh)

# The sources and logs are made anew; the object folders stay, and a build whose command and files are
# unchanged is kept.
mkdir -p "$out"
rm -rf "$out/src" "$out"/*/src "$out"/*.log "$out/summary.txt"
summary=$out/summary.txt
failed=0
results=()

# sources: $1 folder, $2 revision (base or eco), $3... patches of tests/cases for the new copy
prepare() {
  local src=$1 revision=$2 patch
  shift 2
  local log=$src/prepare.log
  mkdir -p "$src/new" "$src/ref"
  cp -r rtl tb model tests "$src/new/"
  git archive "$reference" rtl tb eco | tar -x -C "$src/ref" || { echo "$label: no rtl in $reference"; return 1; }
  # the second revision as the Makefile's $(ECO_SRC) makes it: eco/*.patch on copies of rtl and tb
  if [ "$revision" = eco ]; then
    for patch in eco/*.patch; do
      echo "new copy: $patch" >> "$log"
      patch -p1 -d "$src/new" < "$patch" >> "$log" 2>&1 ||
        { echo "$label: $patch does not apply to the working tree's copy (see $log)"; return 1; }
    done
    for patch in "$src"/ref/eco/*.patch; do
      echo "reference: $reference's eco/$(basename "$patch")" >> "$log"
      patch -p1 -d "$src/ref" < "$patch" >> "$log" 2>&1 ||
        { echo "$label: $reference's eco/$(basename "$patch") does not apply (see $log)"; return 1; }
    done
  fi
  for patch in "$@"; do
    echo "new copy: $patch" >> "$log"
    patch -p1 -d "$src/new" < "$patch" >> "$log" 2>&1 || { echo "$label: $patch does not apply (see $log)"; return 1; }
  done
  python3 tests/lockstep.py reference "$src/ref/rtl" "$src/ref_rtl" "$prefix" >> "$log" &&
  python3 tests/lockstep.py wrapper perak_txc "$src/new/rtl" "$src/gen/perak_txc" "$prefix" >> "$log" &&
  python3 tests/lockstep.py wrapper txc_tile "$src/new/rtl" "$src/gen/txc_tile" "$prefix" >> "$log" ||
    { cat "$log"; return 1; }
}

# RTL files of a build with DUT $2 from sources $1: the new copy's as tb/sim.mk lists them, with the DUT's
# top renamed, then the reference's and the wrapper
rtl_files() {
  local src=$1 dut=$2 file
  echo "$src/new/rtl/txc_pkg.sv"
  for file in $(cd "$src/new" && ls rtl/*.sv rtl/sram/*.sv | grep -v '^rtl/txc_pkg.sv$' | sort); do
    if grep -q "^module $dut\b" "$src/new/$file"; then echo "$src/gen/$dut/new_$dut.sv"; else echo "$src/new/$file"; fi
  done
  cat "$src/ref_rtl/files.txt"
  echo "$src/gen/$dut/${dut}_lockstep.sv"
}

# build: $1 object folder, $2 binary name, $3 top module, then the command and files after "--"
# A build whose command and file contents are those of its last complete build is kept.
build_bench() {
  local obj=$1 binary=$2 top=$3 stamp
  shift 3
  local -a command=()
  while [ "$1" != -- ]; do command+=("$1"); shift; done
  shift
  mkdir -p "$obj"
  stamp=$( { echo "${command[*]} --top-module $top -o $binary"; sha1sum "$@" | cut -c1-40; } | sha1sum | cut -c1-40)
  if [ -x "$obj/$binary" ] && [ "$(cat "$obj/lockstep.stamp" 2>/dev/null)" = "$stamp" ]; then
    echo "$label: $top build kept ($obj)"
    return 0
  fi
  rm -f "$obj/lockstep.stamp" "$obj/$binary"
  local start=$SECONDS
  if "${command[@]}" --top-module "$top" --Mdir "$obj" -o "$binary" "$@" > "$obj/build.log" 2>&1; then
    echo "$stamp" > "$obj/lockstep.stamp"
    echo "$label: $top built in $((SECONDS - start)) s"
  else
    tail -n 20 "$obj/build.log"
    echo "$label: $top FAILED to build (see $obj/build.log)"
    return 1
  fi
}

# one run: $1 name, $2 bench verdict kind, $3 binary (empty if its build failed), then its plusargs
run_one() {
  local name=$1 kind=$2 binary=$3 log=$out/$1.log start end seconds bench lockstep verdict differing compared
  shift 3
  if [ -z "$binary" ]; then
    echo "$label $name: FAIL (the bench did not build)"
    results+=("$name|no build|-|-|-|-")
    failed=$((failed + 1))
    return
  fi
  start=$(date +%s.%N)
  "$binary" "$@" > "$log" 2>&1 || true
  end=$(date +%s.%N)
  seconds=$(awk "BEGIN { printf \"%.1f\", $end - $start }")
  case $kind in
    sim) verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
         if [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then bench=pass; else bench=FAIL; fi;;
    review) if grep -q '^BENCH PASS' "$log"; then bench=pass; else bench=FAIL; fi;;
    late) if grep -q '^BENCH FAIL' "$log" && grep -q 'reg_clk edge at' "$log"; then bench="pass (fails as it should)"; else bench=FAIL; fi;;
    search) if grep -q '^SEARCH PASS' "$log"; then bench=pass; else bench=FAIL; fi;;
  esac
  if grep -q '^LOCKSTEP PASS' "$log" && ! grep -q '^LOCKSTEP FAIL' "$log"; then lockstep=pass; else lockstep=FAIL; fi
  differing=$(sed -n 's/^LOCKSTEP \(PASS\|FAIL\): .* \([0-9]*\) differing cycles$/\2/p' "$log" | tail -n 1)
  compared=$(sed -n 's/^LOCKSTEP \(PASS\|FAIL\): [^,]*, \([0-9]*\) cycles compared.*/\2/p' "$log" | tail -n 1)
  results+=("$name|$bench|$lockstep|${compared:-?}|${differing:-?}|$seconds s")
  if [ "${bench%% *}" = pass ] && [ $lockstep = pass ]; then
    echo "$label $name: pass ($seconds s)"
  else
    echo "$label $name: FAIL (bench $bench, comparison $lockstep, ${differing:-no count of} differing cycles; see $log)"
    failed=$((failed + 1))
  fi
}

write_summary() {
  local line
  {
    echo "$label: working tree $(git rev-parse --short HEAD)$(git diff --quiet HEAD -- rtl tb model tests eco || echo ' with changes') against $reference ($(git rev-parse --short "$reference")), $(date -u '+%Y-%m-%d %H:%M UTC')"
    [ "$mode" = eco ] && echo "second revision: each copy with its own commit's eco/*.patch (src/prepare.log)"
    printf '%-28s %-34s %-24s %-9s %-10s %s\n' run bench comparison cycles differing time
    for line in "${results[@]}"; do
      IFS='|' read -r name bench lockstep compared differing seconds <<< "$line"
      printf '%-28s %-34s %-24s %-9s %-10s %s\n' "$name" "$bench" "$lockstep" "$compared" "$differing" "$seconds"
    done
    [ -n "${left_out:-}" ] && echo "left out (LOCKSTEP_ECO_SKIP): $left_out"
    echo "$label: $([ $failed -eq 0 ] && echo PASS || echo "FAIL, $failed failed") in $SECONDS s"
  } > "$summary"
  for part in base eco selftest; do
    [ -f "$root/$part/summary.txt" ] && { cat "$root/$part/summary.txt"; echo; }
  done > "$root/summary.txt"
}

if [ "$mode" = selftest ]; then
  # The new copy's map_valid one cycle late must fail the top's comparison on map_valid, and its tiles'
  # adv_ready_out one cycle late must fail the tile's comparison on adv_ready_out.
  selftest() {
    local name=$1 patch=$2 dut=$3 port=$4 kind=$5 top=$6 binary=$7 log=$out/$1.log
    shift 7
    local src=$out/$name/src obj=$out/$name/obj
    local -a options=("${verilate_sim[@]}") bench=("$src/new/model/txc_model_pkg.sv" "$src/new/tb/txc_bench_pkg.sv" "$src/new/tb/txc_index_checks.sv")
    [ "$kind" = review ] && options=("${verilate_review[@]}")
    if [ "$kind" = review ]; then bench+=("$src/new/tests/$top.sv"); else bench+=("$src/new/tb/$top.sv"); fi
    local start=$SECONDS differing
    if prepare "$src" base "$patch" &&
       build_bench "$obj" "$binary" "$top" "${options[@]}" -- "${cells[@]}" $(rtl_files "$src" "$dut") "${bench[@]}"; then
      "$obj/$binary" "$@" > "$log" 2>&1 || true
      differing=$(sed -n 's/^LOCKSTEP FAIL: .* \([0-9]*\) differing cycles$/\1/p' "$log" | tail -n 1)
      if [ -n "$differing" ] && grep -q "^LOCKSTEP DIFF cycle .* port $port new" "$log"; then
        echo "$label $name: pass (LOCKSTEP FAIL on $port: $differing differing cycles, first at $(grep -m1 "^LOCKSTEP DIFF cycle .* port $port new" "$log" | cut -d' ' -f3-7); $((SECONDS - start)) s)"
        results+=("$name|$(basename "$patch")|FAIL on $port|$(sed -n 's/^LOCKSTEP FAIL: [^,]*, \([0-9]*\) cycles compared.*/\1/p' "$log")|$differing|$((SECONDS - start)) s")
        return
      fi
      echo "$label $name: FAIL, the comparison did not fail on $port (see $log)"
    else
      echo "$label $name: FAIL, could not build"
    fi
    results+=("$name|$(basename "$patch")|not seen|-|-|$((SECONDS - start)) s")
    failed=$((failed + 1))
  }
  selftest top_late_map_valid tests/cases/lockstep_late_valid.patch perak_txc map_valid review txc_review_tb review \
    +test=deskew_realign
  selftest tile_late_adv_ready tests/cases/lockstep_tile_late_flags.patch txc_tile adv_ready_out sim txc_tile_tb txc_tile_tb \
    +test=flat "+period_ns=$period"
  write_summary
  echo "$label: $([ $failed -eq 0 ] && echo PASS || echo FAIL) (summary in $summary)"
  exit $((failed != 0))
fi

# base or second revision
src=$out/src
if ! prepare "$src" "$mode"; then
  echo "$label: FAIL, the sources could not be prepared"
  results+=("sources|-|-|-|-|-")
  failed=1
  write_summary
  exit 1
fi
common=("$src/new/model/txc_model_pkg.sv" "$src/new/tb/txc_bench_pkg.sv")
checks=("$src/new/tb/txc_index_checks.sv")

top_bin=; tile_bin=; review_bin=; search_bin=
build_bench "$out/obj/top" perak_txc_tb perak_txc_tb "${verilate_sim[@]}" -- \
  "${cells[@]}" $(rtl_files "$src" perak_txc) "${common[@]}" "${checks[@]}" "$src/new/tb/perak_txc_tb.sv" &&
  top_bin=$out/obj/top/perak_txc_tb
build_bench "$out/obj/tile" txc_tile_tb txc_tile_tb "${verilate_sim[@]}" -- \
  "${cells[@]}" $(rtl_files "$src" txc_tile) "${common[@]}" "${checks[@]}" "$src/new/tb/txc_tile_tb.sv" &&
  tile_bin=$out/obj/tile/txc_tile_tb
build_bench "$out/obj/review" review txc_review_tb "${verilate_review[@]}" -- \
  "${cells[@]}" $(rtl_files "$src" perak_txc) "${common[@]}" "${checks[@]}" "$src/new/tests/txc_review_tb.sv" &&
  review_bin=$out/obj/review/review
build_bench "$out/obj/search5" search txc_search_tb "${verilate_search[@]}" -- \
  "${cells[@]}" $(rtl_files "$src" txc_tile) "${common[@]}" "${checks[@]}" "$src/new/tests/txc_search_tb.sv" &&
  search_bin=$out/obj/search5/search

left_out=
skip() {
  if [ "$mode" = eco ] && [[ "$eco_skip" == *" $1 "* ]]; then
    echo "$label $1: left out (LOCKSTEP_ECO_SKIP)"
    left_out+="$1 "
    return 0
  fi
  return 1
}

for run in "${top_runs[@]}"; do
  skip "$run" || run_one "$run" sim "$top_bin" "+test=$run" "+period_ns=$period"
done
for run in "${tile_runs[@]}"; do
  skip "tile_$run" || run_one "tile_$run" sim "$tile_bin" "+test=$run" "+period_ns=$period"
done
for test in "${review_tests[@]}"; do
  skip "review_$test" || run_one "review_$test" review "$review_bin" "+test=$test"
done
if [ "$review_late" -gt 0 ]; then
  skip review_reg_phase_late || run_one review_reg_phase_late late "$review_bin" +test=reg_phase +late_phase
fi
for run_period in "${search_periods[@]}"; do
  skip "search5_period_$run_period" || run_one "search5_period_$run_period" search "$search_bin" "+period=$run_period"
done

write_summary
echo "$label: $([ $failed -eq 0 ] && echo PASS || echo "FAIL, $failed runs failed") in $SECONDS s (summary in $summary)"
exit $((failed != 0))
