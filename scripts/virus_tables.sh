#!/usr/bin/env bash
# usage: [VIRUS_WORK=folder] scripts/virus_tables.sh
# the virus run's table accesses, counted at the nine macros' enables in a copy of the bench with
# tests/measurements/virus_table_counts.patch applied; sign-off's bench may not reach inside the design
set -u

flow_dir=${FLOW_DIR:-build/flow}
work=${VIRUS_WORK:-$flow_dir/virus_tables}

fail() {
  echo "virus_tables: FAIL, $*"
  exit 1
}

for tool in verilator jq patch make; do
  command -v $tool > /dev/null || fail "no $tool"
done
rm -rf "$work"
mkdir -p "$work/tb"
cp tb/ipf_tb.sv "$work/tb/"
patch -d "$work" -p1 < tests/measurements/virus_table_counts.patch > "$work/patch.log" 2>&1 \
  || fail "the measurement patch does not apply ($work/patch.log)"

sources=$(jq -r '.files[]' design.json | tr '\n' ' ')
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  -Wno-ZERODLY --Mdir "$work/obj" --cc --main --exe --prefix Vbench --top-module ipf_tb -o bench \
  --x-initial unique --x-assign unique -Itb/macros -Imodel -Itb -Irtl $sources \
  tb/macros/fakeram_256x64.sv tb/macros/fakeram7_256x32.sv model/ipf_model_pkg.sv "$work/tb/ipf_tb.sv" \
  > "$work/build.log" 2>&1 || fail "verilator ($work/build.log)"
make -s -C "$work/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$work/build.log" 2>&1 \
  || fail "compile ($work/build.log)"
timeout 600 "$work/obj/bench" +test=virus > "$work/virus.log" 2>&1
status=$?
grep -E '^(FIGURE|virus window)' "$work/virus.log"
[ $status -eq 0 ] || fail "the virus run stopped with exit $status ($work/virus.log)"
grep -q 'BENCH PASS' "$work/virus.log" || fail "the virus run did not pass ($work/virus.log)"
line=$(grep -E '^virus window:' "$work/virus.log") || fail "no window line in $work/virus.log"
echo "virus_tables: pass, ${line#virus window: }"
