#!/usr/bin/env python3
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)


def box(cell, layer, x1, y1, x2, y2):
    cell.shapes(cell.layout().layer(*layer)).insert(db.DBox(x1, y1, x2, y2))


def gate_with_wire(cell, y, diode):
    box(cell, ACTIV, 0, y, 1, y + 1)
    box(cell, GATPOLY, 0.45, y - 0.3, 0.58, y + 1.3)
    box(cell, GATPOLY, 0.3, y + 1.3, 0.73, y + 1.7)
    box(cell, CONT, 0.43, y + 1.43, 0.59, y + 1.59)
    box(cell, METAL1, 0.3, y + 1.3, 78.3, y + 1.8)
    if diode:
        box(cell, ACTIV, 2, y - 0.5, 3, y + 0.5)
        box(cell, CONT, 2.42, y - 0.08, 2.58, y + 0.08)
    if diode == "metal1":
        box(cell, METAL1, 2.3, y - 0.2, 2.7, y + 1.3)
    elif diode == "metal2":
        box(cell, METAL1, 2.3, y - 0.2, 2.7, y + 0.6)
        box(cell, VIA1, 2.405, y + 0.2, 2.595, y + 0.39)
        box(cell, METAL2, 2.3, y + 0.1, 2.7, y + 1.75)
        box(cell, VIA1, 2.405, y + 1.45, 2.595, y + 1.64)


# three gates of 0.13 um2, each under 39 um2 of Metal1 (a ratio of 300): one without a diode, one whose diode
# only Metal2 joins, which the stricter deck flags on Metal1, and one whose diode Metal1 joins
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("probe")
gate_with_wire(top, 0, None)
gate_with_wire(top, 10, "metal2")
gate_with_wire(top, 20, "metal1")
layout.write(sys.argv[1])
