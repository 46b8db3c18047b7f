#!/bin/bash
# Place and route of the top level on one seed
set -euo pipefail

SEED=$1
BUILD=${BUILD:-build}
TOP=${TOP:-readout_top}
OUT=$BUILD/pnr/seed$SEED
mkdir -p "$OUT"
rm -f "$OUT"/{report.json,summary.json,timing.txt,routed.json,placement.png,placement.svg,$TOP.config,floorplan.txt,io_cells.txt,dac_skew.txt,wire_use.txt}

lpf_options=""
for file in $LPF; do
  lpf_options+=" --lpf $file"
done

extra=""
if [ "${ALLOW_TIMING_FAIL:-0}" = 1 ]; then
  echo "pnr: exploratory run with --timing-allow-fail, not valid for sign-off"
  extra="--timing-allow-fail"
fi

# place and route, with the sample-path regions set before placement
echo "pnr: seed $SEED, placer $PLACER, floorplan $FLOORPLAN"
status=0
$NEXTPNR --threads 1 --json "$BUILD/synth/$TOP.json" $lpf_options --placer "$PLACER" --seed "$SEED" $extra \
  --pre-place "$FLOORPLAN" --report "$OUT/report.json" --detailed-timing-report --write "$OUT/routed.json" \
  --textcfg "$OUT/$TOP.config" -l "$OUT/nextpnr.log" -q > "$OUT/floorplan.txt" || status=$?
grep '^floorplan:' "$OUT/floorplan.txt" || { echo "pnr: FAILED, no floorplan in $OUT/floorplan.txt"; status=1; }

# read the reports
report_options=""
if [ -n "$extra" ]; then
  report_options="--allow-timing-fail"
fi
python3 flow/timing_report.py --stage pnr --report "$OUT/report.json" --log "$OUT/nextpnr.log" \
  --output "$OUT/timing.txt" --summary "$OUT/summary.json" $report_options || status=1

# check the DAC and ADC registers in their I/O cells
if [ -f "$OUT/routed.json" ]; then
  python3 flow/check_io_cells.py --design "$OUT/routed.json" --output "$OUT/io_cells.txt" || status=1
else
  echo "pnr: FAILED, no routed design for the I/O cell check"
  status=1
fi

# time the DAC pins on the routed design
if [ -f "$OUT/routed.json" ]; then
  DAC_SKEW_OUTPUT="$OUT/dac_skew.txt" $NEXTPNR --json "$OUT/routed.json" $lpf_options --run flow/dac_skew.py \
    -l "$OUT/dac_skew.log" -q || status=1
fi

# draw the placement
if [ -f "$OUT/routed.json" ]; then
  python3 flow/placement_picture.py --design "$OUT/routed.json" --hierarchy "$BUILD/synth/hierarchy_stat.json" \
    --top "$TOP" --output "$OUT/placement.png" || status=1
fi
# count the routing wires by die region
if [ -f "$OUT/routed.json" ]; then
  python3 flow/wire_use.py --design "$OUT/routed.json" --output "$OUT/wire_use.txt" || status=1
fi
exit $status
