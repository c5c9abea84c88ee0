# Run as: klayout -zz -r flow/gds.py -rd def=D -rd top=T -rd lefs="..." -rd cells="..." -rd layer_map=M -rd out=G
import sys
import klayout.db as db

def words(text):
    return [word for word in text.split() if word]

# KLayout drops the message of sys.exit, so it goes to stderr first.
def fail(message):
    print("gds.py: " + message, file=sys.stderr, flush=True)
    sys.exit(1)

# LAYOUT FROM THE DEF
# Cells are left empty here and take their drawn layout from the GDS files below. Via cells get the
# design's name in front, so that a block's vias never meet the top's under one name.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = words(lefs)
lefdef.map_file = layer_map
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.via_cellname_prefix = top + "_VIA_"
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
lefdef.produce_fills = True
lefdef.produce_net_names = False
lefdef.produce_inst_names = False

layout = db.Layout()
layout.read(globals()["def"], options)
design = layout.cell(top)
if design is None:
    fail(f"the DEF has no cell {top}")

# CELL LAYOUTS
for name in words(cells):
    layout.read(name)

missing = []
for cell_index in design.each_child_cell():
    cell = layout.cell(cell_index)
    if cell.is_empty() and not cell.name.startswith(top + "_VIA_"):
        missing.append(cell.name)
if missing:
    fail("no layout for " + ", ".join(sorted(missing)[:20]))

# OUTPUT
# Only the design's own tree is written; cells of the libraries that it does not use are left out.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.clear_cells()
save.add_cell(design.cell_index())
layout.write(out, save)
print(f"gds.py: wrote {out}, {len(design.called_cells())} cells under {top}")
