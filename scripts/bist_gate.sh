#!/usr/bin/env bash
# usage: DB=final.odb [NETLIST=netlist.v] [BIST_WORK=folder] [FAULT_PATCH=file.patch] [SEED=n] [SOURCE_DIR=folder]
#        scripts/bist_gate.sh
set -u

flow_dir=${FLOW_DIR:-build/flow}
export DB=${DB:-$flow_dir/results/final.odb}
work=${BIST_WORK:-$flow_dir/bist_gate}
fault_patch=${FAULT_PATCH:-tests/faults/bist_stuck_bit.patch}
seed=${SEED:-1}
limit_s=${BIST_TIMEOUT:-1800}
macros=(tb/macros/fakeram_256x64.sv tb/macros/fakeram7_256x32.sv)
# the bench, model and package of the release under test: release 1.3's are the patched copy in build/eco/source
source_dir=${SOURCE_DIR:-.}

fail() {
  echo "bist_gate: FAIL, $*"
  exit 1
}

for tool in openroad verilator make c++ patch timeout; do
  command -v $tool > /dev/null || fail "no $tool"
done
for file in "${macros[@]}" "$fault_patch" tb/ipf_tb.sv tb/gate/bist_gate_tb.sv; do
  [ -f "$file" ] || fail "no file $file"
done
rm -rf "$work"
mkdir -p "$work"

# netlist from the database, written as the reset check writes it
if [ -z "${NETLIST:-}" ]; then
  [ -f "$DB" ] || fail "no database $DB"
  RESET_WORK=$work timeout "$limit_s" openroad -no_init -exit scripts/reset_x.tcl > "$work/netlist.log" 2>&1 \
    || fail "netlist from $DB ($work/netlist.log)"
fi
netlist=${NETLIST:-$work/netlist.v}
[ -s "$netlist" ] || fail "no netlist $netlist"

# the kit's logic cells, and plain flops and clock gates in place of its sequential models
tb/gate/cell_models.sh "$work/models" > "$work/models.log" 2>&1 || fail "cell models ($(tail -1 "$work/models.log"))"
rm -f "$work"/models/*_SEQ_*
tb/gate/sequential_models.sh "$work/models" >> "$work/models.log" 2>&1 \
  || fail "sequential models ($(tail -1 "$work/models.log"))"

# macro models with the planted fault, in a copy; a fault in the way model must fail ways 0 to 7, and one in the
# age model the age macro
mkdir -p "$work/planted/tb/macros"
cp "${macros[@]}" "$work/planted/tb/macros/"
patch -p1 -d "$work/planted" < "$fault_patch" > "$work/planted/patch.log" 2>&1 \
  || fail "$fault_patch did not apply ($work/planted/patch.log)"
expected=""
bits=""
if cmp -s tb/macros/fakeram7_256x32.sv "$work/planted/tb/macros/fakeram7_256x32.sv"; then
  bits=0
else
  expected=" age"
  bits=1
fi
if cmp -s tb/macros/fakeram_256x64.sv "$work/planted/tb/macros/fakeram_256x64.sv"; then
  bits=${bits}00000000
else
  expected=" way0 way1 way2 way3 way4 way5 way6 way7$expected"
  bits=${bits}11111111
fi
expected=${expected# }
[ -n "$expected" ] || fail "$fault_patch changed no macro model"

# one build for each set of macro models. The C++ is compiled at -O0, because at -Os the flat netlist takes over ten
# minutes to compile for a run of a few seconds.
build() {
  local name=$1
  shift
  timeout "$limit_s" verilator --binary --timing -j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MODDUP --x-initial unique --x-assign unique \
    --top-module bist_gate_tb -Mdir "$work/$name" -o simulation \
    "$source_dir/rtl/ipf_pkg.sv" "$source_dir/model/ipf_model_pkg.sv" "$source_dir/tb/ipf_tb.sv" tb/gate/bist_gate_tb.sv "$netlist" "$@" "$work"/models/*.v \
    > "$work/$name.log" 2>&1
}

# Verilator has no unknown state, so every flop, latch and memory word starts from random values and then from all
# ones. The bench's $error would stop the run before the monitor prints, so it is let through and the bench's own
# verdict is read.
simulate() {
  local name=$1
  local start=$2
  local log=$work/$name/$start.log
  local init="+verilator+rand+reset+1"
  [ "$start" = random ] && init="+verilator+rand+reset+2 +verilator+seed+$seed"
  timeout "$limit_s" "$work/$name/simulation" +test=bist $init +verilator+error+limit+1000 > "$log" 2>&1
}

begin=$SECONDS
build good "${macros[@]}" || fail "build with the macro models ($work/good.log)"
build fault "$work"/planted/tb/macros/*.sv || fail "build with the faulty macro models ($work/fault.log)"
built=$((SECONDS - begin))

begin=$SECONDS
for start in random all-ones; do

  # normal run: the bench passes and the engine ran March C- over every word of all nine macros
  simulate good $start
  status=$?
  log=$work/good/$start.log
  echo "$start start, macro models:"
  grep -E '^(run bist|bist )' "$log"
  [ $status -eq 0 ] || fail "simulation with the macro models stopped with exit $status ($log)"
  grep -qE '^BENCH FAIL|%Error|Assertion failed' "$log" && fail "bench failed with the macro models ($log)"
  grep -q '^BENCH PASS' "$log" || fail "no bench verdict with the macro models ($log)"
  tested=$(grep -E '^bist macro \w+: [1-9][0-9]* writes at 256 addresses, [1-9][0-9]* reads at 256 addresses$' "$log" \
    | awk '{sub(":", "", $3); printf "%s%s", (NR > 1 ? " " : ""), $3}')
  [ "$tested" = "way0 way1 way2 way3 way4 way5 way6 way7 age" ] \
    || fail "BIST reached every word of only: ${tested:-no macro} ($log)"
  clean=$(grep -E '^bist result: STATUS [0-9a-f]{8}, failing none$' "$log")
  [ -n "$clean" ] || fail "no clean BIST result with the macro models ($log)"

  # planted fault: the engine must flag exactly the macros of the changed model, and the bench must fail on its
  # report
  simulate fault $start
  status=$?
  log=$work/fault/$start.log
  echo "$start start, $(basename "$fault_patch"):"
  grep -E '^(run bist|bist result|bist first)|BIST' "$log"
  [ $status -eq 0 ] || fail "simulation with the planted fault stopped with exit $status ($log)"
  grep -q 'watchdog' "$log" && fail "watchdog with the planted fault ($log)"
  result=$(grep -E '^bist result: STATUS [0-9a-f]{8}, failing ' "$log")
  [ -n "$result" ] || fail "no BIST result with the planted fault ($log)"
  failing=${result#*failing }
  [ "$failing" = "$expected" ] || fail "BIST with the planted fault reports failing $failing, not $expected ($log)"
  grep -q '^BENCH FAIL' "$log" || fail "bench did not fail with the planted fault ($log)"
  grep -qE "BIST fail bits $bits\$" "$log" || fail "bench did not report BIST fail bits $bits ($log)"
done
simulated=$((SECONDS - begin))

echo "bist_gate: pass, netlist of $DB from random and all-ones starts, BIST tested $tested with" \
  "${clean#bist result: }; with $(basename "$fault_patch") ${result#bist result: }; builds ${built} s, four runs" \
  "${simulated} s"
