#!/usr/bin/env python3
"""Paths before and after a repair round."""

import argparse
import json
import os
import sys


def fail(message):
    print(f"Round paths: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_tsv(path, width):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < width:
                fields += [""] * (width - len(fields))
            rows.append(fields)
    return rows


class Stage:
    """One stage's tables, as scripts/round_paths.tcl writes them."""

    def __init__(self, folder, spef):
        self.folder = folder
        for name in ("endpoints.tsv", "nets.tsv", "named.txt", "paths.json", "pins.tsv", "wires.tsv"):
            if not os.path.isfile(os.path.join(folder, name)):
                fail(f"{os.path.join(folder, name)} is missing")
        if not os.path.isfile(spef):
            fail(f"{spef} is missing")
        self.endpoints = {}
        for endpoint, slack, cells, clocks, nets, clock_nets in read_tsv(os.path.join(folder, "endpoints.tsv"), 6):
            self.endpoints[endpoint] = {
                "slack": float(slack),
                "cells": cells.split(),
                "clocks": [clock.split() for clock in clocks.split(";")],
                "nets": nets.split(),
                "clock_nets": clock_nets.split(),
            }
        self.net_pins = {}
        self.net_length = {}
        for net, pins, length in read_tsv(os.path.join(folder, "nets.tsv"), 3):
            self.net_pins[net] = pins
            self.net_length[net] = float(length or 0.0)
        with open(os.path.join(folder, "paths.json")) as handle:
            self.paths = {path["endpoint"]: path for path in json.load(handle)}
        self.pin_net = {}
        for endpoint, pin, net in read_tsv(os.path.join(folder, "pins.tsv"), 3):
            self.pin_net[(endpoint, pin)] = net
        self.wires = {}
        for net, lengths, vias, kind in read_tsv(os.path.join(folder, "wires.tsv"), 4):
            items = lengths.split()
            layers = {items[i]: float(items[i + 1]) for i in range(0, len(items), 2)}
            self.wires[net] = {"layers": layers, "vias": int(vias or 0), "kind": kind}
        self.parasitics = read_spef(spef)


def read_spef(path):
    """Ground and coupling capacitance (fF) and summed resistance (ohm) of every net."""
    names = {}
    found = {}
    cap_scale = 1.0
    res_scale = 1.0
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * {"OHM": 1.0, "KOHM": 1000.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif section == "names" and line.startswith("*") and not line.startswith("*D_NET"):
                fields = line.split(maxsplit=1)
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = plain(fields[1].strip())
                else:
                    section = None
            elif line.startswith("*D_NET"):
                section = None
                token = line.split()[1]
                name = names.get(token, plain(token))
                current = found.setdefault(name, {"ground": 0.0, "coupling": 0.0, "resistance": 0.0})
            elif current is None:
                continue
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*END"):
                current = None
                section = None
            elif section in ("cap", "res"):
                fields = line.split()
                if section == "cap" and len(fields) == 3:
                    current["ground"] += float(fields[2]) * cap_scale
                elif section == "cap" and len(fields) == 4:
                    current["coupling"] += float(fields[3]) * cap_scale
                elif section == "res" and len(fields) == 4:
                    current["resistance"] += float(fields[3]) * res_scale
    return found


def points(path):
    """Every point of a path report: the launch clock path, the data path and the capture clock path."""
    rows = []
    for part in ("source_clock_path", "source_path", "target_clock_path"):
        for point in path.get(part, []):
            if "pin" in point:
                rows.append((part, point))
    return rows


def ns(value):
    return float(value) * 1e9


def wire_text(stage, net):
    wire = stage.wires.get(net)
    rc = stage.parasitics.get(plain(net))
    if wire is None:
        return "-"
    length = sum(wire["layers"].values())
    layers = " ".join(f"{layer[-1] if layer.startswith('Metal') else layer}:{value:.0f}"
                      for layer, value in sorted(wire["layers"].items()))
    parts = [f"{length:.0f} um", f"[{layers}]", f"{wire['vias']} vias"]
    if rc:
        parts.append(f"C {rc['ground'] + rc['coupling']:.1f} fF ({rc['coupling']:.1f} coupled)")
        parts.append(f"R {rc['resistance']:.0f} ohm")
    return ", ".join(parts)


def path_table(endpoint, before, after, out):
    """Each stage of one named path in both stages, matched by pin."""
    old = before.paths.get(endpoint)
    new = after.paths.get(endpoint)
    if old is None or new is None:
        fail(f"no path report of {endpoint} in both stages")

    def clock_end(path, part):
        rows = [point for name, point in points(path) if name == part]
        return ns(rows[-1]["arrival"]) if rows else float("nan")

    print(f"\n{endpoint}", file=out)
    print(f"  startpoint {old['startpoint']} -> {new['startpoint']}", file=out)
    print(f"  slack {ns(old['slack']):+.3f} -> {ns(new['slack']):+.3f} ns ({ns(new['slack']) - ns(old['slack']):+.3f});"
          f" launch clock at the register {clock_end(old, 'source_clock_path'):.3f} ->"
          f" {clock_end(new, 'source_clock_path'):.3f}; capture clock at the gate"
          f" {clock_end(old, 'target_clock_path'):.3f} -> {clock_end(new, 'target_clock_path'):.3f};"
          f" setup {ns(old['margin']):.3f} -> {ns(new['margin']):.3f}; CRPR {ns(old['crpr']):.3f} ->"
          f" {ns(new['crpr']):.3f}", file=out)
    before_rows = {(part, point["pin"]): point for part, point in points(old)}
    previous = {}
    print("  part   pin (cell, place)                                   arrival before -> after (step)"
          "   slew   | net wires before / after", file=out)
    # Each pin's step from the pin before it, the launch clock path running on into the data path
    steps = {}
    for part, rows in (("old", points(old)), ("new", points(new))):
        last = None
        for name, point in rows:
            chain = "capture" if name == "target_clock_path" else "launch"
            if last is not None and last[0] == chain:
                steps[(part, name, point["pin"])] = ns(point["arrival"]) - ns(last[1])
            last = (chain, point["arrival"])
    for part, point in points(new):
        pin = point["pin"]
        other = before_rows.get((part, pin))
        place = f"{point.get('cell', '')} {float(point.get('x', 0)) * 1e6:.1f},{float(point.get('y', 0)) * 1e6:.1f}"
        if other is not None:
            old_place = f"{other.get('cell', '')} {float(other.get('x', 0)) * 1e6:.1f},{float(other.get('y', 0)) * 1e6:.1f}"
            moved = "" if old_place == place else f" was {old_place}"
            timing = (f"{ns(other['arrival']):7.3f} -> {ns(point['arrival']):7.3f}"
                      f" ({steps.get(('old', part, pin), 0.0):+.3f} -> {steps.get(('new', part, pin), 0.0):+.3f})")
            slew = f"{ns(other.get('slew', 0)):.3f} -> {ns(point.get('slew', 0)):.3f}"
        else:
            moved = " new"
            timing = f"   new  -> {ns(point['arrival']):7.3f} ({steps.get(('new', part, pin), 0.0):+.3f})"
            slew = f"{ns(point.get('slew', 0)):.3f}"
        label = {"source_clock_path": "launch", "source_path": "data", "target_clock_path": "capture"}[part]
        line = f"  {label:7s}{pin} ({place}{moved})  {timing}  {slew}"
        net = after.pin_net.get((endpoint, pin)) if part == "source_path" else None
        if "capacitance" in point and part == "source_path" and net:
            line += f"\n           net {net}: {wire_text(before, net)}\n           {' ' * len(net)}   {wire_text(after, net)}"
        print(line, file=out)
        previous[pin] = point


def kept(nets, before, after):
    return all(before.net_pins.get(net) == after.net_pins.get(net) is not None for net in nets)


def change_class(endpoint, before, after):
    """Whether the round kept the endpoint's paths: every cell in its place and size, every net with its pins."""
    old = before.endpoints[endpoint]
    new = after.endpoints[endpoint]
    if old["cells"] != new["cells"] or old["nets"] != new["nets"] or not kept(new["nets"], before, after):
        return "data path changed"
    if old["clocks"] != new["clocks"] or old["clock_nets"] != new["clock_nets"] \
            or not kept(new["clock_nets"], before, after):
        return "clock path changed"
    return "unchanged"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="tables of the stage before the round")
    parser.add_argument("after", help="tables of the stage after the round")
    parser.add_argument("--before-spef", required=True)
    parser.add_argument("--after-spef", required=True)
    parser.add_argument("--report", help="write the report here as well")
    args = parser.parse_args()

    print(f"Round paths: reading {args.before} and {args.after}")
    before = Stage(args.before, args.before_spef)
    after = Stage(args.after, args.after_spef)
    with open(os.path.join(args.after, "named.txt")) as handle:
        named = [line.strip() for line in handle if line.strip()]
    outputs = [sys.stdout]
    if args.report:
        outputs.append(open(args.report, "w"))

    class Tee:
        def write(self, text):
            for output in outputs:
                output.write(text)

    out = Tee()

    # Named paths stage by stage
    print(f"Named paths ({len(named)}), slow corner", file=out)
    for endpoint in named:
        path_table(endpoint, before, after, out)

    # Endpoints in both stages, split by whether the round changed their paths
    common = sorted(set(before.endpoints) & set(after.endpoints))
    classes = {}
    for endpoint in common:
        classes.setdefault(change_class(endpoint, before, after), []).append(endpoint)
    print(f"\nEndpoints within the slack bound in both stages: {len(common)}", file=out)
    for label in ("unchanged", "clock path changed", "data path changed"):
        group = classes.get(label, [])
        print(f"  {label}: {len(group)} endpoints", file=out)
        if not group:
            continue
        deltas = sorted((after.endpoints[e]["slack"] - before.endpoints[e]["slack"], e) for e in group)
        losses = [d for d, _ in deltas if d < -0.010]
        print(f"  {label}: worst change {deltas[0][0]:+.3f} ns, best {deltas[-1][0]:+.3f} ns,"
              f" mean {sum(d for d, _ in deltas) / len(deltas):+.4f} ns, {len(losses)} lose over 10 ps,"
              f" worst slack {min(before.endpoints[e]['slack'] for e in group):+.3f} ->"
              f" {min(after.endpoints[e]['slack'] for e in group):+.3f} ns", file=out)
        for delta, endpoint in deltas[:10]:
            print(f"    {delta:+.3f}  {before.endpoints[endpoint]['slack']:+.3f} -> "
                  f"{after.endpoints[endpoint]['slack']:+.3f}  {endpoint}", file=out)
    # Extracted capacitance of every net that kept its pins
    same = [net for net, pins in after.net_pins.items() if before.net_pins.get(net) == pins]
    shifts = []
    for net in same:
        old = before.parasitics.get(plain(net))
        new = after.parasitics.get(plain(net))
        if old and new:
            shifts.append((new["ground"] + new["coupling"] - old["ground"] - old["coupling"],
                           new["coupling"] - old["coupling"], net))
    changed_pins = len(after.net_pins) - len(same)
    print(f"\nNets: {len(same)} keep their pins, {changed_pins} are new or changed their pins", file=out)
    if shifts:
        for bound in (1.0, 5.0, 10.0):
            count = sum(1 for total, _, _ in shifts if abs(total) > bound)
            print(f"  of those with parasitics in both stages ({len(shifts)}), {count} change capacitance by over"
                  f" {bound:.0f} fF", file=out)
        longer = sum(1 for net in same if after.net_length[net] > before.net_length[net] + 1.0)
        shorter = sum(1 for net in same if after.net_length[net] < before.net_length[net] - 1.0)
        print(f"  {longer} route over 1 um longer and {shorter} over 1 um shorter", file=out)
        print("  largest increases (capacitance, of it coupled, length before -> after, net):", file=out)
        for total, coupled, net in sorted(shifts, reverse=True)[:12]:
            print(f"    {total:+7.1f} fF {coupled:+7.1f} fF  {before.net_length[net]:7.1f} -> {after.net_length[net]:7.1f} um"
                  f"  {net}", file=out)
    print("Round paths: done")


if __name__ == "__main__":
    main()
