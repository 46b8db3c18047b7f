#!/bin/bash
# Model tests
set -uo pipefail

FOLDER=$1
if ! ls "$FOLDER"/test_*.py >/dev/null 2>&1; then
  echo "model-test: FAILED, no test_*.py under $FOLDER"
  exit 1
fi

# run the tests, treating "no test collected" as a failure
PYTHONPATH=model${PYTHONPATH:+:$PYTHONPATH} python3 -m pytest -q -p no:cacheprovider "$FOLDER"
status=$?
if [ $status -eq 5 ]; then
  echo "model-test: FAILED, pytest collected no test"
fi
exit $status
