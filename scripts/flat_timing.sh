#!/usr/bin/env bash
# Flat timing across the hierarchy

set -u
cd "$(dirname "$0")/.."

# Inputs, by default the sign-off outputs of both levels
TOP_OUT=${TOP_OUT:-build/signoff/roi_top}
QUAD_OUT=${QUAD_OUT:-build/signoff/roi_quad}
TOP_NETLIST=${TOP_NETLIST:-$TOP_OUT/layout/final.v}
QUAD_NETLIST=${QUAD_NETLIST:-$QUAD_OUT/layout/final.v}
TOP_SPEF_SLOW=${TOP_SPEF_SLOW:-$TOP_OUT/parasitics/slow_1p08V_125C.spef}
TOP_SPEF_FAST=${TOP_SPEF_FAST:-$TOP_OUT/parasitics/fast_1p32V_m40C.spef}
QUAD_SPEF_SLOW=${QUAD_SPEF_SLOW:-$QUAD_OUT/parasitics/slow_1p08V_125C.spef}
QUAD_SPEF_FAST=${QUAD_SPEF_FAST:-$QUAD_OUT/parasitics/fast_1p32V_m40C.spef}
VIEWS=${VIEWS:-build/flow/views}
MODES=${MODES:-func shift}
CORNERS=${CORNERS:-slow fast}
WORK=${WORK:-build/flat_timing}
THREADS=${THREADS:-2}
TIME_LIMIT=${TIME_LIMIT:-3600}
KIT_LIB=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2/lib

# Fail on a missing tool or file
failed=0
command -v sta >/dev/null || { echo "Flat timing: FAIL, sta is not installed"; exit 1; }
for file in "$TOP_NETLIST" "$QUAD_NETLIST"; do
  [ -s "$file" ] || { echo "Flat timing: FAIL, $file is missing"; failed=1; }
done
[ $failed -eq 0 ] || exit 1
mkdir -p "$WORK"
summary=()

for corner in $CORNERS; do
  # Choose the corner's Liberty and parasitics
  # The memories' views are the flow's run-time copies, which give A_DOUT its capacitance limit in the library's unit.
  case $corner in
    slow)
      cells=$KIT_LIB/sg13g2_stdcell_slow_1p08V_125C.lib
      memory_corner=slow_1p08V_125C
      top_spef=$TOP_SPEF_SLOW
      quad_spef=$QUAD_SPEF_SLOW
      ;;
    fast)
      cells=$KIT_LIB/sg13g2_stdcell_fast_1p32V_m40C.lib
      memory_corner=fast_1p32V_m55C
      top_spef=$TOP_SPEF_FAST
      quad_spef=$QUAD_SPEF_FAST
      ;;
    *)
      echo "Flat timing: FAIL, unknown corner $corner"
      exit 1
      ;;
  esac
  liberty="$cells $VIEWS/RM_IHPSG13_1P_512x64_c2_bm_bist_${memory_corner}.lib $VIEWS/RM_IHPSG13_1P_256x64_c2_bm_bist_${memory_corner}.lib"
  missing=0
  for file in $liberty "$top_spef" "$quad_spef"; do
    [ -s "$file" ] || { echo "Flat timing: FAIL, $file is missing"; missing=1; failed=1; }
  done
  [ $missing -eq 0 ] || continue

  for mode in $MODES; do
    sdc=constraints/roi_top.$mode.sdc
    log=$WORK/$mode.$corner.log
    [ -s "$sdc" ] || { echo "Flat timing: FAIL, $sdc is missing"; failed=1; continue; }
    echo "Flat timing: $mode at $corner, log in $log"

    # Time one mode and corner in a session of its own
    # SIGNOFF_MODE makes the constraints hold scan_en as sign-off does.
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SDC=$sdc FLAT_LIBERTY="$liberty" \
      FLAT_TOP_NETLIST=$TOP_NETLIST FLAT_PARTITION_NETLIST=$QUAD_NETLIST \
      FLAT_TOP_SPEF=$top_spef FLAT_PARTITION_SPEF=$quad_spef SIGNOFF_MODE=$mode \
      timeout "$TIME_LIMIT" sta -threads "$THREADS" -no_init -exit scripts/flat_timing.tcl > "$log" 2>&1
    status=$?
    grep '^Flat: ' "$log"

    # Note SPEF lines that name pins or nets missing from the netlists
    # The flow's netlist leaves out the antenna diodes, whose wires are then dropped. Sign-off's netlist keeps them.
    strays=$(grep -c '^Warning 16[0-9][0-9]: .*line [0-9]*, .*not found' "$log")
    if [ "$strays" -ne 0 ]; then
      echo "Flat timing: note, $strays SPEF lines name pins or nets that the netlists lack, for example:"
      grep -m 3 '^Warning 16[0-9][0-9]: .*not found' "$log"
    fi

    # Judge the session by its status and its last line
    verdict=$(grep -E "^Flat: $mode $corner (PASS|FAIL)$" "$log" | tail -1 | awk '{print $NF}')
    figures=$(grep -E "^Flat: $mode $corner, setup WNS " "$log" | tail -1 | sed "s/^Flat: $mode $corner, //")
    if [ $status -eq 124 ]; then
      echo "Flat timing: FAIL, $mode at $corner ran over $TIME_LIMIT s"
      verdict=FAIL
    elif grep -q '^Error' "$log"; then
      grep '^Error' "$log"
      verdict=FAIL
    elif [ "$verdict" = PASS ] && [ $status -ne 0 ]; then
      echo "Flat timing: FAIL, $mode at $corner passed but ended with status $status"
      verdict=FAIL
    elif [ -z "$verdict" ] || [ -z "$figures" ]; then
      echo "Flat timing: FAIL, $mode at $corner gave no slack figures or verdict (status $status)"
      verdict=FAIL
    fi
    [ "$verdict" = PASS ] || failed=1
    summary+=("$mode $corner ${verdict}: ${figures:-no figures}")
  done
done

# Sum up every mode and corner
echo "Flat timing summary"
for line in "${summary[@]}"; do
  echo "  $line"
done
if [ $failed -ne 0 ] || [ ${#summary[@]} -eq 0 ]; then
  echo "Flat timing FAIL"
  exit 1
fi
echo "Flat timing PASS"
