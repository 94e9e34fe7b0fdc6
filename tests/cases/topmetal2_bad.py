#!/usr/bin/env python3
# Writes a small GDS with one TM2.bR violation for topmetal2.py to find, next to three pairs that keep the rule
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("topmetal2_bad")
pair = layout.create_cell("wide_pair")
layer = layout.layer(*TOPMETAL2)


def line(cell, left, bottom, width, length):
    cell.shapes(layer).insert(db.DBox(left, bottom, left + width, bottom + length))


# two 6 um lines 3 um apart over 100 um, one level down in the hierarchy
line(pair, 0.0, 0.0, 6.0, 100.0)
line(pair, 9.0, 0.0, 6.0, 100.0)
top.insert(db.DCellInstArray(pair.cell_index(), db.DTrans(0.0, 0.0)))

# wide lines 6 um apart
line(top, 100.0, 0.0, 6.0, 100.0)
line(top, 112.0, 0.0, 6.0, 100.0)

# narrow lines 3 um apart
line(top, 200.0, 0.0, 3.0, 100.0)
line(top, 206.0, 0.0, 3.0, 100.0)

# wide lines 3 um apart that run side by side for only 40 um
line(top, 300.0, 0.0, 6.0, 100.0)
line(top, 309.0, 60.0, 6.0, 100.0)

layout.write(sys.argv[1])
