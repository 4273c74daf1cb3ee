#!/bin/bash
# Scan shift simulation

set -euo pipefail

usage() {
  echo "usage: tests/scan_shift.sh [--self-test] [--no-zero-delay] [--work DIR] [--jobs N] [--time-limit SECONDS]" >&2
  echo "         [--views DIR] [--quad-parasitics DIR] [--top-parasitics DIR] [--quad-chains FILE] [--top-chains FILE]" >&2
  echo "         QUAD [TOP]" >&2
  echo "  QUAD, TOP: a final database (.odb) with the stitch step's scan_chains.txt in the same folder" >&2
  echo "  --jobs: processes at once, each on one thread (3)" >&2
  echo "  --views: the memories' run-time Liberty copies (build/flow/views)" >&2
  echo "  --quad-parasitics, --top-parasitics: sign-off's extraction (build/signoff/LEVEL/parasitics)" >&2
  echo "  --quad-chains, --top-chains: the stitch step's chain list, for a database without one (DATABASE folder)" >&2
  exit 2
}

fail() {
  echo "SCAN SHIFT FAIL: $*" >&2
  exit 1
}

# Read the options
project=$(cd "$(dirname "$0")/.." && pwd)
work=$project/build/scan_shift
views=$project/build/flow/views
quad_parasitics=$project/build/signoff/roi_quad/parasitics
top_parasitics=$project/build/signoff/roi_top/parasitics
quad_chain_list=
top_chain_list=
jobs=3
time_limit=10800
self_test=0
zero_delay=1
databases=()
while [ $# -gt 0 ]; do
  case $1 in
    --self-test) self_test=1 ;;
    --no-zero-delay) zero_delay=0 ;;
    --work) work=$2; shift ;;
    --jobs) jobs=$2; shift ;;
    --time-limit) time_limit=$2; shift ;;
    --views) views=$2; shift ;;
    --quad-parasitics) quad_parasitics=$2; shift ;;
    --top-parasitics) top_parasitics=$2; shift ;;
    --quad-chains) quad_chain_list=$(realpath -m "$2"); shift ;;
    --top-chains) top_chain_list=$(realpath -m "$2"); shift ;;
    -h|--help) usage ;;
    -*) usage ;;
    *) databases+=("$(realpath "$1")") ;;
  esac
  shift
