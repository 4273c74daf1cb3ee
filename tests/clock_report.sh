#!/usr/bin/env bash
# Clock report on a database without a tree

set -u
cd "$(dirname "$0")/.."
WORK=${WORK:-build/tests/clock_report}
PLACED=${PLACED:-build/flow/roi_quad/results/3_place}
mkdir -p "$WORK"

# A placed database has no tree and no memory lead, so the report must fail at both corners
echo "Clock report test: ${PLACED}.odb before the clock tree"
WORK=$WORK scripts/clock_report.sh "${PLACED}.odb" "${PLACED}.sdc" | tee "$WORK/placed.log"
status=${PIPESTATUS[0]}
trees=$(grep -c "FAIL, no clock tree is built" "$WORK/placed.log")
if [ "$status" -eq 0 ] || [ "$trees" -ne 2 ]; then
  echo "Clock report test FAIL, the missing tree was reported $trees times, status $status"
  exit 1
fi
echo "Clock report test PASS"
