#!/usr/bin/env bash
# usage: DB=placed.odb [NETLIST=netlist.v] [SCAN_WORK=folder] scripts/scan_shift.sh
set -u

flow_dir=${FLOW_DIR:-build/flow}
export DB=${DB:-$flow_dir/results/3_3_place_dp.odb}
export SCAN_WORK=${SCAN_WORK:-$flow_dir/scan_shift}
seed=${SEED:-1}
limit_s=${SCAN_TIMEOUT:-3600}

fail() {
  echo "scan_shift: FAIL, $*"
  exit 1
}

for tool in openroad tclsh iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "no $tool"
done
[ -f "$DB" ] || fail "no database $DB"
rm -rf "$SCAN_WORK"
mkdir -p "$SCAN_WORK"

# chains traced in the database, and the netlist written from it unless one is given
timeout "$limit_s" openroad -no_init -exit scripts/scan_shift.tcl > "$SCAN_WORK/trace.log" 2>&1
status=$?
grep -E '^(chain|fault|structure)' "$SCAN_WORK/trace.log"
[ $status -eq 0 ] || fail "chain structure in $DB (exit $status, $SCAN_WORK/trace.log)"
netlist=${NETLIST:-$SCAN_WORK/netlist.v}
[ -f "$netlist" ] || fail "no netlist $netlist"

plusargs=()
longest=0
rows=0
while read -r chain length inversion rest; do
  plusargs+=("+length$chain=$length" "+inversion$chain=$inversion")
  [ "$length" -gt "$longest" ] && longest=$length
  rows=$((rows + 1))
done < "$SCAN_WORK/chains.txt"
[ $rows -eq 16 ] || fail "$rows chains traced, 16 expected"
cycles=$((longest + 256))

tb/gate/cell_models.sh "$SCAN_WORK/models" > "$SCAN_WORK/models.log" 2>&1 || fail "cell models ($(tail -1 "$SCAN_WORK/models.log"))"
tclsh tb/gate/gate_wrapper.tcl "$netlist" "$SCAN_WORK/ipf_gate.v" > "$SCAN_WORK/wrapper.log" 2>&1 \
  || fail "ports of $netlist ($(tail -1 "$SCAN_WORK/wrapper.log"))"

# shift through every chain at once
timeout "$limit_s" iverilog -g2012 -o "$SCAN_WORK/scan_shift.vvp" -s scan_shift_tb \
  tb/scan/scan_shift_tb.sv "$SCAN_WORK/ipf_gate.v" "$netlist" \
  tb/macros/fakeram_256x64.sv tb/macros/fakeram7_256x32.sv "$SCAN_WORK"/models/*.v \
  > "$SCAN_WORK/compile.log" 2>&1 || fail "compile ($SCAN_WORK/compile.log)"
timeout "$limit_s" vvp -n "$SCAN_WORK/scan_shift.vvp" +cycles=$cycles +seed=$seed "${plusargs[@]}" \
  > "$SCAN_WORK/simulation.log" 2>&1
status=$?
grep -E '^chain [0-9]+: ' "$SCAN_WORK/simulation.log"
result=$(grep -E '^SCAN SHIFT (PASS|FAIL)' "$SCAN_WORK/simulation.log" | tail -1)
[ $status -eq 0 ] || fail "simulation stopped with exit $status ($SCAN_WORK/simulation.log)"
case "$result" in
  "SCAN SHIFT PASS"*)
    echo "scan_shift: pass, ${result#SCAN SHIFT PASS: }, $cycles cycles at 10 ns on clk and reg_clk, scan_en high"
    ;;
  "SCAN SHIFT FAIL"*)
    fail "${result#SCAN SHIFT FAIL: }"
    ;;
  *)
    fail "no verdict in $SCAN_WORK/simulation.log"
    ;;
esac
