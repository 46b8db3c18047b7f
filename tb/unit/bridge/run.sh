#!/bin/bash
# Register bridge unit testbench in Verilator
# Usage: tb/unit/bridge/run.sh [clear_on_eth_reset | boundary | clear_wins]
set -u
cd "$(dirname "$0")/../../.."

build=${BUILD_DIR:-build/bridge/unit}
fault=${1:-}
rtl="rtl/bridge/bridge_handshake.sv rtl/bridge/bridge_reply_memory.sv rtl/bridge/register_bridge.sv"
sources="sim/ecp5/LUT4.v rtl/bridge/build_word.sv $rtl rtl/control/control_synchronizer.sv rtl/control/control_local_registers.sv"
mkdir -p "$build"

# plant a fault in a copy of the RTL when asked
if [ -n "$fault" ]; then
  planted="$build/planted"
  rm -rf "$planted"
  mkdir -p "$planted"
  cp rtl/bridge/*.sv rtl/control/control_local_registers.sv "$planted/"
  case $fault in
    clear_on_eth_reset)
      # sequence state cleared by the eth reset, the rule before the fix
      sed -i 's/posedge eth_power_up_reset)/posedge eth_power_up_reset or posedge eth_reset)/;
              s/if (eth_power_up_reset) begin/if (eth_power_up_reset || eth_reset) begin/' \
        "$planted/register_bridge.sv" ;;
    boundary)
      # 2^31 ahead taken as newer
      sed -i 's/difference != 32.d0 \&\& !difference\[31\]/difference != 32'"'"'d0/' \
        "$planted/register_bridge.sv" ;;
    clear_wins)
      # a sticky clear beats a fault in the same cycle
      sed -i 's/(sticky \& ~clear_mask) | frame_fault_flags/(sticky | frame_fault_flags) \& ~clear_mask/' \
        "$planted/control_local_registers.sv" ;;
    *)
      echo "bridge: FAILED, unknown fault $fault"
      echo "0 passed, 1 failed"
      exit 1 ;;
  esac
  if cmp -s "$planted/register_bridge.sv" rtl/bridge/register_bridge.sv \
      && cmp -s "$planted/control_local_registers.sv" rtl/control/control_local_registers.sv; then
    echo "bridge: FAILED, fault $fault did not apply"
    echo "0 passed, 1 failed"
    exit 1
  fi
  sources="sim/ecp5/LUT4.v rtl/bridge/build_word.sv $planted/bridge_handshake.sv $planted/bridge_reply_memory.sv
    $planted/register_bridge.sv rtl/control/control_synchronizer.sv $planted/control_local_registers.sv"
  build="$build/fault_$fault"
  mkdir -p "$build"
fi

# Start every variable at a random value when a seed is given
random_init=""
if [ -n "${RANDOM_SEED:-}" ]; then
  random_init="+verilator+rand+reset+2 +verilator+seed+$RANDOM_SEED"
  echo "bridge: random initial values, seed $RANDOM_SEED"
fi

# build
echo "bridge: building with Verilator"
rm -rf "$build/obj"
if ! verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_register_bridge -Mdir "$build/obj" -o tb_register_bridge \
    $sources tb/unit/bridge/tb_register_bridge.sv > "$build/verilator.log" 2>&1; then
  echo "FAIL bridge: Verilator build, see $build/verilator.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# run and insist on the closing line
echo "bridge: running"
timeout 600 "$build/obj/tb_register_bridge" $random_init | tee "$build/run.log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -n 1)
if ! echo "$summary" | grep -Eq '^[1-9][0-9]* passed, 0 failed$'; then
  echo "bridge: FAILED (${summary:-no result line})"
  exit 1
fi
