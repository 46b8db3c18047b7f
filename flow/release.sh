#!/bin/bash
# Full-size release runs
set -uo pipefail

BUILD=${BUILD:-build}
TOP=${TOP:-readout_top}
OUT=$BUILD/release
mkdir -p "$OUT"
passed=0
failures=()
started=$(date +%s)

# count one release check
result() {
  if [ "$2" = 0 ]; then
    passed=$((passed + 1))
  else
    failures+=("$1")
  fi
}

# Refuse to start without every tool, because a stage that cannot run its last step
# (the placement picture needs rsvg-convert) fails only after an hour. make tools installs
# the packages.
missing=()
for tool in yosys yosys-config nextpnr-ecp5 ecppack ecpbram ecpmulti ecpunpack verilator verilator_coverage iverilog vvp rsvg-convert \
    g++ make git python3; do
  command -v "$tool" >/dev/null || missing+=("$tool")
done
python3 -c "import numpy" 2>/dev/null || missing+=("numpy")
if [ ${#missing[@]} -ne 0 ]; then
  echo "release: missing ${missing[*]}, install with make tools (bash .ci/run --install-only)"
  echo "release: 0 passed, 1 failed"
  exit 1
fi

# report the tools
{
  yosys -V
  nextpnr-ecp5 --version 2>&1 | head -1
  ecppack --version 2>&1 | head -1
  verilator --version
  iverilog -V 2>&1 | head -1
  rsvg-convert --version
} | tee "$OUT/tools.txt"

# synthesize once for every seed
echo "release: synthesis"
make --no-print-directory synth || { echo "release: FAILED, synthesis"; echo "release: 0 passed, 1 failed"; exit 1; }

# Place and route the committed seed and three others side by side, one core each, while
# the simulations run beside them. The stages run in the background and report to their
# own logs, and each leaves its exit status in a file.
committed=${SEEDS%% *}
run_stage() {
  local name=$1
  shift
  echo "release: $name started"
  ( "$@" >"$OUT/$name.log" 2>&1; echo $? >"$OUT/$name.status" ) &
}
rm -f "$OUT"/*.status

# A seed gets 150 minutes. Routed seeds take about 35, and a seed that the static placer's
# strict legalisation holds has stayed there past 90 (DR-109); the limit ends it inside the
# time that the coverage and the full-size update take anyway.
for seed in $SEEDS; do
  run_stage "pnr_seed$seed" env PNR_TIMEOUT="${PNR_TIMEOUT:-9000}" make --no-print-directory pnr SEED="$seed" \
    ALLOW_TIMING_FAIL=0
done

# random initial values on the release seeds
run_stage random_init make --no-print-directory random-init JOBS=2

# line coverage of every top-level case
run_stage coverage make --no-print-directory coverage JOBS=3

# Smoke test on the synthesized netlist. Every cell of the release netlist must have a
# model. The smoke case runs on a netlist synthesized again with the parameters that tb_top
# gives readout_top, because the short case cannot wait out the release values (10 ms PHY
# reset, 10 ms of good clocks).
mkdir -p "$OUT/gate"
TMPDIR=/tmp yosys -q -p "read_json $BUILD/synth/$TOP.json; write_verilog -noattr $OUT/gate/$TOP.v" \
  && python3 flow/gate_sources.py --netlist "$OUT/gate/$TOP.v" --json "$BUILD/synth/$TOP.json" --top "$TOP" \
    --models "$SIM_FILES" --output "$OUT/gate/sources.f"
result "gate-level models" $?
run_stage gate_smoke python3 tb/unit/gate/smoke.py --build "$OUT/gate/smoke" --threads 4

# the model's nulling run and the rate runs at the release's detector count, one after another
run_stage rates bash -c 'make --no-print-directory model-nulling && make --no-print-directory rate-snapshot \
  && make --no-print-directory rate-network'

# kept state against resets that assert between clock edges
run_stage kept_state make --no-print-directory kept-state

# four-state run after reset in Icarus, with the outputs checked against the release netlist too
run_stage fourstate make --no-print-directory fourstate FOURSTATE_NETLIST="$BUILD/synth/$TOP.json"

# The factory flash image of the committed seed, with both copies read back, and the field
# update of the release's own update file through the flash logic at the typical and maximum
# flash times. They start once the committed seed has ended, so that make finds its place and
# route up to date, and run beside the coverage.
flash_stages() {
  while [ ! -s "$OUT/pnr_seed$committed.status" ]; do
    sleep 20
  done
  # make would place and route a failed seed again, so the flash stages do not run after one
  if [ "$(cat "$OUT/pnr_seed$committed.status")" != 0 ]; then
    echo "release: flash image and full-size update not run, seed $committed failed"
    echo "not run, seed $committed failed" >"$OUT/flash_image.log"
    echo "not run, seed $committed failed" >"$OUT/flash_full.log"
    echo 1 | tee "$OUT/flash_image.status" >"$OUT/flash_full.status"
    return
  fi
  echo "release: flash image started"
  make --no-print-directory flash-image >"$OUT/flash_image.log" 2>&1
  echo $? >"$OUT/flash_image.status"
  echo "release: full-size update started"
  make --no-print-directory flash-full FLASH_UPDATE="$BUILD/flash-image/update.bin" >"$OUT/flash_full.log" 2>&1
  echo $? >"$OUT/flash_full.status"
}
flash_stages &

wait
echo "release: every stage ended after $(( ($(date +%s) - started) / 60 )) minutes"

# read each stage's result
for stage in pnr_seed${SEEDS// / pnr_seed} random_init coverage gate_smoke kept_state fourstate rates; do
  status=$(cat "$OUT/$stage.status" 2>/dev/null || echo missing)
  echo "release: $stage ended with status $status"
  tail -2 "$OUT/$stage.log" | sed "s/^/  /"
  case $stage in
    pnr_seed*) ;;
    *) result "$stage" "$status" ;;
  esac
done
cp "$BUILD/coverage/coverage.txt" "$BUILD/coverage/uncovered.txt" "$OUT/" 2>/dev/null

# Every check of every seed counts on its own. A seed that only misses timing passes
# here and is reported by the seed table.
rm -f "$OUT/seed_checks.txt"
python3 flow/seed_checks.py --build "$BUILD" --seeds $SEEDS --status "$OUT" --output "$OUT/seed_checks.txt"
seed_status=$?
if [ -s "$OUT/seed_checks.txt" ] && [ $seed_status -le 1 ]; then
  while read -r name check verdict _; do
    [ "$verdict" = passed ]
    result "$name $check" $?
  done < "$OUT/seed_checks.txt"
else
  result "seed checks" 1
fi

# the seed table decides the timing: the committed seed and one other must meet every clock
python3 flow/seed_table.py --build "$BUILD" --committed "$committed" --seeds $SEEDS \
  --output "$OUT/seeds.txt"
result "timing on the seeds" $?

# bitstream of the committed seed
echo "release: bitstream"
if ecppack --compress "$BUILD/pnr/seed$committed/$TOP.config" "$OUT/$TOP.bit"; then
  echo "release: bitstream $(stat -c %s "$OUT/$TOP.bit") bytes, $(ecppack --version 2>&1 | head -1)" \
    | tee "$OUT/bitstream.txt"
  result bitstream 0
else
  result bitstream 1
fi

# the flash image and the full-size update, whose log ended with the other stages
for stage in flash_image flash_full; do
  status=$(cat "$OUT/$stage.status" 2>/dev/null || echo missing)
  echo "release: $stage ended with status $status"
  result "$stage" "$status"
done
grep -E "FAILED|check_flash_image: [0-9]+ failed" "$OUT/flash_image.log"
grep -E "FAIL|[0-9]+ passed, [0-9]+ failed" "$OUT/flash_full.log" | tail -5

# Every clock crossing of the committed seed, with its figures written into the clock plan.
# It runs last, because writing the plan marks the tree changed, and a later stage that
# synthesizes would then build a netlist with the changed-tree flag.
echo "release: crossings, seed $committed"
make --no-print-directory crossings SEED="$committed" >"$OUT/crossings.log" 2>&1
result crossings $?
grep -E "FAILED|lines passed" "$OUT/crossings.log"

echo
cat "$OUT/seeds.txt" 2>/dev/null
for failure in "${failures[@]}"; do
  echo "release: FAILED: $failure"
done
echo "release: $passed passed, ${#failures[@]} failed in $(( ($(date +%s) - started) / 60 )) minutes"
[ ${#failures[@]} -eq 0 ]
