#!/bin/sh
# Run the synthesis bank testbench on every case.
# Usage: tb/unit/synthesis/run.sh [case ...]

set -u
cd "$(dirname "$0")/../../.."

build=${SYNTHESIS_BUILD:-${BUILD_DIR:-build/synthesis/unit}}
tables=${SYNTHESIS_TABLES:-rtl/dsp/tables}
rtl=${SYNTHESIS_RTL:-rtl}
seed=${SYNTHESIS_SEED:-1}
cases=${*:-"random bank_b full_scale tones pileup saturation reset deadline"}
sources="sim/ecp5/MULT18X18D.v $rtl/pkg/readout_pkg.sv $rtl/dsp/fft_r22sdf.sv $rtl/dsp/synthesis_multiplier.sv $rtl/dsp/synthesis_bins.sv
  $rtl/dsp/synthesis_merge.sv $rtl/dsp/synthesis_filter.sv $rtl/dsp/synthesis_bank.sv"
mkdir -p "$build"

for file in prototype.hex twiddle256.hex twiddle512.hex; do
  if [ ! -f "$tables/$file" ]; then
    echo "synthesis: FAIL missing table $tables/$file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Start every variable at a random value when a seed is given
random_init=""
if [ -n "${RANDOM_SEED:-}" ]; then
  random_init="+verilator+rand+reset+2 +verilator+seed+$RANDOM_SEED"
  echo "synthesis: random initial values, seed $RANDOM_SEED"
fi

# write the cases from the model
echo "synthesis: writing cases from model/readout"
if ! python3 tb/unit/synthesis/synthesis_cases.py --model model --out "$build/cases" --seed "$seed" $cases; then
  echo "synthesis: FAIL case generation"
  echo "0 passed, 1 failed"
  exit 1
fi

# build one testbench per bank that the cases use
banks=$(for name in $cases; do cat "$build/cases/$name/bank"; done | sort -u)
for bank in $banks; do
  echo "synthesis: building the testbench for bank $bank"
  rm -rf "$build/bank$bank"
  if ! verilator --binary --timing -j "${SYNTHESIS_JOBS:-2}" -Wno-fatal -Wno-lint -Wno-style \
      --top-module synthesis_tb -GBANK=$bank \
      -GPROTOTYPE_FILE="\"$tables/prototype.hex\"" \
      -GTWIDDLE256_FILE="\"$tables/twiddle256.hex\"" \
      -GTWIDDLE512_FILE="\"$tables/twiddle512.hex\"" \
      -Mdir "$build/bank$bank" -o synthesis_tb $sources tb/unit/synthesis/synthesis_tb.sv \
      > "$build/bank$bank.build.log" 2>&1; then
    echo "synthesis: FAIL build, see $build/bank$bank.build.log"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# run every case and add up its checks
passed=0
failed=0
for name in $cases; do
  bank=$(cat "$build/cases/$name/bank")
  log="$build/$name.log"
  timeout 600 "$build/bank$bank/synthesis_tb" +case="$build/cases/$name" +name="$name" $random_init > "$log" 2>&1
  grep -E '^(pass|FAIL|info|run|      )' "$log"
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [ -z "$summary" ]; then
    echo "FAIL  $name: no result line, see $log"
    failed=$((failed + 1))
  else
    passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
    failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
