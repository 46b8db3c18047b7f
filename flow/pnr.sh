#!/bin/bash
# Place and route of the top level on one seed
set -euo pipefail

SEED=$1
MODE=${2:-}
BUILD=${BUILD:-build}
TOP=${TOP:-readout_top}
OUT=$BUILD/pnr/seed$SEED
mkdir -p "$OUT"
rm -f "$OUT"/{summary.json,timing.txt,placement.png,placement.svg,io_cells.txt,dac_skew.txt,wire_use.txt,checks.txt}

# Every check leaves one line in checks.txt, which the release reads. A timing miss is
# recorded as missed, so that the seed table reports it and the other checks still count.
status=0
record() {
  echo "$1 $2" >> "$OUT/checks.txt"
  echo "pnr: check $1 $2"
  [ "$2" = passed ] || status=1
}
: > "$OUT/checks.txt"

lpf_options=""
for file in $LPF; do
  lpf_options+=" --lpf $file"
done

extra=""
if [ "${ALLOW_TIMING_FAIL:-0}" = 1 ]; then
  echo "pnr: exploratory run with --timing-allow-fail, not valid for sign-off"
  extra="--timing-allow-fail"
fi

# Place and route, with the sample-path regions set before placement. With --checks-only the
# checks run again on the routed design already in the folder, and the log stands for the
# exit status of nextpnr.
nextpnr_status=0
if [ "$MODE" = --checks-only ]; then
  echo "pnr: seed $SEED, checks of the routed design in $OUT"
else
  echo "pnr: seed $SEED, placer $PLACER, floorplan $FLOORPLAN"
  rm -f "$OUT"/{report.json,routed.json,$TOP.config,floorplan.txt,nextpnr.log}
  # A seed that has not routed within PNR_TIMEOUT seconds (0, no limit) fails, because the
  # static placer's legalisation has been seen to run on for most of an hour.
  timeout "${PNR_TIMEOUT:-0}" $NEXTPNR --threads 1 --json "$BUILD/synth/$TOP.json" $lpf_options --placer "$PLACER" --seed "$SEED" $extra \
    --pre-place "$FLOORPLAN" --report "$OUT/report.json" --detailed-timing-report --write "$OUT/routed.json" \
    --textcfg "$OUT/$TOP.config" -l "$OUT/nextpnr.log" -q > "$OUT/floorplan.txt" || nextpnr_status=$?
fi
if grep -s '^floorplan:' "$OUT/floorplan.txt"; then
  record floorplan passed
else
  echo "pnr: FAILED, no floorplan in $OUT/floorplan.txt"
  record floorplan failed
fi

# read the reports
report_options=""
if [ -n "$extra" ]; then
  report_options="--allow-timing-fail"
fi
timing_status=0
python3 flow/timing_report.py --stage pnr --report "$OUT/report.json" --log "$OUT/nextpnr.log" \
  --output "$OUT/timing.txt" --summary "$OUT/summary.json" $report_options || timing_status=$?
case $timing_status in
  0) record timing passed ;;
  3) record timing missed ;;
  *) record timing failed ;;
esac

# nextpnr also exits with an error on a timing miss, which the report has judged
if [ -f "$OUT/routed.json" ] && [ -f "$OUT/report.json" ] && [ -f "$OUT/$TOP.config" ] \
    && { [ $nextpnr_status -eq 0 ] || [ $timing_status -eq 3 ]; }; then
  record place_and_route passed
else
  if [ $nextpnr_status -eq 124 ]; then
    echo "pnr: FAILED, nextpnr stopped after the limit of ${PNR_TIMEOUT} s"
  fi
  echo "pnr: FAILED, nextpnr ended with status $nextpnr_status"
  record place_and_route failed
fi

# check the DAC and ADC registers in their I/O cells
if [ -f "$OUT/routed.json" ] && python3 flow/check_io_cells.py --design "$OUT/routed.json" --output "$OUT/io_cells.txt"; then
  record io_cells passed
else
  record io_cells failed
fi

# time the DAC pins on the routed design
if [ -f "$OUT/routed.json" ] && DAC_SKEW_OUTPUT="$OUT/dac_skew.txt" $NEXTPNR --json "$OUT/routed.json" $lpf_options \
    --run flow/dac_skew.py -l "$OUT/dac_skew.log" -q; then
  record dac_skew passed
else
  record dac_skew failed
fi

# draw the placement
if [ -f "$OUT/routed.json" ] && python3 flow/placement_picture.py --design "$OUT/routed.json" \
    --hierarchy "$BUILD/synth/hierarchy_stat.json" --top "$TOP" --output "$OUT/placement.png"; then
  record placement_picture passed
else
  record placement_picture failed
fi

# count the routing wires by die region
if [ -f "$OUT/routed.json" ] && python3 flow/wire_use.py --design "$OUT/routed.json" --output "$OUT/wire_use.txt"; then
  record wire_use passed
else
  record wire_use failed
fi
exit $status
