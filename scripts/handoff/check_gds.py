# Layout check of a hand-off GDS

import sys

import pya

# Read the layout and find its top cell
layout = pya.Layout()
layout.read(gds)
tops = layout.top_cells()
names = sorted(cell.name for cell in tops)
if names != [top]:
    print(f"Hand-off check: FAIL: {gds} has the top cells {names}, not {top}")
    sys.exit(1)

# Report its size and content
box = tops[0].dbbox()
shapes = sum(tops[0].shapes(index).size() for index in layout.layer_indexes())
print(f"Hand-off check: {gds} reads, top cell {top}, {box.width():.3f} x {box.height():.3f} um, "
      f"{layout.cells()} cells, {shapes} shapes in the top cell")
