#!/bin/bash
# Asynchronous FIFO unit testbench
# Usage: tb/unit/fifo/run.sh [quick]
set -u
cd "$(dirname "$0")/../../.."

build=${BUILD_DIR:-build/fifo/unit}
rtl=${FIFO_RTL:-rtl/fifo/async_fifo.sv}
mkdir -p "$build"
arguments=""
[ "${1:-}" = quick ] && arguments="+quick"

# Start every variable at a random value when a seed is given
random_init=""
if [ -n "${RANDOM_SEED:-}" ]; then
  random_init="+verilator+rand+reset+2 +verilator+seed+$RANDOM_SEED"
  echo "fifo: random initial values, seed $RANDOM_SEED"
fi

echo "fifo: building with Verilator"
rm -rf "$build/verilator"
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_async_fifo -Mdir "$build/verilator" -o tb_async_fifo \
  tb/unit/fifo/bit_sync_random.sv "$rtl" tb/unit/fifo/tb_async_fifo.sv > "$build/verilator.log" 2>&1 \
  || { echo "FAIL fifo: Verilator build, see $build/verilator.log"; echo "0 passed, 1 failed"; exit 1; }

echo "fifo: running"
log="$build/tb_async_fifo.log"
timeout 900 "$build/verilator/tb_async_fifo" $arguments $random_init 2>&1 | tee "$log" | grep -E '^(==|PASS|FAIL|  at)'
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
echo "${summary:-0 passed, 1 failed}"
echo "$summary" | grep -Eq '^[1-9][0-9]* passed, 0 failed$'
