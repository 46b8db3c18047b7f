#!/bin/bash
# Detector engine unit tests
set -uo pipefail

MODE=${1:-test}
BUILD_DIR=${BUILD_DIR:-build/engine}
RTL_ROOT=${RTL_ROOT:-.}
NCO_TABLE=${NCO_TABLE:-rtl/dsp/tables/nco.hex}
HERE=tb/unit/engine
mkdir -p "$BUILD_DIR"

# The C++ harness does not hand plusargs to Verilator, so every variable starts at zero
[ -n "${RANDOM_SEED:-}" ] && echo "engine: seed $RANDOM_SEED not used, the harness starts at zero"

ENGINE_FILES="rtl/pkg/readout_pkg.sv rtl/dsp/engine_delay.sv rtl/dsp/engine_complex_product.sv \
  rtl/dsp/engine_pair_product.sv rtl/dsp/engine_nco.sv rtl/dsp/engine_table.sv rtl/dsp/detector_engine.sv"
SOURCES=""
for file in $ENGINE_FILES; do
  SOURCES="$SOURCES $RTL_ROOT/$file"
done

build_testbench() {
  local count=$1
  echo "engine: verilating for $count detectors"
  verilator --cc --exe --build -j 2 -O2 -Wno-fatal -Wno-UNUSEDPARAM --top-module detector_engine \
    -GDETECTOR_COUNT="$count" "-GNCO_TABLE=\"$NCO_TABLE\"" -Mdir "$BUILD_DIR/obj$count" -o engine_tb \
    sim/ecp5/MULT18X18D.v $SOURCES $HERE/engine_tb.cpp > "$BUILD_DIR/verilate$count.log" 2>&1 \
    || { tail -20 "$BUILD_DIR/verilate$count.log"; return 1; }
}

run_case() {
  local name=$1 count=$2
  "$BUILD_DIR/obj$count/engine_tb" "$BUILD_DIR/cases/$name.txt" "$count" > "$BUILD_DIR/$name.log" 2>&1
  local status=$?
  grep -E "^(PASS|FAIL)" "$BUILD_DIR/$name.log"
  local summary
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$BUILD_DIR/$name.log" | tail -1)
  if [ -z "$summary" ]; then
    echo "FAIL $name.run (exit $status, no summary)"
    failed=$((failed + 1))
  else
    passed=$((passed + ${summary%% passed*}))
    failed=$((failed + $(echo "$summary" | sed 's/.*, \([0-9]*\) failed/\1/')))
  fi
}

case $MODE in
  test)
    passed=0
    failed=0

    # check the table folding
    if python3 $HERE/engine_cases.py --check-nco "$NCO_TABLE"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi

    # write cases from the model
    python3 $HERE/engine_cases.py --out "$BUILD_DIR/cases" || { echo "0 passed, 1 failed"; exit 1; }

    # build and run
    build_testbench 64 || { echo "0 passed, 1 failed"; exit 1; }
    build_testbench 68 || { echo "0 passed, 1 failed"; exit 1; }
    for name in random saturation ramp freeze warmup reset shared_bins edges race order; do
      echo "engine: case $name"
      run_case "$name" 64
    done
    for name in detectors68 saturation68 ramp68 freeze68 warmup68 reset68 shared_bins68 edges68 race68 order68; do
      echo "engine: case $name"
      run_case "$name" 68
    done

    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
    ;;

  plant)
    python3 $HERE/plant.py --build "$BUILD_DIR/plant" --nco "$NCO_TABLE"
    ;;

  timing)
    OUT=$BUILD_DIR/ooc
    mkdir -p "$OUT"
    echo "engine: synthesizing detector_engine alone"
    cells=$(yosys-config --datdir)/ecp5/cells_bb.v
    TMPDIR=/tmp yosys -q -l "$OUT/yosys.log" -p "read_slang -v $cells -G NCO_TABLE=\"$NCO_TABLE\" $SOURCES \
      --top detector_engine; synth_ecp5 -nowidelut -top detector_engine; \
      tee -o $OUT/stat.txt stat; write_json $OUT/detector_engine.json" || exit 1
    grep -E "LUT4|CCU2C|TRELLIS_FF|DP16KD|MULT18X18D" "$OUT/stat.txt" | sort -u

    echo "engine: place and route at 160 MHz, out of context"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 160 --seed 1 \
      --json "$OUT/detector_engine.json" --report "$OUT/report.json" -l "$OUT/nextpnr.log" -q
    status=$?
    grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D" "$OUT/nextpnr.log" | head -4
    grep "Max frequency" "$OUT/nextpnr.log" | tail -1
    exit $status
    ;;

  *)
    echo "usage: $0 [test|plant|timing]"
    exit 2
    ;;
esac
