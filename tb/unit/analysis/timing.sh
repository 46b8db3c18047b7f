#!/bin/sh
# Out-of-context timing of the FFT core and the analysis bank

set -eu
cd "$(dirname "$0")/../../.."

OUT=${BUILD_DIR:-build/analysis/timing}
TABLES=rtl/dsp/tables
FREQUENCY=160
CELLS=$(yosys-config --datdir)/ecp5/cells_bb.v
mkdir -p "$OUT"
export TMPDIR=/tmp

for file in twiddle256.hex twiddle512.hex prototype.hex; do
    if [ ! -f "$TABLES/$file" ]; then
        echo "timing: FAIL missing table $TABLES/$file"
        exit 1
    fi
done

run_unit() {
    unit=$1
    top=$2
    shift 2
    echo "timing: $unit: yosys"
    rm -f "$OUT/$unit.json"
    printf 'read_slang -v %s %s\nsynth_ecp5 -nowidelut -top %s -json %s\n' "$CELLS" "$*" "$top" "$OUT/$unit.json" > "$OUT/$unit.ys"
    if ! yosys -q -l "$OUT/$unit.yosys.log" "$OUT/$unit.ys" > /dev/null 2>&1; then
        echo "timing: $unit: FAIL yosys, see $OUT/$unit.yosys.log"
        echo "$unit FAIL" > "$OUT/$unit.summary"
        return 1
    fi
    echo "timing: $unit: nextpnr at $FREQUENCY MHz"
    rm -f "$OUT/$unit.nextpnr.log"
    # Frequency lines appear before routing ends, so insist on a finished route.
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq $FREQUENCY \
        --json "$OUT/$unit.json" --threads 1 --log "$OUT/$unit.nextpnr.log" > /dev/null 2>&1 || true
    if ! grep -q "Routing complete" "$OUT/$unit.nextpnr.log"; then
        echo "timing: $unit: FAIL nextpnr did not finish, see $OUT/$unit.nextpnr.log"
        grep "ERROR" "$OUT/$unit.nextpnr.log" | head -3
        echo "$unit FAIL" > "$OUT/$unit.summary"
        return 1
    fi
    fmax=$(grep "Max frequency for clock" "$OUT/$unit.nextpnr.log" | tail -1 | sed 's/.*: \([0-9.]*\) MHz.*/\1/')
    if [ -z "$fmax" ]; then
        echo "timing: $unit: FAIL no frequency in $OUT/$unit.nextpnr.log"
        echo "$unit FAIL" > "$OUT/$unit.summary"
        return 1
    fi
    luts=$(grep "Total LUT4s:" "$OUT/$unit.nextpnr.log" | tail -1 | awk '{print $4}' | cut -d/ -f1)
    flops=$(grep "TRELLIS_FF:" "$OUT/$unit.nextpnr.log" | tail -1 | awk '{print $3}' | cut -d/ -f1)
    ebr=$(grep "DP16KD:" "$OUT/$unit.nextpnr.log" | tail -1 | awk '{print $3}' | cut -d/ -f1)
    multipliers=$(grep "MULT18X18D:" "$OUT/$unit.nextpnr.log" | tail -1 | awk '{print $3}' | cut -d/ -f1)
    verdict=PASS
    if awk "BEGIN { exit !($fmax < $FREQUENCY) }"; then
        verdict=FAIL
    fi
    line="$unit fmax ${fmax} MHz luts $luts flops $flops ebr $ebr mult $multipliers $verdict"
    echo "timing: $line"
    echo "$line" > "$OUT/$unit.summary"
    [ $verdict = PASS ]
}

units=${*:-fft fft_inverse bank}
status=0
for unit in $units; do
    case $unit in
        fft)
            run_unit fft fft_r22sdf rtl/dsp/fft_r22sdf.sv || status=1 ;;
        fft_inverse)
            run_unit fft_inverse fft_r22sdf -G INVERSE=1 rtl/dsp/fft_r22sdf.sv || status=1 ;;
        bank)
            run_unit bank analysis_bank rtl/pkg/readout_pkg.sv rtl/dsp/fft_r22sdf.sv \
                rtl/dsp/analysis_bank.sv rtl/dsp/analysis_history.sv rtl/dsp/analysis_filter.sv \
                rtl/dsp/analysis_split.sv || status=1 ;;
        *)
            echo "timing: FAIL unknown unit $unit"; status=1 ;;
    esac
done
exit $status
