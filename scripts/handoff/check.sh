#!/usr/bin/env bash
# Check that the hand-off views of one level open

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
if [ $# -ne 3 ]; then
  echo "usage: scripts/handoff/check.sh LEVEL STATE VIEWS_FOLDER"
  exit 2
fi
level=$1
state=$2
views=$3
signoff=${HANDOFF_SIGNOFF:?HANDOFF_SIGNOFF names the sign-off folder of the level}
partition=${HANDOFF_PARTITION:-}
memories=${HANDOFF_VIEWS:-build/flow/views}
threads=${HANDOFF_THREADS:-1}
seconds=${HANDOFF_SECONDS:-3600}
tolerance=${HANDOFF_TOLERANCE:-0.005}
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2
work=$views.check

fail() {
  echo "Hand-off check: FAIL: $level $state: $*"
  exit 1
}

# Run a tool under the time limit and stop on its failure
run() {
  local log=$1
  shift
  local status=0
  timeout "$seconds" "$@" > "$log" 2>&1 || status=$?
  grep '^Hand-off check' "$log"
  [ "$status" -eq 124 ] && fail "timed out after $seconds s, see $log"
  [ "$status" -eq 0 ] || { grep -q '^Hand-off check' "$log" || tail -n 5 "$log"; fail "the step of $log exited with status $status"; }
  grep -q '^\[ERROR' "$log" && fail "an error was reported, see $log"
  return 0
}

# Check tools and inputs
for tool in openroad klayout python3 timeout; do
  command -v "$tool" >/dev/null 2>&1 || fail "$tool not found"
done
[ -s "$views/MANIFEST" ] || fail "no finished views in $views"
[ -s "$signoff/report.json" ] || fail "missing sign-off report $signoff/report.json"
if [ "$level" = roi_top ]; then
  [ -n "$partition" ] || fail "HANDOFF_PARTITION names no partition views"
  [ -s "$partition/MANIFEST" ] || fail "no finished partition views in $partition"
fi
rm -rf "$work"
mkdir -p "$work"
echo "Hand-off check: $level $state in $views"

# Compare the files with the manifest
(cd "$views" && awk '{print $3 "  " $1}' MANIFEST | sha256sum --quiet -c -) > "$work/manifest.log" 2>&1 \
  || { cat "$work/manifest.log"; fail "the files differ from the manifest"; }
[ "$(wc -l < "$views/MANIFEST")" -eq "$(ls "$views" | grep -vc '^MANIFEST$')" ] \
  || fail "the manifest does not list every file"
echo "Hand-off check: every file matches the manifest"

# Check that each mode has resolved constraints at every corner
for mode in func shift; do
  for corner in slow typ fast; do
    [ -s "$views/$level.$mode.$corner.resolved.sdc" ] || fail "missing $views/$level.$mode.$corner.resolved.sdc"
  done
done
echo "Hand-off check: resolved constraints of func and shift found at slow, typ and fast"

# Read the layout
run "$work/gds.log" klayout -b -r scripts/handoff/check_gds.py -rd gds="$views/$level.gds" -rd top="$level"

# Read the abstract and the timing views
run "$work/abstract.log" env HANDOFF_LEVEL="$level" HANDOFF_OUT="$views" HANDOFF_TECH_LEF="$kit/lef/sg13g2_tech.lef" \
  HANDOFF_PINS="$work/pins.txt" openroad -no_init -exit -threads "$threads" scripts/handoff/check_abstract.tcl

# Choose the views that the netlist links against
declare -A cell_corner=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
declare -A memory_corner=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m55C)
lefs="$kit/lef/sg13g2_tech.lef $kit/lef/sg13g2_stdcell.lef"
declare -A libs
case $level in
  roi_quad)
    lefs="$lefs $kit/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $kit/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
    for corner in slow typ fast; do
      libs[$corner]="$kit/lib/sg13g2_stdcell_${cell_corner[$corner]}.lib"
      libs[$corner]+=" $memories/RM_IHPSG13_1P_512x64_c2_bm_bist_${memory_corner[$corner]}.lib"
      libs[$corner]+=" $memories/RM_IHPSG13_1P_256x64_c2_bm_bist_${memory_corner[$corner]}.lib"
    done
    ;;
  roi_top)
    lefs="$lefs $partition/roi_quad.lef"
    for corner in slow typ fast; do
      libs[$corner]="$kit/lib/sg13g2_stdcell_${cell_corner[$corner]}.lib $partition/roi_quad_$corner.lib"
    done
    ;;
  *)
    fail "unknown level $level"
    ;;
esac

# Take sign-off's slack at every mode and corner
signed=$(python3 - "$signoff/report.json" <<'EOF'
import json
import sys

figures = json.load(open(sys.argv[1]))["figures"]
print(" ".join(f"{key} {value}" for key, value in figures.items() if "_slack_" in key and key.endswith("_ns")))
EOF
) || fail "no slack figures in $signoff/report.json"

# Time each mode and corner on the netlist, that corner's parasitics and its resolved constraints
for mode in func shift; do
  for corner in slow typ fast; do
    log=$work/timing_${mode}_$corner.log
    run "$log" env HANDOFF_LEVEL="$level" HANDOFF_OUT="$views" HANDOFF_MODE=$mode HANDOFF_CORNER=$corner \
      HANDOFF_LEFS="$lefs" HANDOFF_LIBS="${libs[$corner]}" HANDOFF_SIGNOFF_CORNER=${cell_corner[$corner]} \
      HANDOFF_PINS="$work/pins.txt" HANDOFF_SIGNED="$signed" HANDOFF_TOLERANCE="$tolerance" \
      openroad -no_init -exit -threads "$threads" scripts/handoff/check_timing.tcl
    grep -q '^\[WARNING STA-' "$log" \
      && { grep '^\[WARNING STA-' "$log" | sort | uniq -c | head -n 5; fail "the timer warned, see $log"; }
  done
done
echo "Hand-off check: $level $state PASS"
