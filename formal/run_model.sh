#!/bin/sh
# usage: run_model.sh MODEL NAME [CONSTANT=VALUE ...]
set -eu

model=$1
name=$2
shift 2
out=${FORMAL_BUILD:-build/formal}/$name
threads=${FORMAL_THREADS:-4}
limit=${FORMAL_TIMEOUT:-300}

command -v rumur >/dev/null || { echo "$name: rumur not found (apt-get install rumur)" >&2; exit 2; }
mkdir -p "$out"
cp "$model" "$out/model.m"
for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    grep -q "^  $constant: " "$out/model.m" || { echo "$name: no constant $constant in $model" >&2; exit 2; }
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$out/model.m"
done

rumur --threads "$threads" --pack-state off --deadlock-detection stuck --output "$out/verifier.c" "$out/model.m"
cc -std=c11 -O2 -mcx16 -o "$out/verifier" "$out/verifier.c" -lpthread

start=$(date +%s)
status=0
timeout "$limit" "$out/verifier" > "$out/verifier.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/verifier.log" | tail -n 1)

# anything but a finished run without errors is a failure, a time-out included
if [ "$status" -eq 0 ] && grep -q "No error found" "$out/verifier.log"; then
    echo "$name: pass, ${states:-?} states, ${seconds} s"
    exit 0
fi
if [ "$status" -eq 124 ]; then
    echo "$name: FAIL, timed out after ${limit} s" >&2
else
    echo "$name: FAIL, see $out/verifier.log" >&2
    grep -m 1 -A 2 "error trace for" "$out/verifier.log" >&2 || true
fi
exit 1
