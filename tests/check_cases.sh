#!/usr/bin/env bash
# Bad cases of the layout checks

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=build/check_cases
source_db=${CASE_SOURCE_DB:-build/flow/roi_quad/results/6_final.odb}
threads=${CASE_THREADS:-2}
failures=0

fail() {
  echo "check-cases: FAIL: $*"
  exit 1
}

command -v openroad >/dev/null 2>&1 || fail "openroad not found"
[ -f "$source_db" ] || fail "missing database $source_db"
mkdir -p "$out"

# Build one bad database and expect its check to fail
# Each case prints the check's own verdict line, so that a failure for another
# reason (a crash, an unread file) is not taken for the expected one.
expect_failure() {
  local name=$1 builder=$2 check=$3 verdict=$4
  local database=$out/$name.odb
  echo "check-cases: $name"
  CASE_SOURCE_DB=$source_db CASE_DB=$database \
    openroad -no_init -exit -threads "$threads" "tests/cases/$builder" > "$out/$name.build.log" 2>&1 \
    || fail "$name: the case could not be built, see $out/$name.build.log"
  local status=0
  CHECK_DB=$database openroad -no_init -exit -threads "$threads" "scripts/$check" > "$out/$name.log" 2>&1 || status=$?
  grep -E '^(PASS|FAIL) ' "$out/$name.log"
  if [ "$status" -eq 1 ] && grep -q "^FAIL  $verdict" "$out/$name.log"; then
    echo "check-cases: $name failed as it must"
  else
    echo "check-cases: $name was not caught (status $status), see $out/$name.log"
    failures=$((failures + 1))
  fi
}

expect_failure memories_removed memories_removed.tcl check_utilization.tcl "utilization of roi_quad"
expect_failure extra_hold_buffers extra_hold_buffers.tcl check_hold_buffers.tcl "hold buffer share"

[ "$failures" -eq 0 ] || fail "$failures bad cases passed their check"
echo "check-cases: PASS"
