#!/bin/bash
# DAC output unit testbench: a clean run in Verilator and Icarus, then one run per planted fault
set -u
cd "$(dirname "$0")/../../.."

build=${BUILD_DIR:-build/platform/unit/dac}
mkdir -p "$build"
sources="sim/ecp5/EHXPLLL.v sim/ecp5/DCSC.v sim/ecp5/ODDRX1F.v rtl/clock/bit_sync.sv
  rtl/clock/reset_sync.sv rtl/clock/sample_pll.sv rtl/clock/dac_clock_mux.sv rtl/clock/sample_phase_counter.sv
  rtl/clock/slot_counter.sv rtl/clock/dac_phase.sv rtl/io/dac_bus_io.sv rtl/dac/dac_formatter.sv
  rtl/dac/dac_output.sv tb/unit/dac/tb_dac_output.sv"
faults="fault_input_late fault_no_clear fault_stay_glitchless fault_clock_delay fault_no_dsp_reset
  fault_parity"
passed=0
failed=0

result() {
  grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -n 1
}

# Start every variable at a random value when a seed is given
random_init=""
if [ -n "${RANDOM_SEED:-}" ]; then
  random_init="+verilator+rand+reset+2 +verilator+seed+$RANDOM_SEED"
  echo "dac: random initial values, seed $RANDOM_SEED"
fi

# build
echo "dac: building with Verilator"
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_dac_output -Mdir "$build/verilator" -o tb_dac_output $sources > "$build/verilator.log" 2>&1 \
  || { echo "FAIL dac: Verilator build, see $build/verilator.log"; echo "0 passed, 1 failed"; exit 1; }
echo "dac: building with Icarus"
iverilog -g2012 -o "$build/tb_dac_output.vvp" -s tb_dac_output $sources > "$build/icarus.log" 2>&1 \
  || { echo "FAIL dac: Icarus build, see $build/icarus.log"; echo "0 passed, 1 failed"; exit 1; }

# clean runs
for simulator in verilator icarus; do
  log="$build/clean_$simulator.log"
  if [ $simulator = verilator ]; then
    timeout 600 "$build/verilator/tb_dac_output" $random_init > "$log" 2>&1
  else
    timeout 600 vvp -n "$build/tb_dac_output.vvp" > "$log" 2>&1
  fi
  summary=$(result "$log")
  echo "dac: clean run in $simulator: ${summary:-no result line}"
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
  timeout 600 "$build/verilator/tb_dac_output" "+$fault" $random_init > "$log" 2>&1
  summary=$(result "$log")
  if echo "$summary" | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$' && ! grep -q "^FAIL time-out" "$log"; then
    echo "dac: $fault caught: $(grep '^FAIL' "$log" | head -n 3 | tr '\n' ';')"
    passed=$((passed + 1))
  else
    echo "FAIL dac: $fault not caught (${summary:-no result line})"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
