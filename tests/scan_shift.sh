#!/bin/bash
# Scan shift simulation

set -euo pipefail

usage() {
  echo "usage: tests/scan_shift.sh [--self-test] [--work DIR] [--jobs N] QUAD [TOP]" >&2
  echo "  QUAD, TOP: a placed or final database (.odb) or a netlist written from one (.v)," >&2
  echo "  with the stitch step's scan_chains.txt in the same folder" >&2
  exit 2
}

fail() {
  echo "SCAN SHIFT FAIL: $*" >&2
  exit 1
}

# Read the options
project=$(cd "$(dirname "$0")/.." && pwd)
work=$project/build/scan_shift
jobs=3
self_test=0
databases=()
while [ $# -gt 0 ]; do
  case $1 in
    --self-test) self_test=1 ;;
    --work) work=$2; shift ;;
    --jobs) jobs=$2; shift ;;
    -h|--help) usage ;;
    -*) usage ;;
    *) databases+=("$(realpath "$1")") ;;
  esac
  shift
done
[ ${#databases[@]} -ge 1 ] && [ ${#databases[@]} -le 2 ] || usage
quad=${databases[0]}
top=${databases[1]:-}

# Check the tools and the kit's models
for tool in verilator timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
: "${PDK_ROOT:?PDK_ROOT is not set}"
cell_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in $cell_models/sg13g2_stdcell.v $cell_models/sg13g2_udp.v \
  $sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
  [ -f "$file" ] || fail "missing model $file"
done
for database in "${databases[@]}"; do
  [ -f "$database" ] || fail "missing $database"
  [ -f "$(dirname "$database")/scan_chains.txt" ] || fail "missing $(dirname "$database")/scan_chains.txt"
done
mkdir -p "$work"

# Prepare the cell models
# The kit's flip-flop and clock gate models take their pins through the delayed nets of their timing checks, which
# only a simulator with timing checks drives. Verilator ignores the checks, so a copy joins each delayed net to its pin.
sed 's/delayed_//g' $cell_models/sg13g2_stdcell.v > "$work/sg13g2_stdcell.v"
for size in 512x64 256x64; do
  sed 's/\b\([A-Z_]*\)_DELAY\b/\1/g' $sram_models/RM_IHPSG13_1P_${size}_c2_bm_bist.v > "$work/sram_$size.v"
done
models=("$work/sg13g2_stdcell.v" "$cell_models/sg13g2_udp.v" "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$work/sram_512x64.v" "$work/sram_256x64.v")

# Write a netlist from a database, optionally with one fault
# The link fault feeds one register from its predecessor's scan input, so that the chain skips the predecessor. The
# bypass fault ties the test_mode input of the partition's reset bypass low, so that its reset register drives the
# resets during shift.
cat > "$work/write_netlist.tcl" <<'TCL'
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Tie one pin low through a new tie cell
proc tie_low {iterm} {
  set block [ord::get_db_block]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_fault_tie]
  set net [odb::dbNet_create $block scan_fault_low]
  [$tie findITerm L_LO] connect $net
  $iterm disconnect
  $iterm connect $net
}

# Follow a net forward through buffers and inverters, collecting the nets reached
proc fanout_nets {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      set inputs 0
      set output "NULL"
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          incr inputs
        } elseif {[$pin isOutputSignal]} {
          set output [$pin getNet]
        }
      }
      if {[$iterm isInputSignal] && $inputs == 1 && $output ne "NULL" && [$inst findITerm SCD] eq "NULL"} {
        lappend nets $output
      }
    }
  }
  return $nets
}

# Skip one register of a chain
if {$::env(FAULT) eq "link"} {
  foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL"} {
      continue
    }
    set previous "NULL"
    foreach pin [[$scan_data getNet] getITerms] {
      if {[$pin isOutputSignal] && [[$pin getInst] findITerm SCD] ne "NULL"} {
        set previous [$pin getInst]
      }
    }
    if {$previous ne "NULL"} {
      set skip [[$previous findITerm SCD] getNet]
      $scan_data disconnect
      $scan_data connect $skip
      puts "Scan fault: [$inst getName] skips [$previous getName]"
      break
    }
  }
}

