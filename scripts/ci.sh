#!/usr/bin/env bash
set -u

logs=build/ci
mkdir -p "$logs"
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "ci: $name"
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -n 3 "$logs/$name.log"
  else
    failed=$((failed + 1))
    tail -n 40 "$logs/$name.log"
    echo "ci: $name failed"
    return 1
  fi
}

placed=build/flow/results/3_3_place_dp.odb

# function checks beside the flow
step function signoff run signoff/ipf.toml --only lock,design,bench,coverage,mutants --out "$logs/function" \
  > "$logs/function.out" 2>&1 &
function_job=$!
# release 1.3's patched RTL, bench and model
step eco_function bash -c "make eco-source && signoff run signoff/ipf_eco.toml --only lock,design,bench,coverage,mutants \
  --out $logs/eco_function" > "$logs/eco_function.out" 2>&1 &
eco_function_job=$!
# the expander's destination windows and the fill's source search on the RTL
step expand_wait env CASE_WORK="$logs/expand_wait" scripts/rtl_case.sh expand_wait > "$logs/expand_wait.out" 2>&1 &
expand_wait_job=$!
step source_fallback env CASE_WORK="$logs/source_fallback" scripts/rtl_case.sh source_fallback \
  > "$logs/source_fallback.out" 2>&1 &
source_fallback_job=$!
step flow make place
for job in "$function_job" "$eco_function_job" "$expand_wait_job" "$source_fallback_job"; do
  if wait "$job"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
cat "$logs/function.out" "$logs/eco_function.out" "$logs/expand_wait.out" "$logs/source_fallback.out"
step expand_wait_eco env DESIGN_JSON=build/eco/design.json CASE_WORK="$logs/expand_wait_eco" \
  scripts/rtl_case.sh expand_wait
step source_fallback_eco env DESIGN_JSON=build/eco/design.json CASE_WORK="$logs/source_fallback_eco" \
  scripts/rtl_case.sh source_fallback
step source_fallback_faults env FAULT_DIR="$logs/source_fallback_faults" tests/cases/source_fallback_faults.sh
step undriven env UNDRIVEN_WORK="$logs/undriven" scripts/undriven.sh
step undriven_eco env DESIGN_JSON=build/eco/design.json UNDRIVEN_WORK="$logs/undriven_eco" scripts/undriven.sh
step undriven_faults env FAULT_DIR="$logs/undriven_faults" tests/cases/undriven_faults.sh
step early signoff run signoff/ipf.toml --early "$placed" --out "$logs/early"
step floorplan env DB="$placed" openroad -no_init -exit scripts/check_floorplan.tcl

# the floorplan check must fail on a database with planted faults
step floorplan_faults bash -c "DB=$placed openroad -no_init -exit tests/cases/floorplan_faults.tcl && ! DB=build/flow/results/floorplan_faults.odb openroad -no_init -exit scripts/check_floorplan.tcl"

echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
