#!/bin/sh
# Synthesize and place the synthesis bank alone at 160 MHz.
# Usage: tb/unit/synthesis/timing.sh [seed]

set -u
cd "$(dirname "$0")/../../.."

seed=${1:-1}
build=${SYNTHESIS_BUILD:-build/synthesis}/timing
tables=$(realpath "${SYNTHESIS_TABLES:-rtl/dsp/tables}")
rtl=$(realpath "${SYNTHESIS_RTL:-rtl}")
frequency=160
mkdir -p "$build"
export TMPDIR=/tmp

for file in prototype.hex twiddle256.hex twiddle512.hex; do
  if [ ! -f "$tables/$file" ]; then
    echo "timing: FAIL missing table $tables/$file"
    exit 1
  fi
done

echo "timing: yosys synth_ecp5 -nowidelut on synthesis_bank"
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
cat > "$build/synthesis_bank.ys" <<EOF
read_slang -v $cells -G PROTOTYPE_FILE="$tables/prototype.hex" -G TWIDDLE256_FILE="$tables/twiddle256.hex" -G TWIDDLE512_FILE="$tables/twiddle512.hex" --top synthesis_bank $rtl/pkg/readout_pkg.sv $rtl/dsp/fft_r22sdf.sv $rtl/dsp/synthesis_multiplier.sv $rtl/dsp/synthesis_bins.sv $rtl/dsp/synthesis_merge.sv $rtl/dsp/synthesis_filter.sv $rtl/dsp/synthesis_bank.sv
hierarchy -check -top synthesis_bank
synth_ecp5 -nowidelut -top synthesis_bank -json $build/synthesis_bank.json
tee -o $build/synthesis_bank.stat.txt stat
EOF
rm -f "$build/synthesis_bank.json"
if ! yosys -q -l "$build/synthesis_bank.yosys.log" -s "$build/synthesis_bank.ys" > /dev/null 2>&1; then
  echo "timing: FAIL yosys, see $build/synthesis_bank.yosys.log"
  exit 1
fi

# The simulation loads the prototype through another path than synthesis, so check
# that the netlist's prototype memories hold exactly taps 0 to 1023 of the table.
echo "timing: checking the prototype memories in the netlist"
if ! python3 - "$build/synthesis_bank.json" "$tables/prototype.hex" <<'PY'
import json
import sys

netlist = json.load(open(sys.argv[1]))
taps = [int(line, 16) for line in open(sys.argv[2]) if line.strip() and not line.startswith("//")]
found = 0
for module in netlist["modules"].values():
    for name, cell in module["cells"].items():
        if cell["type"] != "DP16KD" or ".prototype[" not in name:
            continue
        words = []
        for row in range(64):
            value = int(cell["parameters"][f"INITVAL_{row:02X}"], 2)
            words += [(value >> (20 * n)) & 0x3FFFF for n in range(16)]
        if words != taps[:1024]:
            sys.exit(f"timing: FAIL {name} differs from the prototype table")
        found += 1
if found != 3:
    sys.exit(f"timing: FAIL found {found} prototype memories, expected 3")
print("timing: 3 prototype memories hold taps 0 to 1023")
PY
then
  exit 1
fi

echo "timing: nextpnr-ecp5 out of context at $frequency MHz, seed $seed"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq $frequency --seed "$seed" \
  --json "$build/synthesis_bank.json" --report "$build/synthesis_bank.report.json" \
  --log "$build/synthesis_bank.nextpnr.log" > /dev/null 2>&1

# report the routed figures
log=$build/synthesis_bank.nextpnr.log
fmax=$(grep "Max frequency for clock" "$log" | tail -n 1 | sed 's/.*: \([0-9.]*\) MHz.*/\1/')
if [ -z "$fmax" ]; then
  echo "timing: FAIL no routed frequency in $log"
  exit 1
fi
luts=$(grep "Total LUT4s:" "$log" | tail -n 1 | awk '{print $4}' | cut -d/ -f1)
flops=$(grep "TRELLIS_FF:" "$log" | tail -n 1 | awk '{print $3}' | cut -d/ -f1)
ebr=$(grep "DP16KD:" "$log" | tail -n 1 | awk '{print $3}' | cut -d/ -f1)
multipliers=$(grep "MULT18X18D:" "$log" | tail -n 1 | awk '{print $3}' | cut -d/ -f1)
echo "timing: synthesis_bank fmax $fmax MHz, $luts LUT4, $flops FF, $ebr EBR, $multipliers MULT18X18D"
if [ "$(echo "$fmax >= $frequency" | bc)" = 1 ]; then
  echo "timing: PASS at $frequency MHz"
else
  echo "timing: FAIL at $frequency MHz"
  exit 1
fi