done
[ ${#databases[@]} -ge 1 ] && [ ${#databases[@]} -le 2 ] || usage
[ "$jobs" -ge 1 ] || usage
quad=${databases[0]}
top=${databases[1]:-}
quad_chain_list=${quad_chain_list:-$(dirname "$quad")/scan_chains.txt}
top_chain_list=${top_chain_list:-$(dirname "$top")/scan_chains.txt}
mkdir -p "$work"
work=$(realpath "$work")
start=$(date +%s)

# Report progress with the time since the start
say() {
  echo "Scan shift: $* ($(($(date +%s) - start)) s)"
}

# Check the tools
tools=(openroad iverilog vvp timeout stdbuf sha256sum)
[ $zero_delay -eq 0 ] || tools+=(verilator)
for tool in "${tools[@]}"; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
: "${PDK_ROOT:?PDK_ROOT is not set}"
: "${FLOW_HOME:?FLOW_HOME is not set}"

# Check the kit's models
cell_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in $cell_models/sg13g2_stdcell.v $cell_models/sg13g2_udp.v \
  $sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
  [ -f "$file" ] || fail "missing model $file"
done
grep -q 'specify' $cell_models/sg13g2_stdcell.v || fail "the cell models have no specify blocks"

# Choose each corner's Liberty and parasitics
# The memories' views are the flow's run-time copies, which give A_DOUT its capacitance limit in the library's unit.
kit_liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib
abstract=$(dirname "$(dirname "$quad")")/abstract
declare -A cell_corner=([slow]=slow_1p08V_125C [fast]=fast_1p32V_m40C)
declare -A memory_corner=([slow]=slow_1p08V_125C [fast]=fast_1p32V_m55C)
corners=(slow fast)
liberty() {
  local level=$1 corner=$2
  echo -n "$kit_liberty/sg13g2_stdcell_${cell_corner[$corner]}.lib"
  echo -n " $views/RM_IHPSG13_1P_512x64_c2_bm_bist_${memory_corner[$corner]}.lib"
  echo -n " $views/RM_IHPSG13_1P_256x64_c2_bm_bist_${memory_corner[$corner]}.lib"
  [ "$level" = roi_quad ] || echo -n " $abstract/roi_quad_$corner.lib"
}

# Check the inputs of each level
# The parasitics must come from sign-off's run on this very database, which its report names with a checksum.
levels=(roi_quad)
declare -A database=([roi_quad]=$quad [roi_top]=$top)
declare -A parasitics=([roi_quad]=$quad_parasitics [roi_top]=$top_parasitics)
declare -A chain_list=([roi_quad]=$quad_chain_list [roi_top]=$top_chain_list)
[ -z "$top" ] || levels+=(roi_top)
for level in "${levels[@]}"; do
  [ -f "${database[$level]}" ] || fail "missing ${database[$level]}"
  [ -f "${chain_list[$level]}" ] || fail "missing ${chain_list[$level]}"
  report=${parasitics[$level]}/../report.json
  [ -f "$report" ] || fail "missing $report"
  checksum=$(sha256sum "${database[$level]}" | cut -d ' ' -f 1)
  grep -q "\"$checksum\"" "$report" || fail "$report does not come from ${database[$level]}"
  for corner in "${corners[@]}"; do
    for file in $(liberty $level $corner) ${parasitics[$level]}/${cell_corner[$corner]}.spef; do
      [ -f "$file" ] || fail "missing $file"
    done
  done
  say "$level: ${database[$level]}, parasitics from ${parasitics[$level]}"
done

# Prepare the cell models for Icarus
# The kit's models keep 10 ps of time precision, which would round every SDF delay. The copies keep 1 ps.
models=$work/models
mkdir -p "$models"
for file in $cell_models/sg13g2_stdcell.v $cell_models/sg13g2_udp.v; do
  sed 's|^`timescale 1ns/10ps|`timescale 1ns/1ps|' "$file" > "$models/timed_$(basename "$file")"
  ! grep -q '10ps' "$models/timed_$(basename "$file")" || fail "a time scale of $file is not 1ns/10ps"
done
timed_models=("$models/timed_sg13g2_stdcell.v" "$models/timed_sg13g2_udp.v"
  "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v")

# Prepare the cell models for Verilator
# The kit's flip-flop and clock gate models take their pins through the delayed nets of their timing checks, which
# only a simulator with timing checks drives. Verilator ignores the checks, so a copy joins each delayed net to its pin.
sed 's/delayed_//g' $cell_models/sg13g2_stdcell.v > "$models/sg13g2_stdcell.v"
for size in 512x64 256x64; do
  sed 's/\b\([A-Z_]*\)_DELAY\b/\1/g' $sram_models/RM_IHPSG13_1P_${size}_c2_bm_bist.v > "$models/sram_$size.v"
done
zero_models=("$models/sg13g2_stdcell.v" "$cell_models/sg13g2_udp.v"
  "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$models/sram_512x64.v" "$models/sram_256x64.v")

# Copy the bench for Icarus
# Icarus 13 cannot select a bit of a queue element by a variable index, so the copy reads the element first.
bench=$project/tb/scan_shift_tb.sv
timed_bench=$work/scan_shift_tb.sv
sed -e 's/sent\[t - length\[c\]\]\[c\]/expected[c]/g' \
  -e 's/^\( *\)compared\[c\]++;$/&\n\1expected = sent[t - length[c]];/' \
  -e 's/^\( *\)logic \[CHAINS-1:0\] sent \[\$\];$/&\n\1logic [CHAINS-1:0] expected;/' "$bench" > "$timed_bench"
[ "$(grep -c -e 'logic \[CHAINS-1:0\] expected;' -e 'expected = sent' -e 'expected\[c\]' "$timed_bench")" -eq 4 ] ||
  fail "the bench changed, so its copy for Icarus does not fit"

# Run jobs in the background, at most the given number at once
# Each job has a log of its own, and a simulation names the log whose progress lines are shown while it runs.
job_names=()
declare -A job_pid=()
declare -A job_progress=()
ticks=0
start_job() {
  local name=$1 progress=$2
  shift 2
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    pause
  done
  ( "$@" ) > "$work/$name.job.log" 2>&1 &
  job_names+=("$name")
  job_pid[$name]=$!
  job_progress[$name]=$progress
}

# Pause, and show the newest progress line of each running simulation once a minute
pause() {
  local name line
  sleep 5
  ticks=$((ticks + 1))
  [ $((ticks % 12)) -eq 0 ] || return 0
  for name in "${job_names[@]}"; do
    if kill -0 "${job_pid[$name]}" 2> /dev/null && [ -f "${job_progress[$name]}" ]; then
      line=$(grep '^Scan shift: ' "${job_progress[$name]}" | tail -n 1 | sed 's/^Scan shift: //')
      [ -z "$line" ] || say "$name: $line"
    fi
  done
}

# Wait for every job and show its log
wait_jobs() {
  local name status failed=0
  while [ -n "$(jobs -rp)" ]; do
    pause
  done
  for name in "${job_names[@]}"; do
    status=0
    wait "${job_pid[$name]}" || status=$?
    cat "$work/$name.job.log"
    if [ $status -ne 0 ]; then
      echo "Scan shift: job $name failed with status $status, see $work/$name.job.log"
      failed=1
    fi
  done
  job_names=()
  job_pid=()
  job_progress=()
  return $failed
}

# Write one level's netlist and SDF at one corner, optionally with a fault
# The link fault feeds one register from its predecessor's scan input, so that the chain skips the predecessor. The
# bypass fault ties the test_mode input of the partition's reset bypass low, so that its reset register drives the
# resets during shift. The race fault gives the wire into one register's clock pin 2 ns in the SDF, so that the
# register takes its predecessor's new value. The enable fault ties one register's scan enable low, so that it takes
# its data input, which the netlist leaves without a driver since no logic behind it can reach a shift.
write_views() {
  local level=$1 corner=$2 fault=$3 folder=$4
  local log=$folder/$level.$corner.views.log
  mkdir -p "$folder"
  echo "Scan shift: writing the $corner views of $level in $folder (fault: $fault)"
  VIEW_LIBERTY="$(liberty $level $corner)" VIEW_DATABASE=${database[$level]} VIEW_FAULT=$fault \
    VIEW_SPEF=${parasitics[$level]}/${cell_corner[$corner]}.spef VIEW_SDC=$project/constraints/$level.shift.sdc \
    VIEW_NETLIST=$folder/$level.$corner.v VIEW_MAP=$folder/$level.$corner.map VIEW_SDF=$folder/$level.$corner.sdf \
    timeout 900 openroad -exit -no_init -no_splash -threads 1 "$project/scripts/scan_shift_views.tcl" > "$log" 2>&1 ||
    { tail -5 "$log"; fail "could not write the $corner views of $level, see $log"; }
  grep "^Scan fault:" "$log" || true

  # Check that every wire got its parasitics
  local strays others
  strays=$(grep -c 'WARNING STA-16[0-9][0-9]' "$log" || true)
  [ "$strays" -eq 0 ] || fail "$strays lines of the $corner SPEF of $level match no object, see $log"
  # A tie cell whose output has no wire drives nothing, as the flow's inferred clock gates left 20 of them in T7
  others=$(sed -n '/unannotated drivers/,/partially unannotated/p' "$log" | sed '1d;$d' |
    grep -v -c -E '^ *(clkload[0-9]+/[XY]|[^/]+|.*/L_(LO|HI))$' || true)
  [ "$others" -eq 0 ] || fail "$others drivers besides the tree's dummy loads, unused ties and unread ports lack wires, see $log"
  grep -q "partially unannotated drivers" "$log" || fail "no parasitic report in $log"
  grep -q "^Found 0 partially unannotated drivers" "$log" || fail "partly extracted nets, see $log"

  # Check that every cell of the shift kept its delays
  grep -q "^Scan views: 0 kept arcs have only conditional delays" "$log" || fail "arcs without delays, see $log"
  ! grep -q "^Scan views: no delays for" "$log" || fail "cells without delays, see $log"
  [ -s "$folder/$level.$corner.sdf" ] || fail "missing $folder/$level.$corner.sdf"
  grep "^Scan views: .* take part in a shift\|^Scan views: wrote .* wires" "$log" |
    sed "s/^Scan views:/Scan shift: $level $corner:/"
}

# Turn the chain lists into plusargs
# The partition's chain k is chain 4q+k of the top.
chain_args() {
  if [ -z "$top" ]; then
    awk '{printf "+length%d=%d ", $1, $3}' "$quad_chain_list"
  else
    awk '{for (q = 0; q < 4; q++) printf "+length%d=%d ", 4 * q + $1, $3}' "$quad_chain_list"
    awk '{printf "+length%d=%d ", $1, $3}' "$top_chain_list"
  fi
}

# Compile the timed simulation of one netlist set
compile_timed() {
  local folder=$1 level=$2
  local sources=("$folder/roi_quad.slow.v")
  [ "$level" = roi_quad ] || sources+=("$folder/roi_top.slow.v")
  local top_level=$([ "$level" = roi_quad ] && echo 0 || echo 1)
  say "compiling the timed simulation in $folder"
  timeout 900 iverilog -g2012 -gspecify -ginterconnect -Tmin -o "$folder/timed.vvp" \
    -s scan_shift_tb -s scan_shift_sdf -P scan_shift_tb.TOP_LEVEL=$top_level -P scan_shift_sdf.TOP_LEVEL=$top_level \
    "$timed_bench" "$project/tests/scan_shift_sdf.sv" "${sources[@]}" "${timed_models[@]}" \
    > "$folder/compile.log" 2>&1 ||
    { grep -m 5 "error" "$folder/compile.log" || tail -5 "$folder/compile.log"; fail "Icarus failed in $folder"; }

  # Accept only the models' own limits among the compiler's messages
  # Icarus ignores timing checks and turns their delayed nets into copies of the pins, and it drops the few ifnone
  # paths on edges, which duplicate conditional paths of the same arc.
  local others
  others=$(grep -v -c -E 'warning: Timing checks are not supported|sorry: ifnone with an edge-sensitive path' \
    "$folder/compile.log" || true)
  [ "$others" -eq 0 ] || { head -5 "$folder/compile.log"; fail "$others unexpected messages in $folder/compile.log"; }
}

# Run the timed simulation at one corner
run_timed() {
  local folder=$1 level=$2 corner=$3
  local run=$folder/$corner
  mkdir -p "$run"
  local sdf_args="+partition_sdf=$folder/roi_quad.$corner.sdf"
  [ "$level" = roi_quad ] || sdf_args+=" +top_sdf=$folder/roi_top.$corner.sdf"
  echo "Scan shift: running $corner in $run"
  local status=0
  (cd "$run" && timeout "$time_limit" stdbuf -oL vvp -n "$folder/timed.vvp" -sdf-warn $sdf_args $(chain_args)) \
    > "$run/run.log" 2>&1 || status=$?
  [ $status -ne 124 ] || fail "$corner timed out after $time_limit s"
  check_annotation "$run/run.log" "$corner"
  grep "^Scan shift: chain\|^Scan shift: scan outputs\|SCAN SHIFT" "$run/run.log" || true
}

# Check that the delays took effect
check_annotation() {
  local log=$1 corner=$2 problems earliest
  grep -q "^Scan shift: annotation done" "$log" || fail "$corner: the annotation did not finish, see $log"
  problems=$(grep -c 'SDF ERROR\|SDF WARNING\|VPI error' "$log" || true)
  [ "$problems" -eq 0 ] || fail "$corner: $problems SDF warnings or errors, see $log"
  earliest=$(sed -n 's/^Scan shift: scan outputs changed \([0-9.]*\) to .*/\1/p' "$log")
  [ -n "$earliest" ] || fail "$corner: no output timing in $log"
  awk -v time="$earliest" 'BEGIN {exit !(time > 0.0)}' || fail "$corner: the scan outputs change at the clock edge"
}

# Build and run the zero-delay simulation in Verilator
# Its verdict is for information only, so a run that cannot build leaves no verdict and stops nothing.
run_zero_delay() {
  local folder=$1 level=$2
  local run=$folder/zero_delay
  mkdir -p "$run"
  local sources=("$folder/roi_quad.slow.v")
  [ "$level" = roi_quad ] || sources+=("$folder/roi_top.slow.v")
  local top_level=$([ "$level" = roi_quad ] && echo 0 || echo 1)
  echo "Scan shift: building the zero-delay simulation in $run"
  rm -rf "$run/obj"
  timeout 3600 verilator --binary --timing -j 1 --build-jobs 1 -O1 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
    --top-module scan_shift_tb -GTOP_LEVEL=$top_level -Mdir "$run/obj" \
    "$bench" "${sources[@]}" "${zero_models[@]}" > "$run/build.log" 2>&1 || {
    grep -m 5 "%Error" "$run/build.log" || tail -5 "$run/build.log"
    echo "Scan shift: Verilator failed in $run"
    return 0
  }
  echo "Scan shift: running the zero-delay simulation"
  timeout 1800 "$run/obj/Vscan_shift_tb" $(chain_args) +verilator+seed+7 +verilator+rand+reset+2 \
    > "$run/run.log" 2>&1 || true
  grep "^Scan shift: chain\|SCAN SHIFT" "$run/run.log" || true
}

# Read a run's verdict: PASS, FAIL with its mismatches, or a reason why it has none
verdict() {
  local log=$1
  if [ ! -f "$log" ]; then
    echo "not run"
  elif [ "$(tail -n 20 "$log" | grep -c '^SCAN SHIFT PASS')" -eq 1 ]; then
    echo "PASS"
  elif grep -q "SCAN SHIFT FAIL: [0-9]* mismatches" "$log"; then
    echo "FAIL"
  else
    echo "no verdict"
  fi
}

# Read one chain's figure from a run
chain_figure() {
  local log=$1 chain=$2
  [ -f "$log" ] || { echo "-"; return; }
  sed -n "s/^Scan shift: chain $chain, [0-9]* registers, [0-9]* bits compared, \([0-9]*\) mismatches$/\1/p" "$log" |
    awk 'NR == 1 {print ($1 == 0 ? "pass" : $1 " bad"); found = 1} END {if (!found) print "-"}'
}

# Write the views of both corners
# The top's simulation holds the partitions too, so the last level given is the one simulated.
design=${levels[-1]}
good=$work/scan_good
for each in "${levels[@]}"; do
  for corner in "${corners[@]}"; do
    start_job views_${each}_$corner none write_views $each $corner none "$good"
  done
done
wait_jobs || fail "the views could not be written"

# Check that both corners wrote the same netlist
for each in "${levels[@]}"; do
  cmp -s "$good/$each.slow.v" "$good/$each.fast.v" || fail "the corners wrote different netlists of $each"
done

# Simulate both corners, and the zero-delay run alongside
compile_timed "$good" $design
for corner in "${corners[@]}"; do
  start_job $corner "$good/$corner/run.log" run_timed "$good" $design $corner
done
[ $zero_delay -eq 0 ] || start_job zero_delay "$good/zero_delay/run.log" run_zero_delay "$good" $design
wait_jobs || fail "a simulation could not run"

# Report every chain
chains=$(chain_args | grep -o 'length[0-9]*' | sed 's/length//' | sort -n)
printf "%-8s %-10s %-10s %-10s %-10s\n" chain registers slow fast zero-delay
for chain in $chains; do
  registers=$(chain_args | grep -o "length$chain=[0-9]*" | cut -d = -f 2)
  printf "%-8s %-10s %-10s %-10s %-10s\n" "$chain" "$registers" "$(chain_figure "$good/slow/run.log" $chain)" \
    "$(chain_figure "$good/fast/run.log" $chain)" "$(chain_figure "$good/zero_delay/run.log" $chain)"
done
slow_verdict=$(verdict "$good/slow/run.log")
fast_verdict=$(verdict "$good/fast/run.log")
zero_verdict=$(verdict "$good/zero_delay/run.log")
echo "Scan shift: slow $slow_verdict, fast $fast_verdict, zero-delay $zero_verdict (for information only)"
[ "$slow_verdict" = PASS ] && [ "$fast_verdict" = PASS ] || fail "shift failed with the routed delays"

# Check that the simulation catches a broken chain, a missing reset bypass, a hold race and a register out of shift
# The faults go into the partition, which is simulated alone at the slow corner.
if [ $self_test -eq 1 ]; then
  saved_top=$top
  top=
  for fault in link bypass race enable; do
    start_job views_$fault none write_views roi_quad slow $fault "$work/scan_$fault"
  done
  wait_jobs || fail "the faulty views could not be written"
  for fault in link bypass race enable; do
    compile_timed "$work/scan_$fault" roi_quad
    start_job $fault "$work/scan_$fault/slow/run.log" run_timed "$work/scan_$fault" roi_quad slow
  done
  wait_jobs || fail "a faulty simulation could not run"
  for fault in link bypass race enable; do
    [ "$(verdict "$work/scan_$fault/slow/run.log")" = FAIL ] || fail "the simulation did not catch the $fault fault"
    echo "Scan shift: the $fault fault was caught"
  done
  top=$saved_top
  echo "SCAN SHIFT SELF-TEST PASS"
fi
say "done"
echo "SCAN SHIFT PASS"
