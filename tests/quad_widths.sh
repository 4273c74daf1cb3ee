#!/usr/bin/env bash
# Partition bench at every datapath width

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=build/quad_widths
rtl=${QUAD_RTL:-rtl}
threads=${QUAD_THREADS:-3}
seconds=${QUAD_SECONDS:-300}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "quad-widths: FAIL: $*"
  exit 1
}

# Check tools and sources
for tool in verilator timeout; do
  command -v "$tool" >/dev/null 2>&1 || fail "$tool not found"
done

models=(
  "$kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
sources=(
  tb/roi_model_pkg.sv
  tb/roi_quad_tb.sv
  "$rtl"/roi_quad*.sv
  "$rtl/roi_sram_512x64.sv"
  "$rtl/roi_sram_256x64.sv"
  "$rtl/roi_clock_gate.sv"
  "$rtl/roi_reset_stage.sv"
)
for file in "${models[@]}" "${sources[@]}"; do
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

# Build the bench
echo "quad-widths: $(verilator --version)"
echo "quad-widths: building roi_quad_tb from $rtl at PIXELS_PER_CYCLE 2, 3 and 4"
rm -rf "$out/obj"
if ! verilator --binary --timing -j "$threads" --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    --x-initial unique --x-assign unique -DFUNCTIONAL \
    --top-module roi_quad_tb -Mdir "$out/obj" -o roi_quad_tb \
    "${sources[@]}" "$out/sg13g2_slgcp_1.v" "${models[@]}" > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  fail "build error, see $out/build.log"
fi
[ -x "$out/obj/roi_quad_tb" ] || fail "no bench executable in $out/obj"

# Run with backpressure and at full rate
# The last two runs start every register and memory from random values. The
# last keeps out_ready high, so the slot read times that it prints are the
# decode rates, and the bench then holds 4 pixels a cycle to 256 cycles a slot.
runs=(
  "+ready_percent=70"
  "+ready_percent=30 +verilator+rand+reset+2 +verilator+seed+5"
  "+ready_percent=100 +verilator+rand+reset+2 +verilator+seed+3"
)
index=0
for plusargs in "${runs[@]}"; do
  index=$((index + 1))
  log="$out/run_$index.log"
  echo "quad-widths: run $index: $plusargs"
  status=0
  # shellcheck disable=SC2086
  timeout "$seconds" "$out/obj/roi_quad_tb" $plusargs > "$log" 2>&1 || status=$?
  grep -E '^(quad:|FIGURE|MISMATCH|BENCH)|%Error' "$log"
  [ "$status" -eq 124 ] && fail "run $index timed out after $seconds s"
  [ "$status" -eq 0 ] || fail "run $index exited with status $status, see $log"
  grep -q 'BENCH FAIL' "$log" && fail "run $index reported BENCH FAIL"
  grep -q '%Error' "$log" && fail "run $index reported an error"
  grep -q '^BENCH PASS' "$log" || fail "run $index printed no BENCH PASS"
done

echo "quad-widths: PASS"
