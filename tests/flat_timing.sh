#!/usr/bin/env bash
# Flat timing check on damaged inputs

set -u
cd "$(dirname "$0")/.."
WORK=${WORK:-build/tests/flat_timing}
TOP_OUT=${TOP_OUT:-build/signoff/roi_top}
QUAD_OUT=${QUAD_OUT:-build/signoff/roi_quad}
QUAD_SPEF_SLOW=${QUAD_SPEF_SLOW:-$QUAD_OUT/parasitics/slow_1p08V_125C.spef}
export TOP_OUT QUAD_OUT
mkdir -p "$WORK"
failed=0

# A missing SPEF must fail before any timing
echo "Flat timing test: missing partition SPEF"
QUAD_SPEF_SLOW=$WORK/absent.spef WORK=$WORK/absent MODES=func CORNERS=slow scripts/flat_timing.sh \
  | tee "$WORK/absent.log"
if [ "${PIPESTATUS[0]}" -eq 0 ] || ! grep -q "absent.spef is missing" "$WORK/absent.log"; then
  echo "Flat timing test: FAIL, a missing SPEF passed"
  failed=1
fi

# A partition SPEF that keeps only its first net must fail on the unannotated drivers
echo "Flat timing test: partition SPEF with one net"
[ -s "$QUAD_SPEF_SLOW" ] || { echo "Flat timing test: FAIL, $QUAD_SPEF_SLOW is missing"; exit 1; }
awk '{ print } /^\*END/ { exit }' "$QUAD_SPEF_SLOW" > "$WORK/empty.spef"
QUAD_SPEF_SLOW=$WORK/empty.spef WORK=$WORK/empty MODES=func CORNERS=slow scripts/flat_timing.sh \
  | tee "$WORK/empty.log"
if [ "${PIPESTATUS[0]}" -eq 0 ] || ! grep -q "drivers with loads lack parasitics" "$WORK/empty.log"; then
  echo "Flat timing test: FAIL, the nets without parasitics were not reported"
  failed=1
fi

if [ $failed -ne 0 ]; then
  echo "Flat timing test FAIL"
  exit 1
fi
echo "Flat timing test PASS"
