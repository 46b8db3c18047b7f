#!/bin/bash
# FFT unit testbench: forward and inverse core against the model kernel, then planted faults
set -u
cd "$(dirname "$0")/../../.."

build=${BUILD_DIR:-build/analysis/unit/fft}
mkdir -p "$build"
passed=0
failed=0

result() {
  grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -n 1
}

# Start every variable at a random value when a seed is given
random_init=""
if [ -n "${RANDOM_SEED:-}" ]; then
  random_init="+verilator+rand+reset+2 +verilator+seed+$RANDOM_SEED"
  echo "fft: random initial values, seed $RANDOM_SEED"
fi

for direction in forward inverse; do
  inverse=0
  [ $direction = inverse ] && inverse=1

  # write vectors from the kernel
  echo "fft: $direction vectors"
  if ! python3 tb/unit/fft/fft_vectors.py --inverse $inverse --out "$build/$direction" > "$build/$direction.vectors.log" 2>&1; then
    echo "FAIL fft: $direction vectors, see $build/$direction.vectors.log"
    failed=$((failed + 1))
    continue
  fi

  # build
  echo "fft: $direction build with Verilator"
  if ! verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module fft_tb \
      -GINVERSE=$inverse -GVECTORS="\"$build/$direction\"" -Mdir "$build/obj_$direction" -o fft_tb \
      sim/ecp5/MULT18X18D.v rtl/dsp/fft_r22sdf.sv tb/unit/fft/fft_tb.sv > "$build/$direction.verilator.log" 2>&1; then
    echo "FAIL fft: $direction build, see $build/$direction.verilator.log"
    failed=$((failed + 1))
    continue
  fi

  # clean run
  log="$build/$direction.log"
  timeout 600 "$build/obj_$direction/fft_tb" $random_init > "$log" 2>&1
  summary=$(result "$log")
  echo "fft: $direction clean run: ${summary:-no result line}"
  grep -E '^(FAIL|latency)' "$log" | sed 's/^/  /'
  clean_failed=1
  if [ -n "$summary" ]; then
    clean_failed=$(echo "$summary" | cut -d' ' -f3)
    passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
    failed=$((failed + clean_failed))
  else
    failed=$((failed + 1))
  fi

  # planted faults must each add failures to the clean run
  for fault in plant_data plant_reset plant_stop plant_cut plant_extra; do
    log="$build/$direction.$fault.log"
    timeout 600 "$build/obj_$direction/fft_tb" "+$fault" $random_init > "$log" 2>&1
    summary=$(result "$log")
    count=$(echo "$summary" | cut -s -d' ' -f3)
    if [ -n "$count" ] && [ "$count" -gt "$clean_failed" ]; then
      echo "fft: $direction $fault caught: $(diff <(grep '^FAIL' "$build/$direction.log") <(grep '^FAIL' "$log") | grep '^>' | head -n 2 | tr '\n' ';')"
      passed=$((passed + 1))
    else
      echo "FAIL fft: $direction $fault not caught (${summary:-no result line})"
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
