#!/usr/bin/env bash
# Clock tree report at the slow and fast corners

set -u
cd "$(dirname "$0")/.."
if [ $# -lt 2 ]; then
  echo "usage: scripts/clock_report.sh DATABASE.odb CONSTRAINTS.sdc [CONSTRAINTS.sdc ...]"
  exit 2
fi
database=$1
shift

# Settings
# SPEF_SLOW and SPEF_FAST name sign-off's parasitics of a final database. Without them the parasitics are estimated.
# BLOCK_LIBERTY_SLOW and BLOCK_LIBERTY_FAST add the views of a hardened block at the top.
SPEF_SLOW=${SPEF_SLOW:-}
SPEF_FAST=${SPEF_FAST:-}
BLOCK_LIBERTY_SLOW=${BLOCK_LIBERTY_SLOW:-}
BLOCK_LIBERTY_FAST=${BLOCK_LIBERTY_FAST:-}
VIEWS=${VIEWS:-build/flow/views}
CORNERS=${CORNERS:-slow fast}
WORK=${WORK:-build/clock_report}
THREADS=${THREADS:-2}
TIME_LIMIT=${TIME_LIMIT:-1800}
KIT_LIB=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2/lib

# Fail on a missing tool or file
failed=0
command -v openroad >/dev/null || { echo "Clock report: FAIL, openroad is not installed"; exit 1; }
for file in "$database" "$@"; do
  [ -s "$file" ] || { echo "Clock report: FAIL, $file is missing"; failed=1; }
done
[ $failed -eq 0 ] || exit 1
mkdir -p "$WORK"
summary=()

for corner in $CORNERS; do
  # Choose the corner's Liberty and parasitics
  case $corner in
    slow)
      liberty="$KIT_LIB/sg13g2_stdcell_slow_1p08V_125C.lib $BLOCK_LIBERTY_SLOW"
      memory_corner=slow_1p08V_125C
      spef=$SPEF_SLOW
      ;;
    fast)
      liberty="$KIT_LIB/sg13g2_stdcell_fast_1p32V_m40C.lib $BLOCK_LIBERTY_FAST"
      memory_corner=fast_1p32V_m55C
      spef=$SPEF_FAST
      ;;
    *)
      echo "Clock report: FAIL, unknown corner $corner"
      exit 1
      ;;
  esac
  liberty="$liberty $VIEWS/RM_IHPSG13_1P_512x64_c2_bm_bist_${memory_corner}.lib"
  liberty="$liberty $VIEWS/RM_IHPSG13_1P_256x64_c2_bm_bist_${memory_corner}.lib"
  missing=0
  for file in $liberty $spef; do
    [ -s "$file" ] || { echo "Clock report: FAIL, $file is missing"; missing=1; failed=1; }
  done
  [ $missing -eq 0 ] || continue

  for sdc in "$@"; do
    log=$WORK/$(basename "$sdc" .sdc).$corner.log
    echo "Clock report: $(basename "$sdc") at $corner, log in $log"

    # Report one corner and mode in a session of its own
    CLOCK_DB=$database CLOCK_SDC=$sdc CLOCK_CORNER=$corner CLOCK_LIBERTY="$liberty" CLOCK_SPEF=$spef \
      timeout "$TIME_LIMIT" openroad -threads "$THREADS" -no_init -exit scripts/clock_report.tcl > "$log" 2>&1
    status=$?
    grep '^Clock: ' "$log"

    # Judge the session by its status and its last line
    label="$corner $(basename "$sdc")"
    verdict=$(grep -E "^Clock: $label (PASS|FAIL)$" "$log" | tail -1 | awk '{print $NF}')
    if [ $status -eq 124 ]; then
      echo "Clock report: FAIL, $label ran over $TIME_LIMIT s"
      verdict=FAIL
    elif grep -q -E '^(Error|\[ERROR)' "$log"; then
      grep -E '^(Error|\[ERROR)' "$log"
      verdict=FAIL
    elif [ "$verdict" = PASS ] && [ $status -ne 0 ]; then
      echo "Clock report: FAIL, $label passed but ended with status $status"
      verdict=FAIL
    elif [ -z "$verdict" ] || ! grep -q -E "^Clock: $label, .* insertion delay " "$log"; then
      echo "Clock report: FAIL, $label gave no arrivals or verdict (status $status)"
      verdict=FAIL
    fi
    [ "$verdict" = PASS ] || failed=1
    summary+=("$label $verdict")
  done
done

# Sum up every corner and mode
echo "Clock report summary"
for line in "${summary[@]}"; do
  echo "  $line"
done
if [ $failed -ne 0 ] || [ ${#summary[@]} -eq 0 ]; then
  echo "Clock report FAIL"
  exit 1
fi
echo "Clock report PASS"
