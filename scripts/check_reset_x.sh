#!/usr/bin/env bash
# Four-state reset simulation

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=build/reset_x
rtl=${RESET_X_RTL:-rtl}
seconds=${RESET_X_SECONDS:-300}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

fail() {
  echo "reset-x: FAIL: $*"
  exit 1
}

# Run the bad case instead when asked
# The case removes the reset of lane_last from a copy of the RTL, and the check
# must then fail.
if [ "${1:-}" = "--self-test" ]; then
  bad=$out/lost_reset_rtl
  rm -rf "$bad"
  mkdir -p "$bad"
  cp rtl/*.sv "$bad/"
  patch -s -d "$bad" -p1 < tests/cases/lost_lane_reset.patch || fail "the case patch does not apply"
  echo "reset-x: self-test on $bad, where lane_last has lost its reset"
  if RESET_X_RTL=$bad bash "$root/scripts/check_reset_x.sh"; then
    fail "self-test: the check passed on RTL with a lost reset"
  fi
  echo "reset-x: self-test PASS, the check failed on the bad case as it must"
  exit 0
fi

# Check tools and sources
for tool in iverilog vvp timeout; do
  command -v "$tool" >/dev/null 2>&1 || fail "$tool not found"
done
version=$(iverilog -V 2>&1 | head -n 1)
echo "reset-x: $version"
case "$version" in
  *"version 13."*) ;;
  *) fail "Icarus Verilog 13 is needed" ;;
esac
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
sources=("$rtl"/*.sv tests/roi_reset_x_tb.sv)
for file in "${models[@]}" "${sources[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

# Build the bench on the RTL and the kit's cell and memory models
# Icarus warns that it makes some always_comb blocks sensitive to whole vectors
# and that the cell models' edge-sensitive path delays are not supported. Both
# only affect timing, so those lines are left out of the console.
mkdir -p "$out"
echo "reset-x: building roi_reset_x_tb from $rtl"
if ! iverilog -g2012 -DFUNCTIONAL -s roi_reset_x_tb -o "$out/roi_reset_x_tb.vvp" \
    "${sources[@]}" "${models[@]}" > "$out/build.log" 2>&1; then
  grep -v -E 'sorry: (constant selects|ifnone)' "$out/build.log" | tail -n 20
  fail "build error, see $out/build.log"
fi

# Run it
echo "reset-x: running"
status=0
timeout "$seconds" vvp -n "$out/roi_reset_x_tb.vvp" > "$out/run.log" 2>&1 || status=$?
grep -E '^(reset-x|RESET-X)' "$out/run.log"
[ "$status" -eq 124 ] && fail "the run timed out after $seconds s"
[ "$status" -eq 0 ] || fail "the run exited with status $status, see $out/run.log"
grep -q '^RESET-X FAIL' "$out/run.log" && fail "see $out/run.log"
grep -q '^RESET-X PASS' "$out/run.log" || fail "the run printed no verdict, see $out/run.log"
echo "reset-x: PASS"
