#!/usr/bin/env bash
# usage: DB=placed.odb FAULT_DIR=folder tests/cases/own_check_faults.sh
# each of the scan, reset, Vt, synchronizer, IR and views scripts must fail on its planted faults, and the IR script must pass on
# its good case.
set -u

flow_dir=${FLOW_DIR:-build/flow}
database=${DB:-$flow_dir/results/3_3_place_dp.odb}
faults=${FAULT_DIR:-$flow_dir/own_check_faults}
rm -rf "$faults"
mkdir -p "$faults"
missed=0

expect() {
  local wanted=$1
  local name=$2
  shift 2
  "$@" > "$faults/$name.log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -E '^[a-z_]+: (pass|FAIL)' "$faults/$name.log" | tail -1)
  if { [ "$wanted" = fail ] && [ $status -ne 0 ] && [[ "$verdict" == *FAIL* ]]; } \
     || { [ "$wanted" = pass ] && [ $status -eq 0 ] && [[ "$verdict" == *pass* ]]; }; then
    echo "$name: as expected ($verdict)"
  else
    echo "$name: NOT AS EXPECTED, wanted $wanted, exit $status ($verdict)"
    missed=$((missed + 1))
  fi
}

for fault in scan_enable scan_structure reset vt synchronizer; do
  if ! FAULT=$fault DB="$database" FAULT_DIR="$faults" openroad -no_init -exit tests/cases/own_check_faults.tcl \
       > "$faults/make_$fault.log" 2>&1; then
    echo "$fault: NOT AS EXPECTED, the faulty database was not written ($faults/make_$fault.log)"
    missed=$((missed + 1))
  fi
done

expect fail scan_enable env DB="$faults/scan_enable_fault.odb" SCAN_WORK="$faults/scan_enable" scripts/scan_shift.sh
expect fail scan_structure env DB="$faults/scan_structure_fault.odb" SCAN_WORK="$faults/scan_structure" scripts/scan_shift.sh
expect fail reset env DB="$faults/reset_fault.odb" RESET_WORK="$faults/reset" scripts/reset_x.sh
expect fail vt env DB="$faults/vt_fault.odb" openroad -no_init -exit scripts/vt_share.tcl
expect fail synchronizer env DB="$faults/synchronizer_fault.odb" openroad -no_init -exit scripts/check_synchronizers.tcl
expect pass ir_good "$PYTHON_EXE" scripts/ir_scaled.py tests/cases/ir_scaled/pass "$faults/ir_pass.png"
expect fail ir_over "$PYTHON_EXE" scripts/ir_scaled.py tests/cases/ir_scaled/over "$faults/ir_over.png"
expect fail ir_unread "$PYTHON_EXE" scripts/ir_scaled.py tests/cases/ir_scaled/unread "$faults/ir_unread.png"
expect fail ir_mismatch "$PYTHON_EXE" scripts/ir_scaled.py tests/cases/ir_scaled/mismatch "$faults/ir_mismatch.png"
expect fail ir_corner "$PYTHON_EXE" scripts/ir_scaled.py tests/cases/ir_scaled/corner "$faults/ir_corner.png"
expect fail ir_missing "$PYTHON_EXE" scripts/ir_scaled.py tests/cases/ir_scaled/absent "$faults/ir_absent.png"

# the views' read-back must fail with one pin moved off its edge
if python3 tests/cases/read_views/make_bad_views.py "$flow_dir/results/views" "$faults/bad_views" > "$faults/make_views.log" 2>&1; then
  expect fail views_pin_off_edge "$PYTHON_EXE" scripts/read_views.py "$faults/bad_views" "$faults/bad_views.txt" \
    "$flow_dir/signoff/report.json"
else
  echo "views_pin_off_edge: NOT AS EXPECTED, the faulty views were not written ($faults/make_views.log)"
  missed=$((missed + 1))
fi

if [ $missed -ne 0 ]; then
  echo "own check faults: $missed not as expected"
  exit 1
fi
echo "own check faults: every case as expected"
