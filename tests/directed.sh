#!/usr/bin/env bash
# Directed benches of the tag wrap and the pending commit

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

rtl=${1:-${DIRECTED_RTL:-rtl}}
out=${DIRECTED_OUT:-build/directed}
threads=${DIRECTED_THREADS:-3}
build_seconds=${DIRECTED_BUILD_SECONDS:-600}
run_seconds=${DIRECTED_RUN_SECONDS:-120}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
started=$SECONDS

fail() {
  echo "directed: FAIL: $*"
  exit 1
}

# Check tools and sources
for tool in verilator timeout; do
  command -v "$tool" >/dev/null 2>&1 || fail "$tool not found"
done
[ -d "$rtl" ] || fail "no RTL folder $rtl"

models=(
  "$kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
quad_sources=(
  "$rtl"/roi_quad*.sv
  "$rtl/roi_sram_512x64.sv"
  "$rtl/roi_sram_256x64.sv"
  "$rtl/roi_clock_gate.sv"
  "$rtl/roi_reset_stage.sv"
)
top_sources=("$rtl"/*.sv)
benches=(tb/roi_model_pkg.sv tb/roi_wrap_tb.sv tb/roi_commit_tb.sv)
for file in "${models[@]}" "${quad_sources[@]}" "${top_sources[@]}" "${benches[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

# Write the clock gate model
# The kit's cell models do not build in Verilator, which rejects their unnamed
# primitive instances, so a latch and an AND gate of the same function stand in.
mkdir -p "$out"
cat > "$out/sg13g2_slgcp_1.v" <<'EOF'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable_latch;
  always_latch
    if (!CLK)
      enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF
echo "directed: $(verilator --version)"
echo "directed: RTL from $rtl"

# Build one bench
build() {
  local bench=$1
  shift
  local log="$out/$bench.build.log"
  local status=0
  echo "directed: building $bench"
  rm -rf "$out/$bench"
  timeout "$build_seconds" verilator --binary --timing -j "$threads" --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    --x-initial unique --x-assign unique -DFUNCTIONAL \
    --top-module "$bench" -Mdir "$out/$bench" -o "$bench" \
    "$@" "$out/sg13g2_slgcp_1.v" "${models[@]}" > "$log" 2>&1 || status=$?
  if [ "$status" -ne 0 ]; then
    tail -n 20 "$log"
    [ "$status" -eq 124 ] && fail "building $bench timed out after $build_seconds s"
    fail "build error in $bench, see $log"
  fi
  [ -x "$out/$bench/$bench" ] || fail "no executable of $bench in $out/$bench"
}

# Run one bench and read its verdict
verdicts=()
run() {
  local bench=$1
  local log="$out/$bench.log"
  local status=0
  local begin=$SECONDS
  echo "directed: running $bench"
  timeout "$run_seconds" "$out/$bench/$bench" > "$log" 2>&1 || status=$?
  grep -E '^(wrap:|commit:|FIGURE|MISMATCH|BENCH)|%Error' "$log"
  echo "directed: $bench ran in $((SECONDS - begin)) s"
  if [ "$status" -eq 124 ]; then
    verdicts+=("$bench: timed out after $run_seconds s")
  elif [ "$status" -ne 0 ]; then
    verdicts+=("$bench: exited with status $status, see $log")
  elif grep -q '%Error' "$log"; then
    verdicts+=("$bench: simulator error, see $log")
  elif grep -q '^BENCH FAIL' "$log"; then
    verdicts+=("$bench: BENCH FAIL")
  elif ! grep -q '^BENCH PASS' "$log"; then
    verdicts+=("$bench: no BENCH PASS printed, see $log")
  fi
}

build roi_wrap_tb tb/roi_model_pkg.sv tb/roi_wrap_tb.sv "${top_sources[@]}"
build roi_commit_tb tb/roi_model_pkg.sv tb/roi_commit_tb.sv "${quad_sources[@]}"
run roi_wrap_tb
run roi_commit_tb

# Report
echo "directed: finished in $((SECONDS - started)) s"
if [ "${#verdicts[@]}" -ne 0 ]; then
  for verdict in "${verdicts[@]}"; do
    echo "directed: $verdict"
  done
  fail "${#verdicts[@]} of 2 benches failed"
fi
echo "directed: PASS"
