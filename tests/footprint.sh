#!/usr/bin/env bash
# Bad input of the footprint check: one signal pin moved by 2 um along its edge
#
# Usage: tests/footprint.sh LEVEL DATABASE REFERENCE
# The check must pass on the database and fail on a copy with the moved pin. Run outside CI, on a final database.

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
[ $# -eq 3 ] || { echo "footprint test: FAIL: usage: tests/footprint.sh LEVEL DATABASE REFERENCE"; exit 1; }
level=$1
database=$2
reference=$3
work=build/footprint/test-$level
mkdir -p "$work"

bash scripts/check_footprint.sh "$level" "$database" "$reference" "$work/good" \
  || { echo "footprint test: FAIL: the check did not pass on $database"; exit 1; }

cat > "$work/move_pin.tcl" <<TCL
read_db $database
set block [ord::get_db_block]
set moved ""
foreach bterm [\$block getBTerms] {
  if {[\$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set bpin [lindex [\$bterm getBPins] 0]
  set box [lindex [\$bpin getBoxes] 0]
  set layer [\$box getTechLayer]
  set step [expr {2 * [\$block getDbUnitsPerMicron]}]
  set die [\$block getDieArea]
  if {[\$box yMin] > [\$die yMin] && [\$box yMax] < [\$die yMax]} {
    set shape [list [expr {[\$box xMin]}] [expr {[\$box yMin] + \$step}] [expr {[\$box xMax]}] [expr {[\$box yMax] + \$step}]]
  } else {
    set shape [list [expr {[\$box xMin] + \$step}] [expr {[\$box yMin]}] [expr {[\$box xMax] + \$step}] [expr {[\$box yMax]}]]
  }
  odb::dbBox_destroy \$box
  odb::dbBox_create \$bpin \$layer {*}\$shape
  set moved [\$bterm getName]
  break
}
if {\$moved eq ""} {
  puts "footprint test: FAIL: no signal pin to move"
  exit 1
}
puts "footprint test: moved pin \$moved by 2 um"
write_db $work/moved.odb
TCL
openroad -no_init -exit -threads 1 "$work/move_pin.tcl" > "$work/move_pin.log" 2>&1 \
  || { tail -5 "$work/move_pin.log"; echo "footprint test: FAIL: the pin could not be moved"; exit 1; }
grep '^footprint test' "$work/move_pin.log"
if bash scripts/check_footprint.sh "$level" "$work/moved.odb" "$reference" "$work/bad"; then
  echo "footprint test: FAIL: the check passed on a moved pin"
  exit 1
fi
echo "footprint test: PASS: the check failed on the moved pin as it must"
