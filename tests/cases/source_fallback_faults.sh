#!/usr/bin/env bash
# usage: [FAULT_DIR=folder] tests/cases/source_fallback_faults.sh
# the source search bench must fail on the RTL with its planted fault, in every simulation
set -u

faults=${FAULT_DIR:-build/source_fallback_faults}
seeds=${CASE_SEEDS:-1 2 3 4 5 6 7 8}
rm -rf "$faults"
mkdir -p "$faults/source"
cp --parents $(jq -r '.files[]' design.json) "$faults/source" \
  || { echo "source_fallback_faults: FAIL, copying the sources"; exit 1; }
patch -s -p1 -d "$faults/source" < tests/faults/source_fallback_found.patch \
  || { echo "source_fallback_faults: FAIL, patch"; exit 1; }
jq --arg source "$faults/source" '.files |= map($source + "/" + .)' design.json > "$faults/design.json" \
  || { echo "source_fallback_faults: FAIL, design description"; exit 1; }

DESIGN_JSON="$faults/design.json" CASE_WORK="$faults/check" CASE_SEEDS="$seeds" scripts/rtl_case.sh source_fallback \
  > "$faults/check.log" 2>&1
status=$?
cat "$faults/check.log"
runs=$(( $(echo $seeds | wc -w) + 1 ))
caught=$(grep -cE '^(verilator seed [0-9]+|four-state): FAIL, ' "$faults/check.log")
if [ $status -ne 0 ] && [ "$caught" -eq "$runs" ]; then
  echo "source_fallback_faults: pass, the planted fault failed all $runs simulations"
else
  echo "source_fallback_faults: FAIL, the planted fault failed $caught of $runs simulations (exit $status)"
  exit 1
fi
