# Run as: klayout -zz -r flow/gds.py -rd def=D -rd top=T -rd lefs="..." -rd cells="..." -rd layer_map=M -rd out=G
#         [-rd blocks="hardened blocks whose pin landings get their notches filled"]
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

# NOTCHES AT BLOCK PINS
# The level above routes to a hardened block's pins without seeing the block's own wires behind
# them, so a wire that lands on a pin can leave a notch narrower than the kit's spacing against
# the block's stub: Metal3 rule M3.b (0.21 um) at a sector's east pin in the whole run of be57bc2.
# A notch lies between two edges of one polygon, which is one net, so filling it changes no
# connection. Only notches of the metal that touches a pin of a block named in `blocks` (within
# 1 um of it) are filled, on Metal2 to Metal5, whose spacing rule is 0.21 um.
NOTCH_LAYERS = [(10, 0), (30, 0), (50, 0), (67, 0)]
NOTCH_SPACE_UM = 0.21
blocks = set(words(globals().get("blocks", "")))
filled = 0
if blocks:
    space = int(round(NOTCH_SPACE_UM / layout.dbu))
    reach = int(round(1.0 / layout.dbu))
    for layer, datatype in NOTCH_LAYERS:
        drawn = layout.find_layer(layer, datatype)
        pin = layout.find_layer(layer, 2)
        if drawn is None or pin is None:
            continue
        windows = db.Region()
        for inst in design.each_inst():
            if inst.cell.name in blocks:
                windows.insert(db.Region(inst.cell.begin_shapes_rec(pin)).transformed(inst.cplx_trans))
        fills = db.Region()
        for window in windows.sized(reach).merged().each():
            box = window.bbox()
            metal = db.Region(design.begin_shapes_rec_touching(drawn, box)).merged()
            for pair in metal.notch_check(space).each():
                if pair.bbox().inside(box):
                    fills.insert(pair.polygon(0))
        fills.merge()
        design.shapes(drawn).insert(fills)
        filled += fills.count()
    print(f"gds.py: {filled} notches filled at pins of {', '.join(sorted(blocks))}")

# OUTPUT
# Only the design's own tree is written; cells of the libraries that it does not use are left out.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.clear_cells()
save.add_cell(design.cell_index())
layout.write(out, save)
print(f"gds.py: wrote {out}, {len(design.called_cells())} cells under {top}")
