#!/usr/bin/env bash
# Idle against full-load power

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

level=${POWER_LEVEL:-roi_quad}
database=${POWER_DB:-build/flow/$level/results/6_final.odb}
spef=${POWER_SPEF:-}
limit=${POWER_LIMIT_PCT:-15}
threads=${POWER_THREADS:-2}
seconds=${POWER_SECONDS:-3600}
out=${POWER_OUT:-build/idle_power/$level}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
views=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib
self_test=0
[ "${1:-}" = "--self-test" ] && self_test=1

fail() {
  echo "idle-power: FAIL: $*"
  exit 1
}

# Run a step under the time limit and stop on its failure
run() {
  local log=$1
  shift
  local status=0
  timeout "$seconds" "$@" > "$log" 2>&1 || status=$?
  [ "$status" -eq 124 ] && fail "timed out after $seconds s: $1, see $log"
  [ "$status" -eq 0 ] || { tail -n 15 "$log"; fail "$1 exited with status $status, see $log"; }
  return 0
}

# Check tools and inputs
for tool in verilator yosys openroad python3 timeout; do
  command -v "$tool" >/dev/null 2>&1 || fail "$tool not found"
done
[ -f "$database" ] || fail "missing database $database"
[ -z "$spef" ] || [ -f "$spef" ] || fail "missing parasitics $spef"
memories=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
libs=(
  "$views/sg13g2_stdcell_typ_1p20V_25C.lib"
  "$views/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"
  "$views/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib"
)
bench=(tb/roi_model_pkg.sv tb/roi_stimulus_pkg.sv tb/roi_top_tb.sv)

# Choose the RTL around the netlist and the scope of the dump
# The partition is measured where the top's bench places it, as dut.u_quad0,
# with all four copies simulated as netlists. The top is measured with the
# partitions simulated as their RTL, which the dump leaves out.
case "$level" in
  roi_quad)
    mapfile -t rtl < <(ls rtl/*.sv | grep -v -E '^rtl/roi_quad(_.*)?\.sv$')
    instance=power_dump_top.tb.dut.u_quad0
    ;;
  roi_top)
    rtl=(rtl/roi_quad*.sv rtl/roi_sram_512x64.sv rtl/roi_sram_256x64.sv rtl/roi_clock_gate.sv rtl/roi_reset_stage.sv)
    instance=power_dump_top.tb.dut
    libs+=("${POWER_QUAD_LIB:-build/flow/roi_quad/abstract/roi_quad_typ.lib}")
    ;;
  *)
    fail "unknown level $level"
    ;;
esac
for file in "${memories[@]}" "${libs[@]}" "${bench[@]}" "${rtl[@]}" constraints/$level.func.sdc; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$out"
echo "idle-power: $level from $database, limit $limit% of full load, $threads threads"

# Compare the full-load window against itself when asked
# The check must then fail, since that idle window holds the full load.
if [ "$self_test" -eq 1 ]; then
  [ -f "$out/window_full.vcd" ] || fail "self-test: run the check once first, so that its windows exist"
  echo "idle-power: self-test, reading the full-load window as the idle one"
  status=0
  POWER_DB=$database POWER_SDC=constraints/$level.func.sdc POWER_LIBS="${libs[*]}" POWER_SPEF=$spef \
    POWER_SCOPE=${instance//./\/} POWER_FULL_VCD=$out/window_full.vcd POWER_IDLE_VCD=$out/window_full.vcd \
    POWER_LIMIT_PCT=$limit timeout "$seconds" openroad -no_init -exit -threads "$threads" scripts/idle_power.tcl \
    > "$out/self_test.log" 2>&1 || status=$?
  grep -E '^(idle-power|PASS|FAIL)' "$out/self_test.log"
  [ "$status" -eq 1 ] && grep -q '^FAIL  idle standard-cell power' "$out/self_test.log" \
    || fail "self-test: the check did not fail on the full-load window, status $status"
  echo "idle-power: self-test PASS, the check failed on the bad case as it must"
  exit 0
fi

# Write the clock gate model
# Yosys reads no function from the kit's Liberty for this cell, so a latch and
# an AND gate of the same function stand in.
cat > "$out/sg13g2_slgcp_1.v" <<'EOF'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable_latch;
  always_latch
    if (!CLK)
      enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF

# Find the windows in the RTL run of the workload
echo "idle-power: running the workload on the RTL to find its windows"
run "$out/rtl_build.log" verilator --binary --timing -j "$threads" --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -DFUNCTIONAL --top-module roi_top_tb \
  -Mdir "$out/rtl_obj" -o roi_top_tb "${bench[@]:0:2}" rtl/*.sv "${bench[2]}" \
  "$out/sg13g2_slgcp_1.v" "${memories[@]}"
run "$out/rtl_run.log" "$out/rtl_obj/roi_top_tb" +test=workload
grep -q '^BENCH PASS' "$out/rtl_run.log" || fail "the RTL workload did not pass, see $out/rtl_run.log"
figure() {
  local value
  value=$(awk -v name="$2" '$1 == "FIGURE" && $2 == name {print $3}' "$1")
  [ -n "$value" ] || fail "no FIGURE $2 in $1"
  echo "$value"
}
full_start=$(figure "$out/rtl_run.log" full_load_start_ns)
full_end=$(figure "$out/rtl_run.log" full_load_end_ns)
idle_start=$(figure "$out/rtl_run.log" idle_start_ns)
idle_end=$(figure "$out/rtl_run.log" idle_end_ns)
echo "idle-power: full load from $full_start to $full_end ns, idle from $idle_start to $idle_end ns"

# Write the netlist and the cell models
echo "idle-power: writing the netlist of $database"
cat > "$out/write_netlist.tcl" <<EOF
read_db $database
write_verilog $out/netlist.v
EOF
run "$out/write_netlist.log" openroad -no_init -exit -threads "$threads" "$out/write_netlist.tcl"
run "$out/models.log" yosys -q -p "read_liberty -ignore_miss_func ${libs[0]}; write_verilog -noattr $out/cells_raw.v"
python3 scripts/idle_power.py models "$out/cells_raw.v" "$out/cells.v" || fail "no cell models"

# Dump the netlist's pins from just before the full-load window to the end of the run
cat > "$out/power_dump_top.sv" <<EOF
module power_dump_top;
  roi_top_tb tb ();
  initial begin
    #($full_start - 100.0);
    \$dumpfile("$out/window.vcd");
    \$dumpvars(0, $instance);
  end
endmodule
EOF
# Trace only the measured netlist, since Verilator ignores the scope of $dumpvars
{
  echo '`verilator_config'
  echo 'tracing_off -scope "power_dump_top.tb"'
  echo "tracing_on -scope \"$instance*\""
  [ "$level" = roi_top ] && echo "tracing_off -scope \"$instance.u_quad*\""
  echo 'tracing_off -file "*/RM_IHPSG13_*"'
} > "$out/trace.vlt"

