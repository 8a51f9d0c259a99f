#!/usr/bin/env bash
set -u

logs=build/ci
mkdir -p "$logs"
rm -f "$logs/verdicts"
touch "$logs/verdicts"

# each step's verdict goes to a file, so that steps in background chains are counted too
step() {
  local name=$1
  shift
  echo "ci: $name"
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "pass $name" >> "$logs/verdicts"
    tail -n 3 "$logs/$name.log"
  else
    echo "fail $name" >> "$logs/verdicts"
    tail -n 40 "$logs/$name.log"
    echo "ci: $name failed"
    return 1
  fi
}

placed=build/flow/results/3_3_place_dp.odb

# release 1.3's patched RTL, bench and model, which the background steps read
step eco_source make eco-source

# function checks beside the flow
step function signoff run signoff/ipf.toml --only lock,design,bench,coverage,mutants --out "$logs/function" \
  > "$logs/function.out" 2>&1 &
step eco_function signoff run signoff/ipf_eco.toml --only lock,design,bench,coverage,mutants \
  --out "$logs/eco_function" > "$logs/eco_function.out" 2>&1 &

# the expander's destination windows and the fill's source search on both RTLs, in two chains of two threads
(
  step expand_wait env CASE_WORK="$logs/expand_wait" scripts/rtl_case.sh expand_wait
  step source_fallback env CASE_WORK="$logs/source_fallback" scripts/rtl_case.sh source_fallback
  step source_fallback_faults env FAULT_DIR="$logs/source_fallback_faults" tests/cases/source_fallback_faults.sh
) > "$logs/rtl_cases.out" 2>&1 &
(
  step expand_wait_eco env DESIGN_JSON=build/eco/design.json CASE_WORK="$logs/expand_wait_eco" \
    scripts/rtl_case.sh expand_wait
  step source_fallback_eco env DESIGN_JSON=build/eco/design.json CASE_WORK="$logs/source_fallback_eco" \
    scripts/rtl_case.sh source_fallback
) > "$logs/rtl_cases_eco.out" 2>&1 &

step flow make place
wait
cat "$logs/function.out" "$logs/eco_function.out" "$logs/rtl_cases.out" "$logs/rtl_cases_eco.out"
step undriven env UNDRIVEN_WORK="$logs/undriven" scripts/undriven.sh
step undriven_eco env DESIGN_JSON=build/eco/design.json UNDRIVEN_WORK="$logs/undriven_eco" scripts/undriven.sh
step undriven_faults env FAULT_DIR="$logs/undriven_faults" tests/cases/undriven_faults.sh
step early signoff run signoff/ipf.toml --early "$placed" --out "$logs/early"
step floorplan env DB="$placed" openroad -no_init -exit scripts/check_floorplan.tcl

# the floorplan check must fail on a database with planted faults
step floorplan_faults bash -c "DB=$placed openroad -no_init -exit tests/cases/floorplan_faults.tcl && ! DB=build/flow/results/floorplan_faults.odb openroad -no_init -exit scripts/check_floorplan.tcl"

# every step above must have left a verdict, so a chain that died is a failure
passed=$(grep -c '^pass ' "$logs/verdicts")
failed=$(grep -c '^fail ' "$logs/verdicts")
steps=15
if [ $((passed + failed)) -ne $steps ]; then
  echo "ci: $((passed + failed)) verdicts for $steps steps"
  failed=$((failed + 1))
fi
echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
