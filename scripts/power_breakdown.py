#!/usr/bin/env python3
"""Where full-load and idle power go, by class of cell and by unit.

Usage: power_breakdown.py LEVEL INSTANCES_DIR [SIGNOFF_INSTANCES_TSV] [--out FILE]

INSTANCES_DIR holds full.tsv and idle.tsv, which the idle power check writes (scripts/idle_power.tcl, one line per
instance of the level with its cell, whether it lies on the clock network, and its power in mW, standard cells at the
level's own scope). SIGNOFF_INSTANCES_TSV is sign-off's power/instances.tsv of the same database: the full load is then
sign-off's own figure for each instance, held to the idle check's reading of the same window, parasitics and corner,
so that the two standard-cell totals must agree within 2%, or the breakdown fails.

Classes: clock tree buffers and inverters, clock gates, registers (their clock pins included, since a cell's internal
power is one figure; the idle window, in which the data stand still, shows the clock pins' share), hold buffers,
port buffers, other buffers and inverters (repair), combinational logic, and the rest (tie cells, diodes). Memories and
partitions (macros) are shown apart; the idle check's figure leaves them out. A unit is the first part of an
instance's hierarchical name; cells of the level itself count as "(level)".
"""

import argparse
import csv
import re
import sys

CLASSES = [
    "clock tree buffers",
    "clock gates",
    "registers",
    "hold buffers",
    "port buffers",
    "repair buffers",
    "combinational",
    "other",
]


def fail(message):
    print(f"power-breakdown: FAIL: {message}")
    sys.exit(1)


def read_tsv(path, needed):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} has no rows")
    missing = [name for name in needed if name not in rows[0]]
    if missing:
        fail(f"{path} lacks the columns {missing}; it has {list(rows[0])}")
    return rows


def number(row, key, path):
    try:
        return float(row[key])
    except (TypeError, ValueError):
        fail(f"unparsed {key} '{row.get(key)}' for {row.get('instance')} in {path}")


def leaf(name):
    return re.split(r"[/.]", name)[-1]


def unit_of(name):
    """The first part of a hierarchical name. The tree builder names a level's own cells after the clock net that
    they drive (clkbuf_5_3__f_u_packer, clkbuf_0_u_framer3/core_gated_clk), whose unit is then taken from that name."""
    first = re.split(r"(?<!\\)/", name)[0]
    if first.startswith(("clkbuf_", "clkload", "clone")):
        found = re.search(r"_(u_[a-z0-9_]+?)(\\|\.|$|_gclk|_gated|\[)", first)
        return found.group(1) if found else "(level)"
    return first if first != name else "(level)"

def class_of(name, cell, clock):
    if re.match(r"sg13g2_.*gcp", cell):
        return "clock gates"
    if clock:
        return "clock tree buffers"
    if re.match(r"sg13g2_(s?dfr|s?dff|sdf|dfr|dl)", cell):
        return "registers"
    if re.match(r"hold[0-9]+$", leaf(name)):
        return "hold buffers"
    if re.match(r"(input|output)[0-9]+$", leaf(name)):
        return "port buffers"
    if re.match(r"sg13g2_(buf|inv|dlygate)", cell):
        return "repair buffers"
    if re.match(r"sg13g2_(tie|antenna|fill|decap)", cell):
        return "other"
    if cell.startswith("sg13g2_"):
        return "combinational"
    return "macros"


def summarize(rows):
    """rows: (instance, cell, on the clock network, power in mW)"""
    by_class = {name: 0.0 for name in CLASSES}
    by_unit = {}
    clock_unit = {}
    total = 0.0
    macros = 0.0
    for name, cell, clock, power in rows:
        kind = class_of(name, cell, clock)
        if kind == "macros":
            macros += power
            continue
        by_class[kind] += power
        unit = unit_of(name)
        by_unit[unit] = by_unit.get(unit, 0.0) + power
        if kind in ("clock tree buffers", "clock gates", "registers"):
            clock_unit[unit] = clock_unit.get(unit, 0.0) + power
        total += power
    return by_class, by_unit, clock_unit, total, macros


