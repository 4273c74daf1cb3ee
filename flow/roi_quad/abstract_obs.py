#!/usr/bin/env python3
"""Widen the partition abstract's obstructions to the full width of its outline.

write_abstract_lef -bloat_occupied_layers obstructs the box of the routed shapes, whose west edge moves with every
repair round's new route (2.735 um in one round, 2.255 um in the next). The top, routed against one abstract, then
laid wires in the strip that the next round's partition wires took, and LVS found them touching. The partition has
pins only on its north and south edges, so each obstruction is widened to the whole width, and the abstract no longer
depends on the partition's routing.

usage: abstract_obs.py ABSTRACT.lef
"""
import re
import sys


def widen(text):
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    if not size:
        raise SystemExit("abstract_obs: no SIZE in the abstract")
    width = size.group(1)
    start = text.find("\n  OBS\n")
    if start < 0:
        raise SystemExit("abstract_obs: no OBS section in the abstract")
    end = text.find("\n  END\n", start)
    if end < 0:
        raise SystemExit("abstract_obs: the OBS section has no END")
    section = text[start:end]
    rect = re.compile(r"^(\s*RECT\s+)([-0-9.]+)(\s+[-0-9.]+\s+)([-0-9.]+)(\s+[-0-9.]+\s*;)$", re.M)
    count = len(rect.findall(section))
    if count == 0:
        raise SystemExit("abstract_obs: the OBS section has no RECT")
    section = rect.sub(lambda m: f"{m.group(1)}0{m.group(3)}{width}{m.group(5)}", section)
    # Every pin must lie on the north or south edge, where the obstructions already reach
    pins = re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", text[:start], re.M | re.S)
    for name, body in pins:
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        for x1, _y1, x2, _y2 in re.findall(r"RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)", body):
            if float(x1) < 4.8 or float(x2) > float(width) - 4.8:
                raise SystemExit(f"abstract_obs: pin {name} lies within 4.8 um of the west or east edge")
    return text[:start] + section + text[end:], count


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    path = sys.argv[1]
    with open(path) as handle:
        text = handle.read()
    text, count = widen(text)
    with open(path, "w") as handle:
        handle.write(text)
    print(f"abstract_obs: {count} obstructions of {path} widened to the outline")


if __name__ == "__main__":
    main()
