#!/usr/bin/env bash
# usage: [FAULT_DIR=folder] tests/cases/undriven_faults.sh
# the undriven check must fail on the RTL with its planted fault
set -u

faults=${FAULT_DIR:-build/undriven_faults}
rm -rf "$faults"
mkdir -p "$faults/source"
cp --parents design.json $(jq -r '.files[]' design.json) tb/macros/fakeram_256x64.sv tb/macros/fakeram7_256x32.sv \
  "$faults/source" || { echo "undriven_faults: FAIL, copying the sources"; exit 1; }
patch -s -p1 -d "$faults/source" < tests/faults/undriven_bits.patch || { echo "undriven_faults: FAIL, patch"; exit 1; }

( cd "$faults/source" && UNDRIVEN_WORK=../check "$OLDPWD/scripts/undriven.sh" ) > "$faults/check.log" 2>&1
status=$?
cat "$faults/check.log"
if [ $status -ne 0 ] && grep -q '^undriven: FAIL, 1 undriven variable parts' "$faults/check.log" \
   && grep -q 'u_expand.candidate \[5:2\]' "$faults/check.log"; then
  echo "undriven_faults: pass, the planted undriven bits were found"
else
  echo "undriven_faults: FAIL, the planted fault was not found (exit $status)"
  exit 1
fi
