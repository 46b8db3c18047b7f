#!/bin/sh
# Run the control unit testbenches with Verilator or Icarus.
# Usage: tb/unit/control/run.sh [verilator|icarus] [test ...]

set -u
cd "$(dirname "$0")/../../.."

simulator=${1:-verilator}
[ $# -gt 0 ] && shift
tests=${*:-"tb_clock_monitor tb_fault_machine tb_table_handshake tb_start_sequencer"}
rtl=${CONTROL_RTL:-rtl/control}
build=${CONTROL_BUILD:-build/control/$simulator}
sources="$rtl/control_pkg.sv $(ls $rtl/*.sv | grep -v control_pkg.sv)"
status=0

# Start every variable at a random value when a seed is given
random_init=""
if [ -n "${RANDOM_SEED:-}" ]; then
  random_init="+verilator+rand+reset+2 +verilator+seed+$RANDOM_SEED"
  echo "control: random initial values, seed $RANDOM_SEED"
fi

mkdir -p "$build"
for test in $tests; do
  echo "== $test ($simulator)"
  log="$build/$test.log"
  case $simulator in
    verilator)
      rm -rf "$build/$test"
      verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
        --top-module "$test" -Mdir "$build/$test" -o "$test" \
        $sources "tb/unit/control/$test.sv" > "$build/$test.build.log" 2>&1 \
        && timeout 1500 "$build/$test/$test" $random_init > "$log" 2>&1
      ;;
    icarus)
      iverilog -g2012 -o "$build/$test.vvp" -s "$test" $sources "tb/unit/control/$test.sv" \
        > "$build/$test.build.log" 2>&1 \
        && timeout 1500 vvp -n "$build/$test.vvp" > "$log" 2>&1
      ;;
    *)
      echo "unknown simulator $simulator"
      exit 2
      ;;
  esac
  [ -f "$log" ] || : > "$log"
  grep -E '^(FAIL|PASS)' "$log" | sed 's/^/  /'
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if echo "$summary" | grep -Eq '^[0-9]+ passed, 0 failed$'; then
    echo "  $summary"
  else
    echo "  FAILED: ${summary:-no result line} (see $log and $build/$test.build.log)"
    status=1
  fi
done
exit $status
