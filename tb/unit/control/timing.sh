#!/bin/sh
# Synthesize and place the control block alone, at 1.33 times its clocks.
# Usage: tb/unit/control/timing.sh [seed]

set -eu
cd "$(dirname "$0")/../../.."

seed=${1:-1}
build=build/control/timing
rtl=rtl/control
sources="$rtl/control_pkg.sv $(ls $rtl/*.sv | grep -v control_pkg.sv | tr '\n' ' ')"
mkdir -p "$build"
export TMPDIR=/tmp

echo "synthesizing control_top"
yosys -q -l "$build/control_top.yosys.log" -p "read_slang $sources --top control_top; \
  synth_ecp5 -nowidelut -top control_top -json $build/control_top.json; \
  tee -o $build/control_top.stat.txt stat"

echo "synthesizing table_port_dsp"
yosys -q -l "$build/table_port_dsp.yosys.log" -p "read_slang $rtl/control_synchronizer.sv $rtl/table_port_dsp.sv --top table_port_dsp; \
  synth_ecp5 -nowidelut -top table_port_dsp -json $build/table_port_dsp.json; \
  tee -o $build/table_port_dsp.stat.txt stat"

# clocks at 1.33 times 25, 125 and 120 MHz
cat > "$build/control_clocks.py" <<'PY'
ctx.addClock("clk_local", 33.25)
ctx.addClock("clk_eth", 166.25)
PY
cat > "$build/dsp_clocks.py" <<'PY'
ctx.addClock("clk_dsp", 159.6)
PY

echo "placing and routing control_top"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed "$seed" \
  --json "$build/control_top.json" --pre-pack "$build/control_clocks.py" \
  --report "$build/control_top.report.json" --log "$build/control_top.nextpnr.log" -q

echo "placing and routing table_port_dsp"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed "$seed" \
  --json "$build/table_port_dsp.json" --pre-pack "$build/dsp_clocks.py" \
  --report "$build/table_port_dsp.report.json" --log "$build/table_port_dsp.nextpnr.log" -q

for unit in control_top table_port_dsp; do
  echo "== $unit"
  grep -E "Max frequency for clock|Total LUT4s|Total DFFs|TRELLIS_COMB|TRELLIS_FF" "$build/$unit.nextpnr.log" | tail -n 8
done
