#!/usr/bin/env bash
# usage: [EXPAND_WORK=folder] [EXPAND_SEEDS="1 2 3"] [DESIGN_JSON=design.json] scripts/expand_wait.sh
set -u

work=${EXPAND_WORK:-build/expand_wait}
seeds=${EXPAND_SEEDS:-1 2 3 4 5 6 7 8}
build_limit_s=${EXPAND_BUILD_TIMEOUT:-600}
limit_s=${EXPAND_TIMEOUT:-60}
bench=tests/cases/expand_wait/expand_wait_tb.sv
macros=(tb/macros/fakeram_256x64.sv tb/macros/fakeram7_256x32.sv)

fail() {
  echo "expand_wait: FAIL, $*"
  exit 1
}

for tool in verilator yosys iverilog vvp jq sed timeout; do
  command -v $tool > /dev/null || fail "no $tool"
done
for file in "$bench" "${macros[@]}"; do
  [ -f "$file" ] || fail "no $file"
done
sources=$(jq -r '.files[]' "${DESIGN_JSON:-design.json}" | tr '\n' ' ')
[ -n "$sources" ] || fail "no RTL files in ${DESIGN_JSON:-design.json}"
rm -rf "$work"
mkdir -p "$work"
failed=()

# one simulation's verdict
verdict() {
  local name=$1
  local log=$2
  local status=$3
  local result
  result=$(grep -E '^EXPAND WAIT (PASS|FAIL)' "$log" | tail -1)
  [[ "$result" == "EXPAND WAIT PASS"* ]] || grep -E '^case ' "$log" | sed "s/^/$name: /"
  if [ "$status" -eq 124 ]; then
    echo "$name: FAIL, time-out after $limit_s s ($log)"
    failed+=("$name")
  elif [ "$status" -ne 0 ]; then
    echo "$name: FAIL, simulation stopped with exit $status ($log)"
    failed+=("$name")
  elif [[ "$result" == "EXPAND WAIT PASS"* ]]; then
    echo "$name: pass, ${result#EXPAND WAIT PASS: }"
  elif [[ "$result" == "EXPAND WAIT FAIL"* ]]; then
    echo "$name: FAIL, ${result#EXPAND WAIT FAIL: }"
    failed+=("$name")
  else
    echo "$name: FAIL, no verdict in $log"
    failed+=("$name")
  fi
}

# two-state, every variable without a reset value starting from random bits of each seed
timeout "$build_limit_s" verilator --binary --timing --threads 1 --build-jobs 2 --timescale 1ns/1ps -Wno-fatal \
  --x-assign unique --x-initial unique --top-module expand_wait_tb --Mdir "$work/verilator" \
  $sources "${macros[@]}" "$bench" > "$work/verilator_build.log" 2>&1 \
  || fail "Verilator build ($work/verilator_build.log)"
for seed in $seeds; do
  timeout "$limit_s" "$work/verilator/Vexpand_wait_tb" +verilator+rand+reset+2 +verilator+seed+$seed \
    > "$work/verilator_seed_$seed.log" 2>&1
  verdict "verilator seed $seed" "$work/verilator_seed_$seed.log" $?
done

# four-state, the RTL as Yosys elaborates it without optimization, so undriven bits stay unknown. The macros are
# kept out of the elaboration as black boxes and simulated from their own models, as in the two-state run.
sed 's/^module /(* blackbox *) module /' "${macros[@]}" > "$work/macro_boxes.sv"
timeout "$build_limit_s" yosys -q -p "read_slang $sources $work/macro_boxes.sv --top ipf; hierarchy -top ipf; proc; \
  opt_clean; write_verilog -noattr $work/rtl.v" > "$work/rtl.log" 2>&1 || fail "RTL elaboration ($work/rtl.log)"
grep -q '^module ipf' "$work/rtl.v" || fail "no module ipf in $work/rtl.v"
timeout "$build_limit_s" iverilog -g2012 -o "$work/expand_wait.vvp" -s expand_wait_tb \
  "$bench" "$work/rtl.v" "${macros[@]}" > "$work/icarus_compile.log" 2>&1 \
  || fail "Icarus compile ($work/icarus_compile.log)"
timeout "$limit_s" vvp -n "$work/expand_wait.vvp" > "$work/four_state.log" 2>&1
verdict "four-state" "$work/four_state.log" $?

if [ ${#failed[@]} -eq 0 ]; then
  echo "expand_wait: pass, Verilator seeds $seeds and the four-state RTL"
else
  list=$(printf '%s, ' "${failed[@]}")
  fail "${list%, }"
fi
