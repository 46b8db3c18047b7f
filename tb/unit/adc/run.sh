#!/bin/bash
# ADC input unit testbench: one case in Icarus, the full sweep in Verilator, then one short run per planted fault
set -u
cd "$(dirname "$0")/../../.."

build=${BUILD_DIR:-build/platform/unit/adc}
mkdir -p "$build"
sources="sim/ecp5/EHXPLLL.v sim/ecp5/DELAYF.v sim/ecp5/IDDRX1F.v rtl/clock/bit_sync.sv
  rtl/clock/reset_sync.sv rtl/clock/clock_divider.sv rtl/clock/sample_pll.sv rtl/clock/sample_phase_counter.sv
  rtl/clock/slot_counter.sv rtl/io/adc_lane_io.sv rtl/adc/adc_gearbox.sv rtl/adc/lane_trainer.sv
  rtl/adc/sample_ring.sv rtl/adc/sample_reader.sv rtl/adc/adc_input.sv tb/unit/adc/tb_adc_input.sv"
faults="fault_lane_late fault_pattern fault_hop fault_read_position fault_dco_rate"
short="+phase_steps=1 +skew_steps=1 +lane_patterns=1"
passed=0
failed=0

result() {
  grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -n 1
}

# Start every variable at a random value when a seed is given
random_init=""
if [ -n "${RANDOM_SEED:-}" ]; then
  random_init="+verilator+rand+reset+2 +verilator+seed+$RANDOM_SEED"
  echo "adc: random initial values, seed $RANDOM_SEED"
fi

# build
echo "adc: building with Verilator"
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_adc_input -Mdir "$build/verilator" -o tb_adc_input $sources > "$build/verilator.log" 2>&1 \
  || { echo "FAIL adc: Verilator build, see $build/verilator.log"; echo "0 passed, 1 failed"; exit 1; }

# one case in Icarus
echo "adc: building with Icarus"
if iverilog -g2012 -o "$build/tb_adc_input.vvp" -s tb_adc_input $sources > "$build/icarus.log" 2>&1; then
  timeout 900 vvp -n "$build/tb_adc_input.vvp" $short > "$build/icarus_run.log" 2>&1
  summary=$(result "$build/icarus_run.log")
else
  summary="Icarus build failed, see $build/icarus.log"
fi
echo "adc: one case in icarus: ${summary:-no result line}"
if echo "$summary" | grep -Eq '^[1-9][0-9]* passed, 0 failed$'; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi

# full sweep: 6 DCO phases, 5 bundle skews and 3 lane skew patterns on the 1.19 ns grid,
# split in two runs on two cores
echo "adc: sweep running in two parts, logs in $build/sweep_*.log"
timeout 1700 "$build/verilator/tb_adc_input" +skew_first=0 +skew_last=1 $random_init > "$build/sweep_0.log" 2>&1 &
timeout 1700 "$build/verilator/tb_adc_input" +skew_first=2 +skew_last=4 $random_init > "$build/sweep_1.log" 2>&1
wait
for part in 0 1; do
  log="$build/sweep_$part.log"
  summary=$(result "$log")
  echo "adc: sweep part $part: ${summary:-no result line}"
  grep -E '^FAIL|closest' "$log" | sed 's/^/  /'
  if echo "$summary" | grep -Eq '^[1-9][0-9]* passed, 0 failed$'; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

# planted faults must each be caught
for fault in $faults; do
  log="$build/$fault.log"
  timeout 600 "$build/verilator/tb_adc_input" $short "+$fault" $random_init > "$log" 2>&1
  summary=$(result "$log")
  if echo "$summary" | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$' && ! grep -q "^FAIL time-out" "$log"; then
    echo "adc: $fault caught: $(grep '^FAIL' "$log" | head -n 2 | tr '\n' ';')"
    passed=$((passed + 1))
  else
    echo "FAIL adc: $fault not caught (${summary:-no result line})"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
