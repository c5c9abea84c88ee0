#!/usr/bin/env python3
"""Writes a layout whose TopMetal2 breaks TM2.bR: two 10 um lines 3 um apart over 100 um, and
one pair that passes (a 10 um line 6 um from a 4 um line). Usage: tm2_wide_straps.py OUT.gds"""
import sys
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_case")
metal = layout.layer(134, 0)
for left, bottom, right, top_edge in [
    (0, 0, 100, 10),     # wide line
    (0, 13, 100, 23),    # wide line 3 um above it
    (200, 0, 300, 10),   # wide line
    (200, 16, 300, 20),  # narrow line 6 um above it
]:
    top.shapes(metal).insert(db.DBox(left, bottom, right, top_edge))
layout.write(sys.argv[1])
