#!/usr/bin/env python3
"""TopMetal2 lines wider than 5 um must keep 5 um to any TopMetal2 line that runs beside them
for over 50 um (the kit's TM2.bR). Usage: tm2_spacing.py LAYOUT.gds TOPCELL"""
import sys
import klayout.db as db

WIDE = 5.0
SPACE = 5.0
RUN = 50.0
LAYERS = [(134, 0), (134, 2)]   # TopMetal2 drawing and pins

if len(sys.argv) != 3:
    sys.exit(__doc__)
path, top_name = sys.argv[1], sys.argv[2]
layout = db.Layout()
try:
    layout.read(path)
except RuntimeError as error:
    sys.exit(f"FAIL cannot run: {error}")
top = layout.cell(top_name)
if top is None:
    sys.exit(f"FAIL cannot run: {path} has no cell {top_name}")

metal = db.Region()
for layer, datatype in LAYERS:
    index = layout.find_layer(layer, datatype)
    if index is not None:
        metal += db.Region(top.begin_shapes_rec(index))
metal.merge()
if metal.is_empty():
    sys.exit(f"FAIL cannot run: {path} has no TopMetal2 in {top_name}")

# Wide parts are what survives shrinking by half the width limit and growing back.
step = int(round(WIDE / 2 / layout.dbu)) + 1
wide = metal.sized(-step).sized(step) & metal
space = int(round(SPACE / layout.dbu))
run = int(round(RUN / layout.dbu))
faults = wide.separation_check(metal - wide, space, False, db.Region.Projection, None, run, None)
faults += wide.space_check(space, False, db.Region.Projection, None, run, None)

width = metal.bbox().width() * layout.dbu
print(f"TopMetal2 of {top_name}: {metal.count()} shapes over {width:.0f} um, "
      f"{wide.count()} parts wider than {WIDE} um, {faults.count()} places closer than {SPACE} um "
      f"over more than {RUN} um")
for pair in list(faults.each())[:10]:
    first = pair.first.bbox()
    print(f"  at ({first.left * layout.dbu:.2f}, {first.bottom * layout.dbu:.2f}) um, "
          f"{pair.distance() * layout.dbu:.2f} um apart")
if faults.count():
    print("FAIL TopMetal2 spacing")
    sys.exit(1)
print("ok   TopMetal2 spacing")
