#!/usr/bin/env bash
# Hand-off views of one level

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
if [ $# -ne 3 ]; then
  echo "usage: scripts/handoff/views.sh LEVEL STATE OUTPUT_FOLDER"
  exit 2
fi
level=$1
state=$2
out=$3
home=${HANDOFF_HOME:?HANDOFF_HOME names the flow folder of the level}
signoff=${HANDOFF_SIGNOFF:?HANDOFF_SIGNOFF names the sign-off folder of the level}
idle_log=${HANDOFF_IDLE_LOG:?HANDOFF_IDLE_LOG names the idle power log}
abstract=${HANDOFF_ABSTRACT:?HANDOFF_ABSTRACT names the partition abstract folder}
rules=${HANDOFF_RCX_RULES:?HANDOFF_RCX_RULES names the extraction rules}
views=${HANDOFF_VIEWS:-build/flow/views}
threads=${HANDOFF_THREADS:-1}
seconds=${HANDOFF_SECONDS:-3600}
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2
database=$home/results/6_final.odb
work=$out.work

fail() {
  echo "Hand-off: FAIL: $level $state: $*"
  exit 1
}

# Run an openroad session under the time limit and stop on its failure
session() {
  local log=$1
  shift
  local status=0
  timeout "$seconds" openroad -no_init -exit -threads "$threads" "$@" > "$log" 2>&1 || status=$?
  [ "$status" -eq 124 ] && fail "timed out after $seconds s, see $log"
  [ "$status" -eq 0 ] || { tail -n 15 "$log"; fail "openroad exited with status $status, see $log"; }
  grep -q '^\[ERROR' "$log" && { grep '^\[ERROR' "$log" | head -n 5; fail "openroad reported an error, see $log"; }
  grep -q '^\[WARNING .* not found' "$log" && { grep '^\[WARNING .* not found' "$log" | head -n 5; fail "names were not found, see $log"; }
  return 0
}

# Corner names of the kit and of sign-off
declare -A cell_corner=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
declare -A memory_corner=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m55C)
libraries() {
  local corner=$1
  echo -n "$kit/lib/sg13g2_stdcell_${cell_corner[$corner]}.lib"
  case $level in
    roi_quad)
      echo -n " $views/RM_IHPSG13_1P_512x64_c2_bm_bist_${memory_corner[$corner]}.lib"
      echo -n " $views/RM_IHPSG13_1P_256x64_c2_bm_bist_${memory_corner[$corner]}.lib"
      ;;
    roi_top)
      echo -n " $abstract/roi_quad_$corner.lib"
      ;;
  esac
}

# Check tools and inputs
for tool in openroad python3 sha256sum timeout; do
  command -v "$tool" >/dev/null 2>&1 || fail "$tool not found"
done
case $level in
  roi_quad|roi_top) ;;
  *) fail "unknown level $level" ;;
esac
[ -d "$home" ] || fail "missing flow folder $home"
inputs=("$database" "$home/results/6_final.gds" "$home/results/6_final.sdc" "$signoff/report.json" "$idle_log"
  constraints/$level.func.sdc constraints/$level.shift.sdc)
[ "$level" = roi_quad ] && inputs+=("$abstract/roi_quad.lef")
for corner in slow typ fast; do
  inputs+=($(libraries $corner))
  [ "$level" = roi_quad ] && inputs+=("$abstract/roi_quad_$corner.lib")
done
for file in "${inputs[@]}"; do
  [ -s "$file" ] || fail "missing $file"
done
rm -rf "$out" "$work"
mkdir -p "$out" "$work"
echo "Hand-off: $level $state from $home into $out, session threads $threads"

# Copy the layout and the constraints
cp "$home/results/6_final.gds" "$out/$level.gds"
cp constraints/$level.func.sdc constraints/$level.shift.sdc "$out/"
cp "$home/results/6_final.sdc" "$out/$level.flow.sdc"
if [ "$level" = roi_quad ]; then
  cp "$abstract/roi_quad.lef" "$out/roi_quad.lef"
  for corner in slow typ fast; do
    cp "$abstract/roi_quad_$corner.lib" "$out/roi_quad_$corner.lib"
  done
