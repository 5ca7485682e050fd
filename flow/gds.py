# ======================================================================
# gds.py   Final DEF to GDS with the kit's cell layouts
# ======================================================================

import sys

import klayout.db as db

lef_files = lefs.split()
cell_files = cells.split()
empty_cells = set(black_boxes.split())

# ----------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------
libraries = []
for path in cell_files:
    library = db.Layout()
    library.read(path)
    libraries.append(library)

# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------
# The LEF files are given with full paths, because the technology file
# names them relative to the DEF's folder, and a miss there drops every
# via with a warning alone.
technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.macro_layouts = libraries
config.read_lef_with_def = False

# The placement blockage and the regions are no mask shapes, and the
# kit's layer map has no layer for them, so the reader would put them on
# free layer numbers (31 and 32) of the stream.
config.produce_placement_blockages = False
config.produce_regions = False
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ----------------------------------------------------------------------
# Black boxes
# ----------------------------------------------------------------------
# The SRAM has no layout in the kit. Its cell stays empty, so that the
# LEF's pins and obstructions are not taken for drawn metal.
for cell in layout.each_cell():
    if cell.name in empty_cells:
        cell.clear_shapes()
        cell.clear_insts()

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
faults = []
masters = set()
with open(def_file) as text:
    inside = False
    for line in text:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            masters.add(line.split()[2])
known = {cell.name for library in libraries for cell in library.each_cell()} | empty_cells
for name in sorted(masters - known):
    faults.append(f"cell {name} has no layout")
for name in sorted(masters):
    if layout.cell(name) is None:
        faults.append(f"cell {name} is missing from the stream")

# Vias of the routing, outside the cells
placed = [cell.cell_index() for cell in layout.each_cell() if cell.name in masters]
via_layers = {21, 25, 35, 45, 55, 65, 75}
vias = 0
for index in layout.layer_indexes():
    if layout.get_info(index).layer in via_layers:
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_cells(placed)
        vias += sum(1 for _ in shapes.each())
if vias == 0:
    faults.append("the routing holds no vias")
if len(list(layout.top_cells())) != 1:
    faults.append("more than one top cell")
if faults:
    for fault in faults:
        print("gds: " + fault)
    sys.exit(1)

layout.write(out)
print(f"gds: {top.name}, {len(masters)} masters, {vias} vias, written to {out}")
