#!/bin/bash
# Full-size release runs
set -uo pipefail

BUILD=${BUILD:-build}
TOP=${TOP:-readout_top}
OUT=$BUILD/release
mkdir -p "$OUT"
failures=()

# synthesize once for every seed
echo "release: synthesis"
make --no-print-directory synth || { echo "release: FAILED, synthesis"; exit 1; }

# place and route the committed seed and three others side by side
committed=${SEEDS%% *}
pids=()
for seed in $SEEDS; do
  echo "release: place and route, seed $seed"
  make --no-print-directory pnr SEED="$seed" ALLOW_TIMING_FAIL=0 >"$OUT/pnr_seed$seed.log" 2>&1 &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid"
done
python3 flow/seed_table.py --build "$BUILD" --committed "$committed" --seeds $SEEDS \
  --output "$OUT/seeds.txt" || failures+=("timing on the seeds")

# every clock crossing of the committed seed, with its figures written into the clock plan
echo "release: crossings, seed $committed"
make --no-print-directory crossings SEED="$committed" >"$OUT/crossings.log" 2>&1 || failures+=("crossings")
grep -E "FAILED|lines passed" "$OUT/crossings.log"

# line coverage of the top-level testbench
echo "release: coverage"
make --no-print-directory coverage >"$OUT/coverage.log" 2>&1 || failures+=("coverage")
grep '^coverage: ' "$OUT/coverage.log" | tail -4
cp "$BUILD/coverage/coverage.txt" "$BUILD/coverage/uncovered.txt" "$OUT/" 2>/dev/null

# smoke test on the synthesized netlist
# Every cell of the release netlist must have a model. The smoke case runs on a netlist
# synthesized again with the parameters that tb_top gives readout_top, because the short
# case cannot wait out the release values (10 ms PHY reset, 10 ms of good clocks).
echo "release: gate-level smoke test"
mkdir -p "$OUT/gate"
TMPDIR=/tmp yosys -q -p "read_json $BUILD/synth/$TOP.json; write_verilog -noattr $OUT/gate/$TOP.v"
python3 flow/gate_sources.py --netlist "$OUT/gate/$TOP.v" --json "$BUILD/synth/$TOP.json" --top "$TOP" \
  --models "$SIM_FILES" --output "$OUT/gate/sources.f" || failures+=("gate-level models")
python3 tb/unit/gate/smoke.py --build "$OUT/gate/smoke" >"$OUT/gate/smoke.log" 2>&1 \
  || failures+=("gate-level smoke test")
tail -2 "$OUT/gate/smoke.log"

# four-state run after reset in Icarus, with the outputs checked against the release netlist too
echo "release: four-state run"
make --no-print-directory fourstate FOURSTATE_NETLIST="$BUILD/synth/$TOP.json" >"$OUT/fourstate.log" 2>&1 \
  || failures+=("four-state run")
tail -2 "$OUT/fourstate.log"

# bitstream of the committed seed
echo "release: bitstream"
ecppack --compress "$BUILD/pnr/seed$committed/$TOP.config" "$OUT/$TOP.bit" || failures+=("bitstream")
ls -l "$OUT/$TOP.bit" 2>/dev/null

echo
cat "$OUT/seeds.txt" 2>/dev/null
total=7
for failure in "${failures[@]}"; do
  echo "release: FAILED: $failure"
done
echo "release: $((total - ${#failures[@]})) passed, ${#failures[@]} failed"
[ ${#failures[@]} -eq 0 ]
