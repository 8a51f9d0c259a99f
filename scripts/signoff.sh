#!/usr/bin/env bash
set -u

flow_dir=${FLOW_DIR:-build/flow}
final=$flow_dir/results/final.odb
logs=$flow_dir/signoff_logs
mkdir -p "$logs"
rm -f "$logs/summary.txt"
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "signoff: $name"
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -n 3 "$logs/$name.log"
  else
    failed=$((failed + 1))
    tail -n 30 "$logs/$name.log"
    echo "signoff: $name failed"
  fi
}

# sign-off's own checks, every level and mode
# RECORD=1 renews runs/signoff.csv from this run, RELEASE=1 applies the release bars
options=()
if [ "${RECORD:-0}" = 1 ]; then
  options=(--record)
fi
if [ "${RELEASE:-0}" = 1 ]; then
  options+=(--release)
fi
step signoff signoff run "${SIGNOFF_CONFIG:-signoff/ipf.toml}" --out "$flow_dir/signoff" "${options[@]}"

# the project's checks of what sign-off does not measure
step scan_shift env DB="$final" SCAN_WORK="$flow_dir/scan_shift" scripts/scan_shift.sh
step undriven env UNDRIVEN_WORK="$flow_dir/undriven" scripts/undriven.sh
step reset_x env DB="$final" RESET_WORK="$flow_dir/reset_x" scripts/reset_x.sh
step reset_x_rtl env RTL=1 RESET_WORK="$flow_dir/reset_x_rtl" scripts/reset_x.sh
step bist_gate env DB="$final" BIST_WORK="$flow_dir/bist_gate" scripts/bist_gate.sh
step vt_share env DB="$final" openroad -no_init -exit scripts/vt_share.tcl
step clock_skew env DB="$final" openroad -no_init -exit scripts/clock_skew.tcl
step synchronizers env DB="$final" openroad -no_init -exit scripts/check_synchronizers.tcl
step floorplan env DB="$final" openroad -no_init -exit scripts/check_floorplan.tcl
step ir_scaled "$PYTHON_EXE" scripts/ir_scaled.py "$flow_dir/signoff" "$flow_dir/ir_scaled.png"
step read_views "$PYTHON_EXE" scripts/read_views.py "$flow_dir/results/views" "$flow_dir/views_report.txt" "$flow_dir/signoff/report.json"
step own_check_faults env DB="$final" FAULT_DIR="$flow_dir/own_check_faults" tests/cases/own_check_faults.sh

echo "signoff: $passed passed, $failed failed" | tee "$logs/summary.txt"
test "$failed" -eq 0
