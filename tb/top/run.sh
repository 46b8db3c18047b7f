#!/bin/bash
# Top-level testbench cases
set -euo pipefail
cd "$(dirname "$0")/../.."
exec python3 tb/top/run.py "$@"
