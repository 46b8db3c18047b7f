#!/bin/bash
# Analysis bank testbench: both banks against the model kernel, then planted faults
set -u
cd "$(dirname "$0")/../../.."

build=${BUILD_DIR:-build/analysis/unit/analysis}
mkdir -p "$build"
passed=0
failed=0
sources="sim/ecp5/MULT18X18D.v rtl/pkg/readout_pkg.sv rtl/dsp/fft_r22sdf.sv rtl/dsp/analysis_history.sv
  rtl/dsp/analysis_filter.sv rtl/dsp/analysis_split.sv rtl/dsp/analysis_bank.sv
  tb/unit/analysis/analysis_tb.sv"

result() {
  grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -n 1
}

# Start every variable at a random value when a seed is given
random_init=""
if [ -n "${RANDOM_SEED:-}" ]; then
  random_init="+verilator+rand+reset+2 +verilator+seed+$RANDOM_SEED"
  echo "analysis: random initial values, seed $RANDOM_SEED"
fi

# write vectors from the kernel
echo "analysis: vectors"
if ! python3 tb/unit/analysis/analysis_vectors.py --out "$build/vectors" > "$build/vectors.log" 2>&1; then
  echo "FAIL analysis: vectors, see $build/vectors.log"
  echo "0 passed, 1 failed"
  exit 1
fi
cat "$build/vectors.log"

# build
echo "analysis: build with Verilator"
if ! verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module analysis_tb \
    -GVECTORS="\"$build/vectors\"" -Mdir "$build/obj" -o analysis_tb $sources \
    > "$build/verilator.log" 2>&1; then
  echo "FAIL analysis: build, see $build/verilator.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# clean run
log="$build/clean.log"
timeout 900 "$build/obj/analysis_tb" $random_init > "$log" 2>&1
summary=$(result "$log")
echo "analysis: clean run: ${summary:-no result line}"
grep -E '^(FAIL|pass  latency)' "$log" | sed 's/^/  /'
clean_failed=1
if [ -n "$summary" ]; then
  clean_failed=$(echo "$summary" | cut -d' ' -f3)
  passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
  failed=$((failed + clean_failed))
else
  failed=$((failed + 1))
fi

# planted faults must each add failures to the clean run
for fault in plant_sample plant_reset plant_buffer plant_stop plant_start; do
  log="$build/$fault.log"
  timeout 900 "$build/obj/analysis_tb" "+$fault" $random_init > "$log" 2>&1
  summary=$(result "$log")
  count=$(echo "$summary" | cut -s -d' ' -f3)
  if [ -n "$count" ] && [ "$count" -gt "$clean_failed" ]; then
    echo "analysis: $fault caught: $(diff <(grep '^FAIL' "$build/clean.log") <(grep '^FAIL' "$log") | grep '^>' | head -n 2 | tr '\n' ';')"
    passed=$((passed + 1))
  else
    echo "FAIL analysis: $fault not caught (${summary:-no result line})"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
