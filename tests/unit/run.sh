#!/usr/bin/env bash
# usage: tests/unit/run.sh [build folder]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(realpath -m "${1:-$root/build/unit}")
mkdir -p "$out/cells"
cd "$root"

passed=0
failed=0

result() {
  if [ "$2" -eq 0 ]; then
    echo "PASS $1"
    passed=$((passed + 1))
  else
    echo "FAIL $1"
    failed=$((failed + 1))
  fi
}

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

flags=(--timing -j 3 -Wno-fatal -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-ZERODLY -Wno-WIDTHTRUNC)
wrappers=(rtl/wsq_clk_gate.sv rtl/wsq_sync_bit.sv rtl/wsq_rst_sync.sv)

# lint
for module in wsq_secded_enc wsq_secded_dec wsq_fill_if wsq_fill_xfer wsq_chan_fifo wsq_stat_fifo \
              wsq_clk_gate wsq_clk_mux wsq_rst_sync wsq_sync_bit wsq_sram_2048x39 wsq_sram_64x28; do
  sources=(rtl/$module.sv rtl/wsq_secded_enc.sv "${wrappers[@]}" tb/macros/fakeram7_2048x39.v tb/macros/fakeram7_64x28.v)
  log="$out/lint_$module.log"
  verilator --lint-only -Wall -Wno-fatal -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-MULTITOP --top-module $module \
    $(printf '%s\n' "${sources[@]}" | sort -u) "${cell_args[@]}" > "$log" 2>&1
  status=$?
  if grep -qE '^%(Warning|Error)[^:]*: (rtl|tb)/' "$log"; then
    status=1
  fi
  result "lint $module" $status
done

# hsiao matrix in both lanes' rtl
for file in rtl/wsq_secded_enc.sv rtl/wsq_secded_dec.sv; do
  python3 tests/unit/hsiao_matrix.py check "$file" > "$out/hsiao_$(basename "$file" .sv).log" 2>&1
  result "hsiao masks $(basename "$file")" $?
done
python3 tests/unit/hsiao_matrix.py table | diff -q - tests/unit/hsiao_matrix.txt > /dev/null
result "hsiao table" $?

build() {
  local name=$1
  shift
  verilator --binary "${flags[@]}" --top-module tb_$name -Mdir "$out/$name" tests/unit/tb_$name.sv "$@" \
    "${cell_args[@]}" > "$out/build_$name.log" 2>&1
}

simulate() {
  local name=$1 mode=$2 seed=$3
  "$out/$name/Vtb_$name" +verilator+seed+$seed +mode=$mode > "$out/${name}_${mode}_$seed.log" 2>&1
  result "$name mode $mode seed $seed" $?
}

# secded
if build secded rtl/wsq_secded_enc.sv rtl/wsq_secded_dec.sv; then
  simulate secded 0 1
else
  result "build secded" 1
fi

# channel and status fifos: design clocks, then random clocks with resets
for name in chan_fifo stat_fifo; do
  if build $name rtl/wsq_$name.sv "${wrappers[@]}"; then
    simulate $name 0 1
    for seed in $(seq 1 12); do
      simulate $name 1 $seed
    done
  else
    result "build $name" 1
  fi
done

# fill interface and transfer
if build fill rtl/wsq_fill_if.sv rtl/wsq_fill_xfer.sv rtl/wsq_secded_enc.sv rtl/wsq_secded_dec.sv "${wrappers[@]}"; then
  simulate fill 0 1
  for seed in $(seq 1 8); do
    simulate fill 1 $seed
  done
else
  result "build fill" 1
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
