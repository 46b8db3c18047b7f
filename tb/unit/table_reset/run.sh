#!/bin/bash
# Table writes against dsp resets: a clean run, then one run per planted fault
set -u
cd "$(dirname "$0")/../../.."

build=${BUILD_DIR:-build/platform/unit/table_reset}
here=tb/unit/table_reset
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
  echo "table_reset: random initial values, seed $RANDOM_SEED"
fi

# Build the bench, with the detector table taken from the given file
build_bench() {
  local folder=$1 table=$2
  rm -rf "$folder"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_table_reset \
    -Mdir "$folder" -o tb_table_reset rtl/pkg/readout_pkg.sv rtl/clock/reset_sync.sv \
    rtl/clock/reset_sync_copies.sv rtl/control/control_synchronizer.sv rtl/control/control_table_arbiter.sv \
    rtl/control/table_port_dsp.sv rtl/timestream/dsp_registers.sv "$table" $here/tb_table_reset.sv \
    > "$folder.build.log" 2>&1
}

# clean run
echo "table_reset: building with Verilator"
if ! build_bench "$build/clean" rtl/dsp/engine_table.sv; then
  grep -E '%Error' "$build/clean.build.log" | head -n 5
  echo "FAIL table_reset: Verilator build, see $build/clean.build.log"
  echo "0 passed, 1 failed"
  exit 1
fi
log="$build/clean.log"
timeout 600 "$build/clean/tb_table_reset" $random_init > "$log" 2>&1
grep -E '^table_reset:' "$log"
grep -E '^FAIL' "$log" | head -n 20
summary=$(result "$log")
echo "table_reset: clean run: ${summary:-no result line}"
if echo "$summary" | grep -Eq '^[1-9][0-9]* passed, 0 failed$'; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi

# Plant each fault in a copy of the detector table. Each loses a write that the dsp side has
# taken, so the bench must fail.
plant() {
  python3 - "$@" <<'EOF'
import sys
source, target, old, new = sys.argv[1:5]
text = open(source).read()
if text.count(old) != 1:
    sys.exit(f"planted fault: the text to replace occurs {text.count(old)} times in {source}")
open(target, "w").write(text.replace(old, new))
EOF
}

faults=(pending_cleared queue_cleared)
originals=(
  $'  always_ff @(posedge clk)\n    if (direct || drain) begin'
  $'    if (drain)\n      queue_head <= queue_head + 6\'d1;'
)
replacements=(
  $'  always_ff @(posedge clk)\n    if (reset)\n      pending_valid <= 1\'b0;\n    else if (direct || drain) begin'
  $'    if (reset)\n      queue_head <= queue_tail;\n    else if (drain)\n      queue_head <= queue_head + 6\'d1;'
)

for index in "${!faults[@]}"; do
  fault=${faults[$index]}
  mkdir -p "$build/$fault"
  log="$build/$fault.log"
  if ! plant rtl/dsp/engine_table.sv "$build/$fault/engine_table.sv" "${originals[$index]}" \
      "${replacements[$index]}" || ! build_bench "$build/$fault/bench" "$build/$fault/engine_table.sv"; then
    echo "FAIL table_reset: $fault does not build, see $build/$fault/bench.build.log"
    failed=$((failed + 1))
    continue
  fi
  timeout 600 "$build/$fault/bench/tb_table_reset" $random_init > "$log" 2>&1
  summary=$(result "$log")
  if echo "$summary" | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$' && ! grep -q "^FAIL time-out" "$log"; then
    echo "table_reset: $fault caught: $(grep '^FAIL' "$log" | head -n 2 | tr '\n' ';')"
    passed=$((passed + 1))
  else
    echo "FAIL table_reset: $fault not caught (${summary:-no result line})"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
