#!/usr/bin/env bash
# usage: DB=placed.odb [NETLIST=netlist.v] [RTL=1] [RESET_WORK=folder] scripts/reset_x.sh
set -u

flow_dir=${FLOW_DIR:-build/flow}
export DB=${DB:-$flow_dir/results/3_3_place_dp.odb}
export RESET_WORK=${RESET_WORK:-$flow_dir/reset_x}
seed=${SEED:-1}
limit_s=${RESET_TIMEOUT:-3600}

fail() {
  echo "reset_x: FAIL, $*"
  exit 1
}

for tool in openroad tclsh iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "no $tool"
done
rm -rf "$RESET_WORK"
mkdir -p "$RESET_WORK"

# the netlist written from the database unless one is given, or with RTL=1 the RTL as Yosys elaborates it, with
# the macros' models inside and no optimization
if [ "${RTL:-0}" = 1 ]; then
  command -v yosys > /dev/null || fail "no yosys"
  command -v jq > /dev/null || fail "no jq"
  sources=$(jq -r '.files[]' "${DESIGN_JSON:-design.json}" | tr '\n' ' ')
  [ -n "$sources" ] || fail "no RTL files in design.json"
  timeout "$limit_s" yosys -q -p "read_slang $sources tb/macros/fakeram_256x64.sv tb/macros/fakeram7_256x32.sv --top ipf; \
    hierarchy -top ipf; proc; opt_clean; write_verilog -noattr $RESET_WORK/rtl.v" > "$RESET_WORK/rtl.log" 2>&1 \
    || fail "RTL elaboration ($RESET_WORK/rtl.log)"
  netlist=$RESET_WORK/rtl.v
  macros=()
  view="RTL"
else
  if [ -z "${NETLIST:-}" ]; then
    [ -f "$DB" ] || fail "no database $DB"
    timeout "$limit_s" openroad -no_init -exit scripts/reset_x.tcl > "$RESET_WORK/netlist.log" 2>&1 \
      || fail "netlist from $DB ($RESET_WORK/netlist.log)"
  fi
  netlist=${NETLIST:-$RESET_WORK/netlist.v}
  macros=(tb/macros/fakeram_256x64.sv tb/macros/fakeram7_256x32.sv)
  view="netlist"
fi
[ -f "$netlist" ] || fail "no netlist $netlist"

tb/gate/cell_models.sh "$RESET_WORK/models" > "$RESET_WORK/models.log" 2>&1 || fail "cell models ($(tail -1 "$RESET_WORK/models.log"))"
tclsh tb/gate/gate_wrapper.tcl "$netlist" "$RESET_WORK/ipf_gate.v" > "$RESET_WORK/wrapper.log" 2>&1 \
  || fail "ports of $netlist ($(tail -1 "$RESET_WORK/wrapper.log"))"

# every flop, latch and memory word starts unknown, as Icarus leaves them
timeout "$limit_s" iverilog -g2012 -o "$RESET_WORK/reset_x.vvp" -s reset_x_tb \
  tb/gate/reset_x_tb.sv "$RESET_WORK/ipf_gate.v" "$netlist" "${macros[@]}" "$RESET_WORK"/models/*.v \
  > "$RESET_WORK/compile.log" 2>&1 || fail "compile ($RESET_WORK/compile.log)"
timeout "$limit_s" vvp -n "$RESET_WORK/reset_x.vvp" +seed=$seed > "$RESET_WORK/simulation.log" 2>&1
status=$?
grep -E '^(resets|traffic|register (read|write)|\w+: (pass|FAIL))' "$RESET_WORK/simulation.log"
result=$(grep -E '^RESET X (PASS|FAIL)' "$RESET_WORK/simulation.log" | tail -1)
[ $status -eq 0 ] || fail "simulation stopped with exit $status ($RESET_WORK/simulation.log)"
case "$result" in
  "RESET X PASS"*)
    echo "reset_x: pass, $view, ${result#RESET X PASS: }"
    ;;
  "RESET X FAIL"*)
    fail "$view, ${result#RESET X FAIL: }"
    ;;
  *)
    fail "no verdict in $RESET_WORK/simulation.log"
    ;;
esac
