"""Exercise the GDS writer's pad metal exits on small layouts made here.

A ring of 64 bond pad openings, each with a Metal2 strip that leaves it by 1.09 um on one side,
as the IOPadIn pad cell draws it. The good layout must get one exit on each pad, and a second
pass must add nothing. The bad layout puts a foreign Metal2 shape 0.3 um from where one exit
goes, and the writer must stop on it.
Run: $PYTHON_EXE tests/cases/pad_exit/check_pad_exit.py flow
"""

import os
import sys

import klayout.db as db

sys.path.insert(0, sys.argv[1] if len(sys.argv) > 1 else "flow")
import gds  # noqa: E402


def ring(foreign):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ring")
    opening = layout.layer(*gds.PAD_OPENING)
    metal2 = layout.layer(gds.LAYERS["Metal2"], gds.DRAWING)
    boxes = db.Region()
    for number in range(64):
        x = number * 80000
        # Opening 70 x 70 below the pad cell, strip 71.09 x 3 at the cell's edge, wider pad metal above
        top.shapes(opening).insert(db.Box(x + 5000, -67000, x + 75000, 3000))
        top.shapes(metal2).insert(db.Box(x + 3910, 0, x + 75000, 3000))
        top.shapes(metal2).insert(db.Box(x + 3910, 3000, x + 75000, 40000))
        boxes.insert(db.Box(x, -67000, x + 80000, 180000))
    if foreign:
        # 0.3 um left of where pad 10's exit ends (x = 800 - 2.0 um)
        top.shapes(metal2).insert(db.Box(10 * 80000 - 3000, 500, 10 * 80000 - 2300, 2500))
    return layout, top, boxes


failures = 0
layout, top, boxes = ring(foreign=False)
added = gds.extend_pad_exits(layout, top, boxes)
again = gds.extend_pad_exits(layout, top, boxes)
if added != {"Metal2": 64} or again:
    print(f"pad exit case: good ring got {added}, then {again}; expected 64 exits on Metal2, then none")
    failures += 1
else:
    print("pad exit case: good ring got 64 Metal2 exits, and a second pass none")

layout, top, boxes = ring(foreign=True)
try:
    gds.extend_pad_exits(layout, top, boxes)
    print("pad exit case: the writer drew an exit 0.3 um from foreign metal")
    failures += 1
except SystemExit:
    print("pad exit case: the writer refused an exit 0.3 um from foreign metal, as it must")

sys.exit(1 if failures else 0)
