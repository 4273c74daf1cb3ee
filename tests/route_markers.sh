#!/usr/bin/env bash
# Cases of the route marker reading of the repair rounds (flow/common/route_markers.tcl)
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/route_markers
rm -rf "$work" && mkdir -p "$work"
command -v openroad >/dev/null 2>&1 || { echo "route-markers: FAIL: openroad not found"; exit 1; }
ROOT=$root WORK=$work openroad -no_init -exit "$root/tests/route_markers.tcl" 2>&1 | tee "$work/log"
grep -q "^route-markers: PASS" "$work/log" || { echo "route-markers: FAIL"; exit 1; }
