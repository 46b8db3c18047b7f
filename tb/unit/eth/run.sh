#!/bin/bash
# Ethernet MAC testbench, with RXC 100 ppm fast and 100 ppm slow
set -u
cd "$(dirname "$0")/../../.."

build=${ETH_BUILD:-${BUILD_DIR:-build/eth/unit}}
rtl=${ETH_RTL:-rtl/eth}
fifo=${ETH_FIFO:-rtl/fifo/async_fifo.sv}
mkdir -p "$build"
status=0

if [ ! -f "$fifo" ]; then
  echo "FAIL eth: FIFO source $fifo not found"
  echo "0 passed, 1 failed"
  exit 1
fi

sources="sim/ecp5/IDDRX1F.v sim/ecp5/ODDRX1F.v rtl/clock/bit_sync.sv rtl/clock/reset_sync.sv
  rtl/io/clock_forward.sv rtl/io/rgmii_rx_io.sv rtl/io/rgmii_tx_io.sv $fifo $(ls $rtl/*.sv)
  tb/unit/eth/tb_ethernet_mac.sv"

# Start every variable at a random value when a seed is given
random_init=""
if [ -n "${RANDOM_SEED:-}" ]; then
  random_init="+verilator+rand+reset+2 +verilator+seed+$RANDOM_SEED"
  echo "eth: random initial values, seed $RANDOM_SEED"
fi

# Build once
echo "eth: building with Verilator"
rm -rf "$build/verilator"
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_ethernet_mac -Mdir "$build/verilator" -o tb_ethernet_mac $sources \
  > "$build/verilator.log" 2>&1 \
  || { echo "FAIL eth: Verilator build, see $build/verilator.log"; echo "0 passed, 1 failed"; exit 1; }

# Run at each RXC offset
for ppm in 100 -100; do
  log="$build/run_$ppm.log"
  echo "== eth: RXC at $ppm ppm"
  timeout 600 "$build/verilator/tb_ethernet_mac" +rxc_ppm=$ppm $random_init > "$log" 2>&1
  grep -E '^(==|FAIL|PASS)' "$log" | sed 's/^/  /'
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if echo "$summary" | grep -Eq '^[0-9]+ passed, 0 failed$'; then
    echo "  $summary"
  else
    echo "  FAILED: ${summary:-no result line} (see $log)"
    status=1
  fi
done

passes=$(cat "$build"/run_*.log | grep -c '^PASS')
fails=$(cat "$build"/run_*.log | grep -c '^FAIL')
[ $status -ne 0 ] && [ "$fails" -eq 0 ] && fails=1
echo "$passes passed, $fails failed"
exit $status
