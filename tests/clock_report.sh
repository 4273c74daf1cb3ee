#!/usr/bin/env bash
# Clock report on bad inputs

set -u
cd "$(dirname "$0")/.."
WORK=${WORK:-build/tests/clock_report}
QUAD_HOME=${QUAD_HOME:-build/flow/roi_quad}
TOP_HOME=${TOP_HOME:-build/flow/roi_top}
QUAD_SIGNOFF=${QUAD_SIGNOFF:-build/signoff/roi_quad}
TOP_SIGNOFF=${TOP_SIGNOFF:-build/signoff/roi_top}
mkdir -p "$WORK"
failed=0

# Run the report on one case at the slow corner, and expect its status and one line of its output
expect() {
  local name=$1 status=$2 line=$3 database=$4 sdc=$5
  shift 5
  echo "Clock report test: $name"
  env "$@" WORK="$WORK/$name" CORNERS=slow bash scripts/clock_report.sh "$database" "$sdc" > "$WORK/$name.log" 2>&1
  local result=$?
  grep -E '^Clock: .*(FAIL|PASS)' "$WORK/$name.log"
  if [ "$result" -ne "$status" ] || ! grep -q -E "$line" "$WORK/$name.log"; then
    echo "Clock report test: FAIL, $name ended with status $result, expected $status and '$line'"
    failed=1
  fi
}

# A placed database has no tree, so the report must fail at both corners
placed=$QUAD_HOME/results/3_place
echo "Clock report test: ${placed}.odb before the clock tree"
WORK=$WORK/placed bash scripts/clock_report.sh "${placed}.odb" "${placed}.sdc" > "$WORK/placed.log" 2>&1
status=$?
grep -E '^Clock: .*(tree is built|PASS|FAIL)$' "$WORK/placed.log"
trees=$(grep -c "FAIL, no clock tree is built" "$WORK/placed.log")
if [ "$status" -eq 0 ] || [ "$trees" -ne 2 ]; then
  echo "Clock report test: FAIL, the missing tree was reported $trees times, status $status"
  failed=1
fi

# Time the final partition as built, then with one memory clocked late and with one read enable delayed
quad_database=$QUAD_HOME/results/6_final.odb
quad_spef=SPEF_SLOW=$QUAD_SIGNOFF/parasitics/slow_1p08V_125C.spef
memory='u_slot_mem/u_bank\[0\]/u_macro'
expect quad_built 0 "^Clock: .*, $memory lead [-0-9.]+ ns within " "$quad_database" constraints/roi_quad.func.sdc "$quad_spef"

# The same with one clock net's parasitics taken out of the SPEF
spef_file=$QUAD_SIGNOFF/parasitics/slow_1p08V_125C.spef
clock_index=$(grep -m1 -E '^\*[0-9]+ clknet_' "$spef_file" | cut -d ' ' -f 1)
awk -v index_name="$clock_index" '$1 == "*D_NET" && $2 == index_name {skip = 1}
  skip && $1 == "*END" {skip = 0; next} !skip' "$spef_file" > "$WORK/quad_missing_net.spef"
expect quad_missing_net 1 "^Clock: .*, FAIL, [0-9]+ drivers with loads lack parasitics$" "$quad_database" \
  constraints/roi_quad.func.sdc SPEF_SLOW=$WORK/quad_missing_net.spef

cat constraints/roi_quad.func.sdc - > "$WORK/quad_late_clock.sdc" <<'EOF'

# Delay bank 0's clock by 1.5 ns after its gate
set memory_clock [get_pins -of_objects [get_cells {u_slot_mem/u_bank[0]/u_macro}] -filter "name == A_CLK"]
set clock_driver [get_pins -of_objects [get_nets -of_objects $memory_clock] -filter "direction == output"]
set_assigned_delay -net -from $clock_driver -to $memory_clock 1.5
EOF
expect quad_late_clock 1 "^Clock: .*, $memory, FAIL, lead [-0-9.]+ ns below " "$quad_database" "$WORK/quad_late_clock.sdc" \
  "$quad_spef"

cat constraints/roi_quad.func.sdc - > "$WORK/quad_late_enable.sdc" <<'EOF'

# Delay bank 0's read enable by 7 ns before its pin
# With 5 ns the lead of run P10's partition stayed within its bounds (1.02 ns against at most 1.14 ns), and the report
# passed it rightly; 7 ns leaves no lead that meets the write setup.
set enable [get_pins -of_objects [get_cells {u_slot_mem/u_bank[0]/u_macro}] -filter "name == A_REN"]
set enable_driver [get_pins -of_objects [get_nets -of_objects $enable] -filter "direction == output"]
set_assigned_delay -net -from $enable_driver -to $enable 7.0
EOF
expect quad_late_enable 1 "^Clock: .*, $memory, FAIL, lead [-0-9.]+ ns above " "$quad_database" "$WORK/quad_late_enable.sdc" \
  "$quad_spef"

# Time the final top with a sharp edge at every partition clock pin, then with a slow edge at one of them
top_database=$TOP_HOME/results/6_final.odb
top_settings=("SPEF_SLOW=$TOP_SIGNOFF/parasitics/slow_1p08V_125C.spef" "BLOCK_LIBERTY_SLOW=$QUAD_HOME/abstract/roi_quad_slow.lib")
cat constraints/roi_top.func.sdc - > "$WORK/top_sharp.sdc" <<'EOF'

# Give every partition clock pin a 50 ps edge
set_assigned_transition 0.05 [get_pins -of_objects [get_cells -filter "ref_name == roi_quad" *] -filter "name == core_clk"]
EOF
expect top_sharp 0 "^Clock: slow top_sharp.sdc PASS$" "$top_database" "$WORK/top_sharp.sdc" "${top_settings[@]}"

cat "$WORK/top_sharp.sdc" - > "$WORK/top_slow_edge.sdc" <<'EOF'

# Give u_quad2's clock pin a 1 ns edge
set_assigned_transition 1.0 [get_pins -of_objects [get_cells u_quad2] -filter "name == core_clk"]
EOF
expect top_slow_edge 1 "^Clock: .*, block pin u_quad2/core_clk .*, FAIL, slew over " "$top_database" "$WORK/top_slow_edge.sdc" \
  "${top_settings[@]}"

# Sum up
if [ $failed -ne 0 ]; then
  echo "Clock report test FAIL"
  exit 1
fi
echo "Clock report test PASS"
