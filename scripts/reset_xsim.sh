#!/usr/bin/env bash
# usage: scripts/reset_xsim.sh OUT_DIR [NAME=NETLIST ...]
# RTL_SIM and NETLIST_SIM hold the simulator command for OUT_DIR/rtl.f and OUT_DIR/netlist.f.
# RESET_XSIM_EXTRA names more bench files, such as a wrapper that is the top.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$(realpath -m "${1:?usage: reset_xsim.sh OUT_DIR [NAME=NETLIST ...]}")
shift
bench="tb/wsq_reset_xsim_tb.sv ${RESET_XSIM_EXTRA:-}"
cd "$root"
mkdir -p "$out"
failed=0

run() {
  local name=$1 command=$2 log="$out/$1.log"
  if [ -z "$command" ]; then
    echo "FAIL reset xsim $name: no simulator command given"
    failed=1
    return
  fi
  $command > "$log" 2>&1
  local status=$?
  grep -h -A1 "unknown\|^ERROR" "$log" | head -20
  if [ $status -eq 0 ] && grep -q "^RESET XSIM PASS" "$log"; then
    echo "PASS reset xsim $name"
  else
    echo "FAIL reset xsim $name: status $status, see $log"
    failed=1
  fi
}

# rtl
design=${RESET_XSIM_DESIGN:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}
printf '%s\n' $design tb/cells/*.v tb/macros/*.v $bench > "$out/rtl.f"
run rtl "${RTL_SIM:-}"

# netlists, with run-time copies of the kit's cell models under the LVT and SLVT names
if [ $# -eq 0 ]; then
  echo "reset xsim netlists: not run, none given"
  exit $failed
fi
stdcell=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell
mkdir -p "$out/cells"
models=()
# The copies would share the kit's primitives and the macros that guard them, so both are
# renamed in each copy.
primitives=$(grep -ho "^\s*primitive\s\+\w\+" "$stdcell"/asap7sc7p5t_*_RVT_*.v | awk '{print $2}' | sort -u)
for flavour in L SL; do
  rename=(-e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" -e "s/\`\(ifdef\|ifndef\|define\)\s\+\(\w\+\)/\`\1 \2_$flavour/")
  for primitive in $primitives; do
    rename+=(-e "s/\b$primitive\b/${primitive}_$flavour/g")
  done
  for source_file in "$stdcell"/asap7sc7p5t_*_RVT_*.v; do
    copy="$out/cells/$(basename "$source_file" .v)_$flavour.v"
    sed "${rename[@]}" "$source_file" > "$copy"
    models+=("$copy")
  done
done
if [ ${#models[@]} -eq 0 ]; then
  echo "FAIL reset xsim netlist: no cell models in $stdcell"
  exit 1
fi
for entry in "$@"; do
  name=${entry%%=*}
  netlist=${entry#*=}
  if [ "$name" = "$entry" ] || [ ! -f "$netlist" ]; then
    echo "FAIL reset xsim $name: no netlist file in '$entry'"
    failed=1
    continue
  fi
  printf '%s\n' "$netlist" "${models[@]}" tb/macros/*.v $bench > "$out/netlist.f"
  run "$name" "${NETLIST_SIM:-}"
done

exit $failed
