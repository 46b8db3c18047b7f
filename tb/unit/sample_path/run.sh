#!/bin/bash
# Sample path smoke test
set -uo pipefail

MODE=${1:-test}
BUILD_DIR=${BUILD_DIR:-build/engine/sample_path}
HERE=tb/unit/sample_path
mkdir -p "$BUILD_DIR"

# The C++ harness does not hand plusargs to Verilator, so every variable starts at zero
[ -n "${RANDOM_SEED:-}" ] && echo "sample_path: seed $RANDOM_SEED not used, the harness starts at zero"

build_and_run() {
  local root=$1 out=$2
  echo "sample_path: verilating $root"
  verilator --cc --exe --build -j 2 -O2 -Wno-fatal -Wno-UNUSEDPARAM -Wno-DECLFILENAME --top-module sample_path \
    -Mdir "$out" -o sample_path_tb "$root/rtl/pkg/readout_pkg.sv" "$root/rtl/clock/slot_repeater.sv" $(ls "$root"/rtl/dsp/*.sv) \
    sim/ecp5/MULT18X18D.v $HERE/sample_path_tb.cpp > "$out.log" 2>&1 \
    || { tail -20 "$out.log"; echo "0 passed, 1 failed"; return 1; }
  echo "sample_path: running"
  "$out/sample_path_tb" "$BUILD_DIR/smoke.txt"
}

# write vectors from the model
python3 $HERE/sample_path_cases.py --out "$BUILD_DIR" || { echo "0 passed, 1 failed"; exit 1; }

case $MODE in
  test)
    build_and_run . "$BUILD_DIR/obj"
    ;;

  plant)
    # Swap the nuller banks' modules; the nuller check must fail.
    PLANT=$BUILD_DIR/plant
    rm -rf "$PLANT" && mkdir -p "$PLANT" && cp -r rtl "$PLANT/"
    sed -i 's/nuller_word\[m\]  = nuller_words\[m % 2\]\[m \/ 2\];/nuller_word[m]  = nuller_words[1 - m % 2][m \/ 2];/' \
      "$PLANT/rtl/dsp/sample_path.sv"
    if cmp -s rtl/dsp/sample_path.sv "$PLANT/rtl/dsp/sample_path.sv"; then
      echo "FAIL sample_path.plant (fault not planted)"
      echo "0 passed, 1 failed"
      exit 1
    fi
    build_and_run "$PLANT" "$BUILD_DIR/plant_obj" > "$BUILD_DIR/plant.log"
    grep -E "^(PASS|FAIL)" "$BUILD_DIR/plant.log"
    if grep -q "^FAIL sample_path.nuller" "$BUILD_DIR/plant.log"; then
      echo "caught: swapped nuller banks fail sample_path.nuller"
      echo "1 passed, 0 failed"
    else
      echo "MISSED: swapped nuller banks"
      echo "0 passed, 1 failed"
      exit 1
    fi
    ;;

  *)
    echo "usage: $0 [test|plant]"
    exit 2
    ;;
esac
