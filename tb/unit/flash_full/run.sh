#!/bin/bash
# Field update through the flash logic, short in CI and full size with "full"
set -u
cd "$(dirname "$0")/../../.."

mode=${1:-short}
[ $# -gt 0 ] && shift
case "$mode" in
  short)
    echo "flash_full: a 70,000-byte update at the top level's scaled flash times"
    exec python3 tb/unit/flash_full/full_update.py --case tests/cases/flash_full_short.json --times scaled \
      --build "${BUILD_DIR:-build/flash_full/unit}" "$@"
    ;;
  full)
    echo "flash_full: the full-size update at the typical and maximum flash times"
    exec python3 tb/unit/flash_full/full_update.py --case tests/cases/tb_flash_update_full.json \
      --times typical maximum --build "${BUILD_DIR:-build/flash_full}" "$@"
    ;;
  *)
    echo "flash_full: unknown mode $mode, short or full expected"
    echo "0 passed, 1 failed"
    exit 1
    ;;
esac