def own_rows(path):
    needed = ["instance", "cell", "clock_network", "internal_mw", "switching_mw", "leakage_mw", "total_mw"]
    rows = []
    for row in read_tsv(path, needed):
        if row["clock_network"] not in ("0", "1"):
            fail(f"unparsed clock_network '{row['clock_network']}' in {path}")
        rows.append((row["instance"], row["cell"], row["clock_network"] == "1", number(row, "total_mw", path)))
    return rows


def signoff_rows(path, clock_flags):
    """Sign-off's power/instances.tsv (watts), with the clock network taken from the idle check's files. An instance
    that the idle check did not list (fill, taps) must draw under a microwatt."""
    rows = []
    for row in read_tsv(path, ["instance", "cell", "total_w"]):
        power = number(row, "total_w", path) * 1000.0
        name = row["instance"]
        if name not in clock_flags:
            if power > 0.001:
                fail(f"{name} ({row['cell']}, {power:.4f} mW) in {path} is not in the idle check's files")
            continue
        rows.append((name, row["cell"], clock_flags[name], power))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level")
    parser.add_argument("instances")
    parser.add_argument("signoff", nargs="?")
    parser.add_argument("--out")
    args = parser.parse_args()

    own = {}
    for window in ("full", "idle"):
        own[window] = own_rows(f"{args.instances}/{window}.tsv")
    clock_flags = {name: clock for name, cell, clock, power in own["full"]}
    lines = []
    windows = {}
    if args.signoff:
        # Full load from sign-off's own power, held to the idle check's reading of the same window
        full_own = summarize(own["full"])
        windows["full"] = summarize(signoff_rows(args.signoff, clock_flags))
        cells = windows["full"][3]
        difference = 100.0 * (full_own[3] - cells) / cells if cells else 100.0
        lines.append(f"Full load from sign-off's instance power: standard cells {cells:.3f} mW, macros "
                     f"{windows['full'][4]:.3f} mW; the idle check reads {full_own[3]:.3f} mW ({difference:+.1f}%)")
        if abs(difference) > 2.0:
            fail(f"the idle check's full-load standard-cell power {full_own[3]:.3f} mW differs from sign-off's "
                 f"{cells:.3f} mW by {difference:+.1f}%")
    else:
        windows["full"] = summarize(own["full"])
    windows["idle"] = summarize(own["idle"])
    full_class, full_unit, full_clock_unit, full_total, full_macros = windows["full"]
    idle_class, idle_unit, idle_clock_unit, idle_total, idle_macros = windows["idle"]
    if full_total <= 0.0:
        fail(f"the full-load standard-cell power is {full_total} mW")

    lines.append(f"{args.level}: standard cells, full load {full_total:.3f} mW, idle {idle_total:.3f} mW "
                 f"({100.0 * idle_total / full_total:.1f}%); macros {full_macros:.3f} / {idle_macros:.3f} mW")
    lines.append("")
    lines.append(f"{'Class':<22} {'Full (mW)':>10} {'Share':>7} {'Idle (mW)':>10} {'Share':>7}")
    for name in CLASSES:
        lines.append(f"{name:<22} {full_class[name]:>10.3f} {100.0 * full_class[name] / full_total:>6.1f}% "
                     f"{idle_class[name]:>10.3f} {100.0 * idle_class[name] / max(idle_total, 1e-12):>6.1f}%")
    lines.append("")
    lines.append(f"{'Unit':<28} {'Full (mW)':>10} {'tree+regs':>12} {'Idle (mW)':>10} {'tree+regs':>12}")
    for unit in sorted(full_unit, key=lambda key: -full_unit[key]):
        lines.append(f"{unit:<28} {full_unit[unit]:>10.3f} {full_clock_unit.get(unit, 0.0):>12.3f} "
                     f"{idle_unit.get(unit, 0.0):>10.3f} {idle_clock_unit.get(unit, 0.0):>12.3f}")
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")


if __name__ == "__main__":
    main()
