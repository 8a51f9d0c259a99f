#!/usr/bin/env bash
# usage: DB=final.odb [NETLIST=netlist.v] FAULT_DIR=folder tests/cases/bist_gate_faults.sh
# the BIST gate check must fail, for the BIST's reason, when its planted fault is a patch that plants nothing
set -u

flow_dir=${FLOW_DIR:-build/flow}
database=${DB:-$flow_dir/results/final.odb}
faults=${FAULT_DIR:-$flow_dir/bist_gate_faults}
rm -rf "$faults"
mkdir -p "$faults"

DB="$database" BIST_WORK="$faults/no_fault" FAULT_PATCH=tests/cases/bist_gate/no_fault.patch scripts/bist_gate.sh \
  > "$faults/no_fault.log" 2>&1
status=$?
verdict=$(grep -E '^bist_gate: (pass|FAIL)' "$faults/no_fault.log" | tail -1)
if [ $status -ne 0 ] && [[ "$verdict" == "bist_gate: FAIL, BIST with the planted fault reports failing none,"* ]]; then
  echo "no_fault: as expected ($verdict)"
  echo "bist gate faults: every case as expected"
else
  echo "no_fault: NOT AS EXPECTED, wanted a FAIL for a clean BIST result, exit $status ($verdict)"
  echo "bist gate faults: 1 not as expected"
  exit 1
fi