# Remove the reset bypass after the partition's reset register
if {$::env(FAULT) eq "bypass"} {
  set test_nets [fanout_nets [[$block findBTerm test_mode] getNet]]
  set register "NULL"
  foreach inst [$block getInsts] {
    if {[string match *reset_stage*stage* [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
      set register $inst
    }
  }
  set tied 0
  foreach net [fanout_nets [[$register findITerm Q] getNet]] {
    foreach iterm [$net getITerms] {
      foreach pin [[$iterm getInst] getITerms] {
        if {!$tied && [$pin isInputSignal] && [lsearch -exact $test_nets [$pin getNet]] >= 0} {
          puts "Scan fault: [[$iterm getInst] getName] keeps [$register getName] in test mode"
          tie_low $pin
          set tied 1
        }
      }
    }
  }
  if {!$tied} {
    error "Scan fault: no reset bypass found after [$register getName]"
  }
}

write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $::env(NETLIST)
TCL

write_netlist() {
  local database=$1 netlist=$2 fault=$3
  if [[ $database == *.v ]]; then
    [ "$fault" = none ] || fail "faults need a database, not $database"
    cp "$database" "$netlist"
    return
  fi
  command -v openroad > /dev/null || fail "openroad is not installed"
  echo "Scan shift: writing $(basename "$netlist") from $database (fault: $fault)"
  FAULT=$fault NETLIST=$netlist DATABASE=$database timeout 900 \
    openroad -exit -no_init -no_splash "$work/write_netlist.tcl" > "$netlist.log" 2>&1 ||
    { tail -5 "$netlist.log"; fail "could not write $netlist"; }
  grep "Scan fault:" "$netlist.log" || true
}

# Turn the chain lists into plusargs
# The partition's chain k is chain 4q+k of the top.
chain_args() {
  local quad_chains top_chains
  quad_chains=$(dirname "$quad")/scan_chains.txt
  if [ -z "$top" ]; then
    awk '{printf "+length%d=%d ", $1, $3}' "$quad_chains"
  else
    top_chains=$(dirname "$top")/scan_chains.txt
    awk '{for (q = 0; q < 4; q++) printf "+length%d=%d ", 4 * q + $1, $3}' "$quad_chains"
    awk '{printf "+length%d=%d ", $1, $3}' "$top_chains"
  fi
}

# Build and run one simulation, returning the bench's status
simulate() {
  local name=$1 fault=$2 folder start
  folder=$work/$name
  mkdir -p "$folder"
  start=$(date +%s)
  write_netlist "$quad" "$folder/roi_quad.v" "$fault"
  local sources=("$folder/roi_quad.v")
  local level=0
  if [ -n "$top" ]; then
    write_netlist "$top" "$folder/roi_top.v" none
    sources+=("$folder/roi_top.v")
    level=1
  fi
  echo "Scan shift: building $name with Verilator"
  rm -rf "$folder/obj"
  if ! timeout 1800 verilator --binary --timing -j "$jobs" --build-jobs "$jobs" -O1 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
    --top-module scan_shift_tb -GTOP_LEVEL=$level -Mdir "$folder/obj" \
    "$project/tb/scan_shift_tb.sv" "${sources[@]}" "${models[@]}" > "$folder/build.log" 2>&1; then
    grep -m 5 "%Error" "$folder/build.log" || tail -5 "$folder/build.log"
    fail "Verilator could not build $name"
  fi
  echo "Scan shift: running $name ($(($(date +%s) - start)) s so far)"
  local status=0
  timeout 1800 "$folder/obj/Vscan_shift_tb" $(chain_args) +verilator+seed+7 +verilator+rand+reset+2 \
    2>&1 | tee "$folder/run.log" || status=$?
  echo "Scan shift: $name took $(($(date +%s) - start)) s"
  if [ $status -ne 0 ] || [ "$(tail -n 20 "$folder/run.log" | grep -c '^SCAN SHIFT PASS')" -ne 1 ]; then
    return 1
  fi
  return 0
}

# Check the design
simulate scan_good none || fail "shift through the chains failed"

# Check that the simulation catches a broken chain and a missing reset bypass
if [ $self_test -eq 1 ]; then
  for fault in link bypass; do
    if simulate scan_$fault $fault; then
      fail "the simulation passed with the $fault fault"
    fi
    grep -q "SCAN SHIFT FAIL: [0-9]* mismatches" "$work/scan_$fault/run.log" ||
      fail "the $fault run stopped before comparing the chains"
    echo "Scan shift: the $fault fault was caught"
  done
  echo "SCAN SHIFT SELF-TEST PASS"
fi
echo "SCAN SHIFT PASS"
