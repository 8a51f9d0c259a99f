#!/usr/bin/env bash
# usage: [DESIGN_JSON=design.json] [UNDRIVEN_WORK=folder] scripts/undriven.sh
# every bit that the RTL reads has a driver; read_slang gives a variable's undriven bits an unknown constant, so
# those show as buffers from x, and an undriven net shows in yosys's check
set -u

design_json=${DESIGN_JSON:-design.json}
work=${UNDRIVEN_WORK:-build/undriven}

fail() {
  echo "undriven: FAIL, $*"
  exit 1
}

for tool in yosys jq timeout; do
  command -v $tool > /dev/null || fail "no $tool"
done
[ -f "$design_json" ] || fail "no design description $design_json"
rm -rf "$work"
mkdir -p "$work"

top=$(jq -r '.top' "$design_json")
sources=()
for file in $(jq -r '.files[]' "$design_json"); do
  [ -f "$file" ] || fail "no source $file"
  sources+=("$file")
done
[ ${#sources[@]} -gt 0 ] || fail "no RTL files in $design_json"

# elaboration alone, with the macros' models, before any pass that could tie the unknown bits
timeout 600 yosys -q -p "read_slang --top $top ${sources[*]} tb/macros/fakeram_256x64.sv tb/macros/fakeram7_256x32.sv; \
  hierarchy -top $top; write_rtlil $work/elaborated.il; proc; tee -o $work/check.txt check" > "$work/yosys.log" 2>&1 \
  || fail "elaboration ($work/yosys.log)"
[ -s "$work/elaborated.il" ] || fail "no elaborated design"
grep -q '^Found and reported [0-9]* problems' "$work/check.txt" || fail "no problem count in $work/check.txt"

awk '
  /^  cell / { type = $2; unknown = "" }
  /^    connect \\A / { if (type == "$buf" && $3 ~ /^[0-9]+.[01xz]*x/) unknown = $3 }
  /^    connect \\Y / { if (unknown != "") { $1 = $2 = ""; sub(/^ +/, ""); print unknown " drives " $0 }; unknown = "" }
' "$work/elaborated.il" > "$work/unknown.txt" || fail "reading $work/elaborated.il"

problems=$(sed -n 's/^Found and reported \([0-9]*\) problems.*/\1/p' "$work/check.txt" | tail -1)
unknown=$(wc -l < "$work/unknown.txt")
cat "$work/unknown.txt"
grep -E '^Warning' "$work/check.txt"
if [ "$unknown" -ne 0 ] || [ "$problems" -ne 0 ]; then
  fail "$unknown undriven variable parts, $problems check problems in $top"
fi
echo "undriven: pass, $top elaborated from ${#sources[@]} files, no undriven variable bit, 0 check problems"
