# TopMetal2 wide line spacing (TM2.bR)

import json
import os
import sys

import klayout.db as db

# Rule figures and layer from the kit
# The rule is a recommended one, which the kit's deck leaves out of its precheck, so it is measured here.
TECH = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech")
RULES = os.path.join(TECH, "drc", "rule_decks", "sg13g2_tech_default.json")
LAYER_MAP = os.path.join(TECH, "sg13g2.map")


def fail(message):
    print(f"TM2.bR: FAIL, {message}")
    sys.exit(1)


def find_rules():
    with open(RULES) as stream:
        data = json.load(stream)
    values = {}
    for key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr"):
        found = [table[key] for table in data.values() if isinstance(table, dict) and key in table]
        if len(found) != 1:
            fail(f"{RULES} gives {len(found)} values for {key}")
        values[key] = float(found[0])
    return values["TM2_bR"], values["TM2_bR_w"], values["TM2_bR_cr"]


def find_layer():
    with open(LAYER_MAP) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 4 and words[0] == "TopMetal2" and "NET" in words[1].split(","):
                return int(words[2]), int(words[3])
    fail(f"{LAYER_MAP} names no TopMetal2 drawing layer")


def main():
    if len(sys.argv) != 2:
        print("usage: tm2_spacing.py LAYOUT.gds")
        sys.exit(2)
    path = sys.argv[1]
    for file in (path, RULES, LAYER_MAP):
        if not os.path.isfile(file):
            fail(f"{file} is missing")
    space, width, run = find_rules()
    layer, datatype = find_layer()
    print(f"TM2.bR: lines wider than {width:g} um keep {space:g} um apart over a parallel run of more than {run:g} um")
    print(f"TM2.bR: reading TopMetal2 ({layer}/{datatype}) from {path}")

    # Merge every TopMetal2 shape of the layout, through its hierarchy
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    top = tops[0]
    index = layout.find_layer(layer, datatype)
    if index is None:
        fail(f"{path} has no layer {layer}/{datatype}")
    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        fail(f"{top.name} holds no TopMetal2 shape")
    dbu = layout.dbu
    print(f"TM2.bR: {top.name}, {metal.count()} merged TopMetal2 shapes, {metal.area() * dbu * dbu:.0f} um2")

    # Keep the parts of lines wider than the rule's width
    # Shrinking by half the width and growing back removes every part that is at most that wide.
    half = round(width / 2 / dbu)
    wide = metal.sized(-half).sized(half) & metal
    print(f"TM2.bR: {wide.count()} wide line parts")

    # Measure the space from every line to the wide parts
    # The projection metric clips both edges of a pair to the stretch where they face each other, so an edge's length
    # is the parallel run. Shielding is off, since a wide line duplicated in both inputs would shield its own edges.
    pairs = metal.separation_check(wide, round(space / dbu), False, db.Region.Projection, None, None, None, False)
    longest = round(run / dbu)
    found = {}
    for pair in pairs.each():
        length = min(pair.first.length(), pair.second.length())
        if length <= longest:
            continue
        key = tuple(sorted((str(pair.first), str(pair.second))))
        found[key] = (pair.bbox(), pair.distance(), length)

    # List the violations, each pair of lines once
    count = len(found)
    for box, distance, length in sorted(found.values(), key=lambda entry: (entry[0].left, entry[0].bottom)):
        print(f"TM2.bR: violation at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to "
              f"({box.right * dbu:.3f}, {box.top * dbu:.3f}) um, space {distance * dbu:.3f} um, "
              f"run {length * dbu:.1f} um")
    if count:
        print(f"TM2.bR FAIL, {count} pairs of lines too close")
        sys.exit(1)
    print("TM2.bR PASS")


if __name__ == "__main__":
    main()
