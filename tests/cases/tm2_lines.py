# TopMetal2 line pairs for the TM2.bR check

import os
import sys

import klayout.db as db

LAYER = (134, 0)


# Draw pairs of parallel lines, each as (width, length, space) in um, one pair above the other
def write(path, pairs):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_lines")
    index = layout.layer(*LAYER)
    y = 0.0
    for width, length, space in pairs:
        for x in (0.0, width + space):
            top.shapes(index).insert(db.DBox(x, y, x + width, y + length))
        y += length + 20.0
    layout.write(path)
    print(f"Cases: {path} with {len(pairs)} line pairs")


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)

    # Two 6 um lines 4 um apart over 60 um break the rule
    write(os.path.join(folder, "tm2_close.gds"), [(6.0, 60.0, 4.0)])

    # Pairs just inside the rule: 5 um apart, a run of exactly 50 um, and lines exactly 5 um wide
    write(os.path.join(folder, "tm2_clean.gds"), [(6.0, 60.0, 5.0), (6.0, 50.0, 4.0), (5.0, 60.0, 4.0)])


if __name__ == "__main__":
    main()
