#!/bin/bash
# IRIG-B decoder unit testbench
set -u
cd "$(dirname "$0")/../../.."

build=${BUILD_DIR:-build/irig/unit}
rtl=${IRIG_RTL:-rtl/irig/irig_decoder.sv}
mkdir -p "$build"

# Start every variable at a random value when a seed is given
random_init=""
if [ -n "${RANDOM_SEED:-}" ]; then
  random_init="+verilator+rand+reset+2 +verilator+seed+$RANDOM_SEED"
  echo "irig: random initial values, seed $RANDOM_SEED"
fi

echo "irig: building with Verilator"
rm -rf "$build/verilator"
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --output-split-cfuncs 0 --top-module tb_irig_decoder -Mdir "$build/verilator" -o tb_irig_decoder \
  rtl/clock/bit_sync.sv "$rtl" tb/unit/irig/tb_irig_decoder.sv > "$build/verilator.log" 2>&1 \
  || { echo "FAIL irig: Verilator build, see $build/verilator.log"; echo "0 passed, 1 failed"; exit 1; }

echo "irig: running"
log="$build/tb_irig_decoder.log"
timeout 600 "$build/verilator/tb_irig_decoder" $random_init 2>&1 | tee "$log" | grep -E '^(==|PASS|FAIL)'
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
echo "${summary:-0 passed, 1 failed}"
echo "$summary" | grep -Eq '^[1-9][0-9]* passed, 0 failed$'