fi
echo "Hand-off: GDS, constraints$([ "$level" = roi_quad ] && echo ", abstract and timing views") copied"

# Take sign-off's parasitics, or extract them where sign-off left none
spef_missing=0
for corner in slow typ fast; do
  [ -s "$signoff/parasitics/${cell_corner[$corner]}.spef" ] || spef_missing=1
done
if [ "$spef_missing" -eq 0 ]; then
  for corner in slow typ fast; do
    cp "$signoff/parasitics/${cell_corner[$corner]}.spef" "$out/${level}_$corner.spef"
  done
  echo "Hand-off: parasitics copied from $signoff/parasitics"
else
  [ -s "$rules" ] || fail "sign-off left no parasitics in $signoff/parasitics, and the rules $rules are missing"
  echo "Hand-off: sign-off left no parasitics in $signoff/parasitics, extracting with $rules"
  HANDOFF_DB=$database HANDOFF_RCX_RULES=$rules HANDOFF_WORK=$work session "$work/extract.log" scripts/handoff/extract.tcl
  for corner in slow typ fast; do
    mv "$work/$corner.spef" "$out/${level}_$corner.spef"
  done
fi

# Write the netlists, and the top's abstract
lef=
[ "$level" = roi_top ] && lef=$out/roi_top.lef
echo "Hand-off: writing the netlists${lef:+ and the abstract}"
HANDOFF_DB=$database HANDOFF_OUT=$out HANDOFF_ABSTRACT_LEF=$lef session "$work/netlist.log" scripts/handoff/netlist.tcl

# Write each mode's constraints with their reference pins, one corner a session
# Sign-off chooses the reference register again at each corner, so each corner gets its own file.
for mode in func shift; do
  for corner in slow typ fast; do
    echo "Hand-off: writing the $mode constraints with their reference pins at the $corner corner"
    SIGNOFF_MODE=$mode HANDOFF_CORNER=$corner HANDOFF_LIBS="$(libraries $corner)" HANDOFF_DB=$database \
      HANDOFF_SPEF=$out/${level}_$corner.spef HANDOFF_SDC=constraints/$level.$mode.sdc \
      HANDOFF_OUTPUT=$out/$level.$mode.$corner.resolved.sdc \
      session "$work/constraints_${mode}_$corner.log" scripts/handoff/constraints.tcl
  done
done

# Write the top's timing views, one corner a session
if [ "$level" = roi_top ]; then
  for corner in slow typ fast; do
    echo "Hand-off: writing the $corner timing view"
    HANDOFF_CORNER=$corner HANDOFF_LIBS="$(libraries $corner)" HANDOFF_DB=$database \
      HANDOFF_SDC=constraints/$level.func.sdc HANDOFF_SPEF=$out/${level}_$corner.spef HANDOFF_WORK=$work \
      HANDOFF_OUTPUT=$out/roi_top_$corner.lib session "$work/model_$corner.log" scripts/handoff/timing_model.tcl
  done
fi

# Tabulate idle and full-load power
python3 scripts/handoff/power_table.py --level "$level" --state "$state" --database "$database" \
  --report "$signoff/report.json" --idle-log "$idle_log" --output "$out/power.csv" || fail "no power table"

# Check that every view was written
expected=("$level.v" "$level.pg.v" "$level.gds" "$level.lef" "$level.func.sdc" "$level.shift.sdc" "$level.flow.sdc"
  power.csv)
for corner in slow typ fast; do
  expected+=("${level}_$corner.lib" "${level}_$corner.spef" "$level.func.$corner.resolved.sdc"
    "$level.shift.$corner.resolved.sdc")
done
for file in "${expected[@]}"; do
  [ -s "$out/$file" ] || fail "$out/$file was not written"
done

# Write the manifest
(
  cd "$out"
  for file in $(ls | grep -v '^MANIFEST$'); do
    echo "$file $(stat -c %s "$file") $(sha256sum "$file" | cut -d ' ' -f 1)"
  done
) > "$work/MANIFEST" || fail "no manifest"
mv "$work/MANIFEST" "$out/MANIFEST"
echo "Hand-off: $level $state views written, $(wc -l < "$out/MANIFEST") files listed in $out/MANIFEST"
