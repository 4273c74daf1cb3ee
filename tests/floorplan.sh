#!/usr/bin/env bash
# Bad input of the top's floorplan check: channels and margins one track too wide
#
# Usage: tests/floorplan.sh DATABASE
# The check must pass on the placed top and fail on a copy whose die is five tracks wider and whose partitions stand
# 30.24 um apart and from the west and east edges. Run outside CI, on a placed top.

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
[ $# -eq 1 ] || { echo "floorplan test: FAIL: usage: tests/floorplan.sh DATABASE"; exit 1; }
database=$1
work=build/floorplan_test
mkdir -p "$work"
[ -f "$database" ] || { echo "floorplan test: FAIL: missing database $database"; exit 1; }
command -v openroad >/dev/null 2>&1 || { echo "floorplan test: FAIL: openroad not found"; exit 1; }

# Run the check with the top's routing layers, as the flow sets them
run_check() {
  local db=$1 log=$2
  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 CHECK_LEVEL=roi_top CHECK_DB=$db \
    openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl > "$log" 2>&1
}

echo "floorplan test: the placed top"
status=0
run_check "$database" "$work/good.log" || status=$?
grep -E '^(PASS|FAIL) ' "$work/good.log"
[ "$status" -eq 0 ] || { echo "floorplan test: FAIL: the check did not pass on $database, see $work/good.log"; exit 1; }

# Widen the die by five tracks and move partition q east by q + 1 tracks
cat > "$work/wide_channels.tcl" <<TCL
read_db $database
set block [ord::get_db_block]
set track [expr {round(0.48 * [\$block getDbUnitsPerMicron])}]
set die [\$block getDieArea]
set wide [odb::Rect]
\$wide init [\$die xMin] [\$die yMin] [expr {[\$die xMax] + 5 * \$track}] [\$die yMax]
\$block setDieArea \$wide
set moved 0
foreach inst [\$block getInsts] {
  if {[regexp {u_quad(\d)\$} [\$inst getName] -> index]} {
    lassign [\$inst getLocation] x y
    \$inst setPlacementStatus PLACED
    \$inst setLocation [expr {\$x + (\$index + 1) * \$track}] \$y
    \$inst setPlacementStatus FIRM
    incr moved
  }
}
if {\$moved != 4} {
  puts "floorplan test: FAIL: \$moved partitions moved, expected 4"
  exit 1
}
puts "floorplan test: die five tracks wider, \$moved partitions moved"
write_db $work/wide_channels.odb
TCL
openroad -no_init -exit -threads 1 "$work/wide_channels.tcl" > "$work/wide_channels.build.log" 2>&1 \
  || { echo "floorplan test: FAIL: the bad case could not be built, see $work/wide_channels.build.log"; exit 1; }

echo "floorplan test: channels and margins of 30.24 um"
status=0
run_check "$work/wide_channels.odb" "$work/wide_channels.log" || status=$?
grep -E '^(PASS|FAIL) ' "$work/wide_channels.log"
misses=$(grep -cE '^FAIL  (partition [0-3]|east margin):' "$work/wide_channels.log")
if [ "$status" -eq 1 ] && [ "$misses" -eq 5 ]; then
  echo "floorplan test: PASS: the three channels and both margins failed as they must"
else
  echo "floorplan test: FAIL: $misses of 5 wide channels and margins caught (status $status), see $work/wide_channels.log"
  exit 1
fi
