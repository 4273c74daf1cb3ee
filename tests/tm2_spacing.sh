#!/usr/bin/env bash
# TM2.bR check on drawn line pairs

set -u
cd "$(dirname "$0")/.."
WORK=${WORK:-build/tests/tm2_spacing}
PYTHON=${PYTHON_EXE:-python3}
failed=0

# Draw the cases
"$PYTHON" tests/cases/tm2_lines.py "$WORK" || { echo "TM2.bR test: FAIL, the cases were not drawn"; exit 1; }

# Lines 4 um apart must fail
echo "TM2.bR test: two 6 um lines 4 um apart over 60 um"
"$PYTHON" scripts/tm2_spacing.py "$WORK/tm2_close.gds" | tee "$WORK/close.log"
if [ "${PIPESTATUS[0]}" -ne 1 ] || ! grep -q "violation at (6.000, 0.000) to (10.000, 60.000) um" "$WORK/close.log"; then
  echo "TM2.bR test: FAIL, the close pair was not reported"
  failed=1
fi

# Pairs just inside the rule must pass
echo "TM2.bR test: pairs 5 um apart, over exactly 50 um, and exactly 5 um wide"
"$PYTHON" scripts/tm2_spacing.py "$WORK/tm2_clean.gds" | tee "$WORK/clean.log"
if [ "${PIPESTATUS[0]}" -ne 0 ]; then
  echo "TM2.bR test: FAIL, a clean pair was reported"
  failed=1
fi

if [ $failed -ne 0 ]; then
  echo "TM2.bR test FAIL"
  exit 1
fi
echo "TM2.bR test PASS"
