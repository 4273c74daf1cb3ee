#!/usr/bin/env bash
# Late kit update

set -u
set -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2
signoff_rules=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
out=${KIT_HOME:-$root/build/kit}
read -r -a banned <<< "${BANNED_CELLS:-}"
scale=${WIRE_CAP_SCALE:-}

fail() {
  echo "Kit update: FAIL, $*"
  exit 1
}

# Show a changed line before and after
show() {
  echo "Kit update: $1"
  echo "  before: $2"
  echo "  after:  $3"
}

# Check the inputs
[ ${#banned[@]} -gt 0 ] || fail "BANNED_CELLS names no cell"
[[ $scale =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "WIRE_CAP_SCALE is not a number: '$scale'"
for file in "$kit/config.mk" "$kit/setRC.tcl" "$kit/IHP_rcx_patterns.rules" "$signoff_rules"; do
  [ -f "$file" ] || fail "missing $file"
done
for cell in "${banned[@]}"; do
  grep -q "^MACRO $cell\$" "$kit/lef/sg13g2_stdcell.lef" || fail "$cell is no cell of the kit"
done
echo "Kit update: ${#banned[@]} cells banned, Metal1 to Metal5 capacitance times $scale"
echo "Kit update: from $kit into $out"

# Build the copy beside the old one, so that a failed update leaves no half kit
work=$out/ihp-sg13g2.new
rm -rf "$work" "$out/openrcx.new"
mkdir -p "$work" "$out/openrcx.new"

# Link every file that the update leaves alone
# A relative link inside the kit is copied as a link, so that rcx_patterns.rules names the changed rules.
changed=(config.mk setRC.tcl IHP_rcx_patterns.rules)
for entry in "$kit"/* "$kit"/.[!.]*; do
  [ -e "$entry" ] || [ -L "$entry" ] || continue
  name=$(basename "$entry")
  [[ " ${changed[*]} " == *" $name "* ]] && continue
  if [ -L "$entry" ] && [[ $(readlink "$entry") != /* ]]; then
    cp -P "$entry" "$work/$name"
  else
    ln -s "$entry" "$work/$name"
  fi
done
[ "$(readlink -f "$work/rcx_patterns.rules")" = "$(readlink -f "$work/IHP_rcx_patterns.rules")" ] \
  || fail "rcx_patterns.rules of the copy does not name its own IHP_rcx_patterns.rules"

# Ban the cells in config.mk
# The cells join the platform's own don't-use list, and the buffer that synthesis takes for assignments moves to
# drive 2.
awk -v cells="${banned[*]}" '
  /^export DONT_USE_CELLS \+=/ { in_list = 1 }
  in_list && !/\\$/ {
    count = split(cells, names, " ")
    shown = $0
    line = $0 " \\"
    for (i = 1; i <= count; i++) {
      line = line "\n" names[i] (i < count ? " \\" : "")
      shown = shown " " names[i]
    }
    print "before " $0 > "/dev/stderr"
    print "after  " shown > "/dev/stderr"
    print line
    in_list = 0
    added++
    next
  }
  /^export MIN_BUF_CELL_AND_PORTS = sg13g2_buf_1 A X$/ {
    print "before " $0 > "/dev/stderr"
    sub(/sg13g2_buf_1/, "sg13g2_buf_2")
    print "after  " $0 > "/dev/stderr"
    swapped++
  }
  { print }
  END { if (added != 1 || swapped != 1) exit 1 }
' "$kit/config.mk" > "$work/config.mk" 2> "$out/config.changes" \
  || fail "config.mk: the don't-use list or MIN_BUF_CELL_AND_PORTS was not found"
show "config.mk, last line of the don't-use list" "$(sed -n 1p "$out/config.changes" | cut -c8-)" \
  "$(sed -n 2p "$out/config.changes" | cut -c8-) (one name a line)"
show "config.mk, minimum buffer" "$(sed -n 3p "$out/config.changes" | cut -c8-)" \
  "$(sed -n 4p "$out/config.changes" | cut -c8-)"

# Raise the router's wire capacitance on Metal1 to Metal5
awk -v scale="$scale" '
  /^set_layer_rc -layer Metal[1-5] .*-capacitance / || /^set_wire_rc -(signal|clock) .*-capacitance / {
    for (i = 1; i < NF; i++) {
      if ($i == "-capacitance") {
        before = $0
        $(i + 1) = sprintf("%.6g", $(i + 1) * scale)
        if ($0 ~ /Metal2/) {
          print "before " before > "/dev/stderr"
          print "after  " $0 > "/dev/stderr"
        }
        changes++
      }
    }
  }
  { print }
  END { if (changes != 7) exit 1 }
' "$kit/setRC.tcl" > "$work/setRC.tcl" 2> "$out/setRC.changes" \
  || fail "setRC.tcl: expected 5 layers and 2 wire settings with a capacitance, found $(grep -c . "$out/setRC.changes")"
show "setRC.tcl, Metal2 of 7 capacitances" "$(sed -n 1p "$out/setRC.changes" | cut -c8-)" \
  "$(sed -n 2p "$out/setRC.changes" | cut -c8-)"

# Raise the extraction rules' capacitance on Metal1 to Metal5
# Each row of a table gives the spacing, the coupling and the fringe capacitance, then the resistance. The RESOVER
# tables hold resistance only and stay as they are, as do TopMetal1 and TopMetal2 (layers 6 and 7).
scale_rules() {
  awk -v scale="$scale" '
    /^Metal [0-9]+ / { layer = $2; kind = $3 }
    /^DIST count / { in_table = 1; print; next }
    /^END DIST/ { in_table = 0; print; next }
    in_table && layer >= 1 && layer <= 5 && kind != "RESOVER" {
      if (NF != 4) {
        exit 1
      }
      before = $0
      old_sum += $2 + $3
      $2 = sprintf("%.6g", $2 * scale)
      $3 = sprintf("%.6g", $3 * scale)
      new_sum += $2 + $3
      if (!shown && layer == 2 && kind == "OVER" && $2 > 0) {
        print "before Metal " layer " OVER table row: " before > "/dev/stderr"
        print "after  Metal " layer " OVER table row: " $0 > "/dev/stderr"
        shown = 1
      }
      rows++
    }
    { print }
    END {
      if (rows == 0 || old_sum <= 0 || new_sum / old_sum < scale - 0.001 || new_sum / old_sum > scale + 0.001) {
        exit 1
      }
      printf "rows %d ratio %.4f\n", rows, new_sum / old_sum > "/dev/stderr"
    }
  ' "$1" > "$2" 2> "$3"
}
scale_rules "$kit/IHP_rcx_patterns.rules" "$work/IHP_rcx_patterns.rules" "$out/rules.changes" \
  || fail "IHP_rcx_patterns.rules: no Metal1 to Metal5 capacitance row scaled as asked"
show "IHP_rcx_patterns.rules, $(grep '^rows' "$out/rules.changes")" \
  "$(sed -n 1p "$out/rules.changes" | cut -c8-)" "$(sed -n 2p "$out/rules.changes" | cut -c8-)"

# Write sign-off's rules, which come from the PDK's own copy
# Sign-off widens the nominal rules to its slow and fast corners only under their own file name, so the name stays.
scale_rules "$signoff_rules" "$out/openrcx.new/IHP_rcx_patterns.rules" "$out/signoff_rules.changes" \
  || fail "$signoff_rules: no Metal1 to Metal5 capacitance row scaled as asked"
show "sign-off's IHP_rcx_patterns.rules, $(grep '^rows' "$out/signoff_rules.changes")" \
  "$(sed -n 1p "$out/signoff_rules.changes" | cut -c8-)" "$(sed -n 2p "$out/signoff_rules.changes" | cut -c8-)"
if cmp -s "$work/IHP_rcx_patterns.rules" "$out/openrcx.new/IHP_rcx_patterns.rules"; then
  echo "Kit update: the flow's and sign-off's updated rules are the same"
else
  echo "Kit update: note, the flow's and sign-off's updated rules differ, as their sources do"
fi

# Check that no list of the copy still names a banned cell
# The don't-use list is read as make reads it, and every Tcl file and config.mk is searched for other mentions.
dont_use=$(printf 'include %s/config.mk\nshow:\n\t@echo $(DONT_USE_CELLS)\n\t@echo $(MIN_BUF_CELL_AND_PORTS)\n' "$work" \
  | PLATFORM_DIR=$work make -s -f - show) || fail "make could not read the updated config.mk"
for cell in "${banned[@]}"; do
  grep -qw -- "$cell" <<< "$(sed -n 1p <<< "$dont_use")" || fail "$cell is not in the updated don't-use list"
  grep -qw -- "$cell" <<< "$(sed -n 2p <<< "$dont_use")" && fail "$cell is still the minimum buffer"
done
pattern=$(IFS='|'; echo "${banned[*]}")
while IFS= read -r file; do
  mentions=$(awk '/^export DONT_USE_CELLS \+=/ { in_list = 1 } !in_list { print FNR ": " $0 } in_list && !/\\$/ { in_list = 0 }' "$file" \
    | grep -w -E "$pattern")
  [ -z "$mentions" ] || fail "$file still names a banned cell, $mentions"
done < <(find -L "$work" -maxdepth 3 \( -name '*.tcl' -o -name config.mk \))
echo "Kit update: the don't-use list holds all ${#banned[@]} cells, and no other list of the platform names one"

# Put the updated kit in place
rm -rf "$out/ihp-sg13g2" "$out/openrcx"
mv "$work" "$out/ihp-sg13g2"
mv "$out/openrcx.new" "$out/openrcx"
echo "Kit update: PASS, platform in $out/ihp-sg13g2, sign-off's rules in $out/openrcx"
