#!/usr/bin/env bash
# usage: tests/unit/run_latency.sh design.json build_folder limit revision
set -u

if [ $# -ne 4 ]; then
  echo "usage: $0 design.json build_folder limit revision"
  exit 2
fi
design=$(realpath -ms "$1")
out=$(realpath -ms "$2")
limit=$3
revision=$4
case $limit in
  '' | *[!0-9]*) echo "$0: the limit must be a whole number of cycles, not '$limit'"; exit 2 ;;
esac
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
  echo "FAIL latency: grant to channel FIFO $1 (limit $limit) on revision $revision"
  exit 1
}

mkdir -p "$out/cells"

# the revision's RTL list, include folders and macro models, as its design.json gives them
[ -f "$design" ] || fail "not measured, $design is missing"
tree=$(dirname "$design")
python3 - "$design" "$tree" > "$out/sources.f" <<'EOF' || fail "not measured, $design is not readable"
import json, sys
design = json.load(open(sys.argv[1]))
for folder in design.get("inc", []):
    print("+incdir+" + folder)
for name in design["files"]:
    print(name)
for macro in design.get("macros", []):
    print(f"{sys.argv[2]}/tb/macros/{macro}.v")
EOF
while read -r entry; do
  case $entry in
    +incdir+*) [ -d "${entry#+incdir+}" ] || fail "not measured, ${entry#+incdir+} is missing" ;;
    *) [ -f "$entry" ] || fail "not measured, $entry is missing" ;;
  esac
done < "$out/sources.f"

# run-time copies of the kit's cell models under the LVT names
stdcell=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
cell_args=()
for group in SEQ AO INVBUF SIMPLE OA; do
  source_file=$(ls "$stdcell"/asap7sc7p5t_${group}_RVT_*.v 2>/dev/null | head -n 1)
  [ -n "$source_file" ] || fail "not measured, no $group cell models under FLOW_HOME ($stdcell)"
  sed 's/_ASAP7_75t_R/_ASAP7_75t_L/g' "$source_file" > "$out/cells/$group.v"
  cell_args+=(-v "$out/cells/$group.v")
done

flags=(--binary --timing -j 4 -Wno-fatal -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-ZERODLY -Wno-WIDTHTRUNC)
verilator "${flags[@]}" --top-module tb_reload_latency -Mdir "$out/obj" -f "$out/sources.f" \
  tests/unit/tb_reload_latency.sv "${cell_args[@]}" > "$out/build.log" 2>&1 ||
  fail "not measured, the test does not build, see $out/build.log"

# the test waits for the grant without a bound of its own, so the run is stopped after a minute
log=$out/reload_latency.log
rm -f "$log"
timeout 60 "$out/obj/Vtb_reload_latency" +limit="$limit" > "$log" 2>&1
status=$?
[ $status -ne 124 ] || fail "not measured, the test did not finish in a minute, see $log"

# exactly one figure line with a whole number of cycles, else nothing was measured
figures=$(grep -c "^FIGURE grant_to_fifo_cycles" "$log")
cycles=$(sed -n 's/^FIGURE grant_to_fifo_cycles \([0-9][0-9]*\)$/\1/p' "$log")
if [ "$figures" -ne 1 ] || [ -z "$cycles" ]; then
  fail "not measured, no figure in $log"
fi
[ "$cycles" -le "$limit" ] || fail "$cycles core cycles"
if [ $status -ne 0 ] || ! grep -q "^PASS reload latency" "$log"; then
  fail "$cycles core cycles with errors, see $log"
fi
echo "PASS latency: grant to channel FIFO $cycles core cycles (limit $limit) on revision $revision"