# Run the workload on the netlist
# Keep the names that begin with an underscore in the dump, since most of the
# netlist's instances have such names.
echo "idle-power: building the workload on the netlist"
run "$out/gate_build.log" verilator --binary --timing -j "$threads" --trace --trace-underscore --timescale 1ns/1ps \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -DFUNCTIONAL --top-module power_dump_top \
  -Mdir "$out/gate_obj" -o power_sim "$out/trace.vlt" "${bench[@]:0:2}" "${rtl[@]}" "$out/netlist.v" \
  "${bench[2]}" "$out/power_dump_top.sv" "$out/cells.v" "$out/sg13g2_slgcp_1.v" "${memories[@]}"
echo "idle-power: running the workload on the netlist"
run "$out/gate_run.log" "$out/gate_obj/power_sim" +test=workload
grep -q '^BENCH PASS' "$out/gate_run.log" || fail "the workload on the netlist did not pass, see $out/gate_run.log"
for name in full_load_start_ns full_load_end_ns idle_start_ns idle_end_ns; do
  [ "$(figure "$out/gate_run.log" $name)" = "$(figure "$out/rtl_run.log" $name)" ] \
    || fail "$name differs between the RTL and the netlist runs"
done

# Cut the two windows and compare their power
python3 scripts/idle_power.py windows "$out/window.vcd" "$out/window" \
  "full:$full_start:$full_end" "idle:$idle_start:$idle_end" || fail "the windows could not be cut"
rm -f "$out/window.vcd"
echo "idle-power: computing the power of each window"
status=0
POWER_DB=$database POWER_SDC=constraints/$level.func.sdc POWER_LIBS="${libs[*]}" POWER_SPEF=$spef \
  POWER_SCOPE=${instance//./\/} POWER_FULL_VCD=$out/window_full.vcd POWER_IDLE_VCD=$out/window_idle.vcd \
  POWER_INSTANCES=$out/instances \
  POWER_LIMIT_PCT=$limit timeout "$seconds" openroad -no_init -exit -threads "$threads" scripts/idle_power.tcl \
  > "$out/power.log" 2>&1 || status=$?
grep -E '^(idle-power|PASS|FAIL)' "$out/power.log"
[ "$status" -eq 124 ] && fail "the power analysis timed out after $seconds s"
[ "$status" -eq 0 ] || fail "see $out/power.log"
grep -q '^PASS  idle standard-cell power' "$out/power.log" || fail "no verdict in $out/power.log"
echo "idle-power: PASS"
