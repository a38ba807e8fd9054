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

flags=(--binary --timing -j 4 -Wno-fatal -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-ZERODLY -Wno-WIDTHTRUNC)
failed=0

# grant to channel FIFO write
sources=(rtl/wsq_pkg.sv rtl/wsq_clk_gate.sv rtl/wsq_sram_2048x39.sv rtl/wsq_secded_enc.sv rtl/wsq_secded_dec.sv
         rtl/wsq_pass_select.sv rtl/wsq_page_bank.sv rtl/wsq_reload.sv tb/macros/fakeram7_2048x39.v)
if verilator "${flags[@]}" --top-module tb_reload_latency -Mdir "$out/reload_latency" "${sources[@]}" \
     tests/unit/tb_reload_latency.sv "${cell_args[@]}" > "$out/build_reload_latency.log" 2>&1; then
  "$out/reload_latency/Vtb_reload_latency" +limit=$limit > "$out/reload_latency.log" 2>&1
  status=$?
  grep -E "FIGURE|ERROR" "$out/reload_latency.log"
  if [ $status -eq 0 ] && grep -q "^PASS reload latency" "$out/reload_latency.log"; then
    echo "PASS reload latency"
  else
    echo "FAIL reload latency"
    failed=$((failed + 1))
  fi
else
  echo "FAIL build reload_latency"
  failed=$((failed + 1))
fi

# pass order of one engine against the reference model's cases
sources=(rtl/wsq_pkg.sv rtl/wsq_clk_gate.sv rtl/wsq_die_engine.sv)
if verilator "${flags[@]}" --top-module tb_die_engine -Mdir "$out/die_engine" "${sources[@]}" \
     tests/unit/tb_die_engine.sv "${cell_args[@]}" > "$out/build_die_engine.log" 2>&1; then
  for case_file in tests/cases/pass_order_s*_l*.hex; do
    name=$(basename "$case_file" .hex)
    geometry=${name#pass_order_s}
    strings=${geometry%_l*}
    wordlines=${geometry#*_l}
    log="$out/die_engine_$name.log"
    "$out/die_engine/Vtb_die_engine" +strings=$strings +wordlines=$wordlines +expect=$case_file > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q "^PASS die engine order" "$log"; then
      echo "PASS die engine $name"
    else
      grep -m 3 ERROR "$log"
      echo "FAIL die engine $name"
      failed=$((failed + 1))
    fi
  done
else
  echo "FAIL build die_engine"
  failed=$((failed + 1))
fi

# pass order of an engine with two dies, each die against the same cases
sources=(rtl/wsq_pkg.sv rtl/wsq_clk_gate.sv rtl/wsq_die_pair.sv)
if verilator "${flags[@]}" --top-module tb_die_pair -Mdir "$out/die_pair" "${sources[@]}" \
     tests/unit/tb_die_pair.sv "${cell_args[@]}" > "$out/build_die_pair.log" 2>&1; then
  for case_file in tests/cases/pass_order_s*_l*.hex; do
    name=$(basename "$case_file" .hex)
    geometry=${name#pass_order_s}
    strings=${geometry%_l*}
    wordlines=${geometry#*_l}
    log="$out/die_pair_$name.log"
    "$out/die_pair/Vtb_die_pair" +strings=$strings +wordlines=$wordlines +expect=$case_file > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q "^PASS die pair order" "$log"; then
      echo "PASS die pair $name"
    else
      grep -m 3 ERROR "$log"
      echo "FAIL die pair $name"
      failed=$((failed + 1))
    fi
  done
else
  echo "FAIL build die_pair"
  failed=$((failed + 1))
fi

[ "$failed" -eq 0 ]
