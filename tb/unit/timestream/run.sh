#!/bin/bash
# Run the timestream testbench and check its datagrams.
# Usage: tb/unit/timestream/run.sh [detectors]

set -u
cd "$(dirname "$0")/../../.."

detectors=${1:-68}
rtl=${TIMESTREAM_RTL:-rtl/timestream}
build=${TIMESTREAM_BUILD:-build/timestream/unit}
here=tb/unit/timestream
mkdir -p "$build"

# take the project's FIFO once it exists
fifo=rtl/fifo/async_fifo.sv
if [ ! -f rtl/fifo/async_fifo.sv ] || [ "${TIMESTREAM_FIFO:-}" = standin ]; then
  fifo=$here/async_fifo_standin.sv
fi
echo "timestream: $detectors detectors, FIFO from $fifo"

# Start every variable at a random value when a seed is given
random_init=""
if [ -n "${RANDOM_SEED:-}" ]; then
  random_init="+verilator+rand+reset+2 +verilator+seed+$RANDOM_SEED"
  echo "timestream: random initial values, seed $RANDOM_SEED"
fi

for test in tb_frame_registers tb_timestream; do
  echo "timestream: verilating $test"
  rm -rf "$build/$test"
  parameters=""
  [ $test = tb_timestream ] && parameters="-GN=$detectors"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module $test \
      $parameters -Mdir "$build/$test" -o $test \
      rtl/pkg/readout_pkg.sv "$rtl"/frame_counter.sv "$rtl"/dsp_registers.sv \
      "$rtl"/timestream_decimator.sv "$rtl"/timestream_packetizer.sv rtl/clock/bit_sync.sv $fifo \
      $here/$test.sv > "$build/$test.build.log" 2>&1; then
    tail -20 "$build/$test.build.log"
    echo "FAIL $test builds" | tee "$build/$test.log"
    continue
  fi
  echo "timestream: simulating $test"
  timeout 900 "$build/$test/$test" +log="$build/timestream.log" $random_init | tee "$build/$test.log"
done

echo "timestream: checking datagrams"
python3 $here/check_timestream.py "$build/timestream.log" "$build/tb_frame_registers.log" "$build/tb_timestream.log"
