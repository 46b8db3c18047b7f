#!/bin/bash
# Clock unit testbench: a clean run in Verilator and Icarus, then one run per planted fault
set -u
cd "$(dirname "$0")/../../.."

build=${BUILD_DIR:-build/platform/unit/clock}
mkdir -p "$build"
sources="sim/ecp5/EHXPLLL.v sim/ecp5/DCSC.v rtl/clock/bit_sync.sv rtl/clock/reset_sync.sv
  rtl/clock/power_on_reset.sv rtl/clock/clock_divider.sv rtl/clock/sample_pll.sv rtl/clock/local_pll.sv
  rtl/clock/dac_clock_mux.sv rtl/clock/sample_phase_counter.sv rtl/clock/slot_counter.sv
  rtl/clock/dac_phase.sv tb/unit/clock/tb_clock.sv"
faults="fault_counter_clock fault_reference_frequency fault_keep_reference fault_plain_mux
  fault_reset_release fault_power_on fault_local_frequency fault_reference_10mhz fault_pll_reset_held
  fault_counter_stall fault_no_plain_mux fault_pll_phase fault_select_stuck fault_select_back
  fault_reset_assert fault_reset_edge"
passed=0
failed=0

result() {
  grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -n 1
}

# Start every variable at a random value when a seed is given
random_init=""
if [ -n "${RANDOM_SEED:-}" ]; then
  random_init="+verilator+rand+reset+2 +verilator+seed+$RANDOM_SEED"
  echo "clock: random initial values, seed $RANDOM_SEED"
fi

# build
echo "clock: building with Verilator"
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_clock -Mdir "$build/verilator" -o tb_clock $sources > "$build/verilator.log" 2>&1 \
  || { echo "FAIL clock: Verilator build, see $build/verilator.log"; echo "0 passed, 1 failed"; exit 1; }
echo "clock: building with Icarus"
iverilog -g2012 -o "$build/tb_clock.vvp" -s tb_clock $sources > "$build/icarus.log" 2>&1 \
  || { echo "FAIL clock: Icarus build, see $build/icarus.log"; echo "0 passed, 1 failed"; exit 1; }

# clean runs
for simulator in verilator icarus; do
  log="$build/clean_$simulator.log"
  if [ $simulator = verilator ]; then
    timeout 600 "$build/verilator/tb_clock" $random_init > "$log" 2>&1
  else
    timeout 600 vvp -n "$build/tb_clock.vvp" > "$log" 2>&1
  fi
  summary=$(result "$log")
  echo "clock: clean run in $simulator: ${summary:-no result line}"
  grep '^FAIL' "$log" | sed 's/^/  /'
  if echo "$summary" | grep -Eq '^[1-9][0-9]* passed, 0 failed$'; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

# planted faults must each be caught
for fault in $faults; do
  log="$build/$fault.log"
  timeout 600 "$build/verilator/tb_clock" "+$fault" $random_init > "$log" 2>&1
  summary=$(result "$log")
  if echo "$summary" | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$' && ! grep -q "^FAIL time-out" "$log"; then
    echo "clock: $fault caught: $(grep '^FAIL' "$log" | head -n 3 | tr '\n' ';')"
    passed=$((passed + 1))
  else
    echo "FAIL clock: $fault not caught (${summary:-no result line})"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
