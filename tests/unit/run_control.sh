#!/usr/bin/env bash
# usage: tests/unit/run_control.sh [build folder] [latency limit]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(realpath -m "${1:-$root/build/unit_control}")
limit=${2:-7}
mkdir -p "$out/cells"
cd "$root"

# run-time copies of the kit's cell models under the LVT names
stdcell=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell
cell_args=()
for group in SEQ AO INVBUF SIMPLE OA; do
  source_file=$(ls "$stdcell"/asap7sc7p5t_${group}_RVT_*.v | head -n 1)
  if [ -z "$source_file" ]; then
    echo "missing cell models for $group"
    exit 1
  fi
  sed 's/_ASAP7_75t_R/_ASAP7_75t_L/g' "$source_file" > "$out/cells/$group.v"
  cell_args+=(-v "$out/cells/$group.v")
done

sources=(rtl/wsq_pkg.sv rtl/wsq_clk_gate.sv rtl/wsq_sram_2048x39.sv rtl/wsq_secded_enc.sv rtl/wsq_secded_dec.sv
         rtl/wsq_pass_select.sv rtl/wsq_page_bank.sv rtl/wsq_reload.sv tb/macros/fakeram7_2048x39.v)

verilator --binary --timing -j 4 -Wno-fatal -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-ZERODLY -Wno-WIDTHTRUNC \
  --top-module tb_reload_latency -Mdir "$out/reload_latency" "${sources[@]}" tests/unit/tb_reload_latency.sv \
  "${cell_args[@]}" > "$out/build_reload_latency.log" 2>&1
if [ $? -ne 0 ]; then
  echo "FAIL build reload_latency"
  exit 1
fi

"$out/reload_latency/Vtb_reload_latency" +limit=$limit > "$out/reload_latency.log" 2>&1
status=$?
grep -E "FIGURE|ERROR" "$out/reload_latency.log"
if [ $status -eq 0 ] && grep -q "^PASS reload latency" "$out/reload_latency.log"; then
  echo "PASS reload latency"
else
  echo "FAIL reload latency"
  exit 1
fi
