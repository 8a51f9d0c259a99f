#!/usr/bin/env bash
# usage: [CASE_WORK=folder] [CASE_SEEDS="1 2 3"] [DESIGN_JSON=design.json] scripts/rtl_case.sh CASE
# runs tests/cases/CASE/CASE_tb.sv on the RTL, whose last line reads "CASE PASS" or "CASE FAIL" with the case name
# in capitals and spaces for underscores
set -u

name=${1:-}
work=${CASE_WORK:-build/$name}
seeds=${CASE_SEEDS:-1 2 3 4 5 6 7 8}
build_limit_s=${CASE_BUILD_TIMEOUT:-600}
limit_s=${CASE_TIMEOUT:-60}
bench=tests/cases/$name/${name}_tb.sv
harness=tests/cases/ipf_harness.svh
top=${name}_tb
tag=$(echo "$name" | tr 'a-z_' 'A-Z ')
macros=(tb/macros/fakeram_256x64.sv tb/macros/fakeram7_256x32.sv)

fail() {
  echo "${name:-rtl_case}: FAIL, $*"
  exit 1
}

[[ "$name" =~ ^[a-z_]+$ ]] || fail "no case named"

for tool in verilator yosys iverilog vvp jq sed timeout; do
  command -v $tool > /dev/null || fail "no $tool"
done
for file in "$bench" "$harness" "${macros[@]}"; do
  [ -f "$file" ] || fail "no $file"
done
sources=$(jq -r '.files[]' "${DESIGN_JSON:-design.json}" | tr '\n' ' ')
[ -n "$sources" ] || fail "no RTL files in ${DESIGN_JSON:-design.json}"
rm -rf "$work"
mkdir -p "$work"
failed=()

# one simulation's verdict
verdict() {
  local run=$1
  local log=$2
  local status=$3
  local result
  result=$(grep -E "^$tag (PASS|FAIL)" "$log" | tail -1)
  [[ "$result" == "$tag PASS"* ]] || grep -E '^case ' "$log" | sed "s/^/$run: /"
  if [ "$status" -eq 124 ]; then
    echo "$run: FAIL, time-out after $limit_s s ($log)"
    failed+=("$run")
  elif [ "$status" -ne 0 ]; then
    echo "$run: FAIL, simulation stopped with exit $status ($log)"
    failed+=("$run")
  elif [[ "$result" == "$tag PASS"* ]]; then
    echo "$run: pass, ${result#"$tag PASS: "}"
  elif [[ "$result" == "$tag FAIL"* ]]; then
    echo "$run: FAIL, ${result#"$tag FAIL: "}"
    failed+=("$run")
  else
    echo "$run: FAIL, no verdict in $log"
    failed+=("$run")
  fi
}

# two-state, every variable without a reset value starting from random bits of each seed
timeout "$build_limit_s" verilator --binary --timing --threads 1 --build-jobs 2 --timescale 1ns/1ps -Wno-fatal \
  --x-assign unique --x-initial unique --top-module "$top" --Mdir "$work/verilator" -Itests/cases \
  $sources "${macros[@]}" "$bench" > "$work/verilator_build.log" 2>&1 \
  || fail "Verilator build ($work/verilator_build.log)"
for seed in $seeds; do
  timeout "$limit_s" "$work/verilator/V$top" +verilator+rand+reset+2 +verilator+seed+$seed \
    > "$work/verilator_seed_$seed.log" 2>&1
  verdict "verilator seed $seed" "$work/verilator_seed_$seed.log" $?
done

# four-state, the RTL as Yosys elaborates it without optimization, so undriven bits stay unknown. The macros are
# kept out of the elaboration as black boxes and simulated from their own models, as in the two-state run.
sed 's/^module /(* blackbox *) module /' "${macros[@]}" > "$work/macro_boxes.sv"
timeout "$build_limit_s" yosys -q -p "read_slang $sources $work/macro_boxes.sv --top ipf; hierarchy -top ipf; proc; \
  opt_clean; write_verilog -noattr $work/rtl.v" > "$work/rtl.log" 2>&1 || fail "RTL elaboration ($work/rtl.log)"
grep -q '^module ipf' "$work/rtl.v" || fail "no module ipf in $work/rtl.v"
timeout "$build_limit_s" iverilog -g2012 -I tests/cases -o "$work/$name.vvp" -s "$top" \
  "$bench" "$work/rtl.v" "${macros[@]}" > "$work/icarus_compile.log" 2>&1 \
  || fail "Icarus compile ($work/icarus_compile.log)"
timeout "$limit_s" vvp -n "$work/$name.vvp" > "$work/four_state.log" 2>&1
verdict "four-state" "$work/four_state.log" $?

if [ ${#failed[@]} -eq 0 ]; then
  echo "$name: pass, Verilator seeds $seeds and the four-state RTL"
else
  list=$(printf '%s, ' "${failed[@]}")
  fail "${list%, }"
fi
