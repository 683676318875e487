# -----------------------------------------------------------------------------
# merge_gds.py
# Final DEF streamed to GDS with the cells' layouts
# -----------------------------------------------------------------------------

# Run as: klayout -zz -r flow/merge_gds.py -rd def=DEF -rd gds=OUT
#         -rd lyt=LYT -rd lefs="LEF ..." -rd cell_gds="GDS ..." -rd top=feu

import sys

import klayout.db as db

PIN_DATATYPE   = 251
DRAWN_DATATYPE = 0

# -----------------------------------------------------------------------------
# Reader options
# -----------------------------------------------------------------------------

# The LEF files are passed with full paths: the technology file's own paths
# count from the DEF's folder, and a DEF read from elsewhere would lose its
# vias with only a warning.
technology = db.Technology()
technology.load(lyt)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False

cell_libraries = []
for path in cell_gds.split():
    library = db.Layout()
    library.read(path)
    cell_libraries.append(library)
lefdef.macro_layouts = cell_libraries

# -----------------------------------------------------------------------------
# Stream
# -----------------------------------------------------------------------------

layout = db.Layout()
layout.read(globals()["def"], options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"no cell {top} in the DEF")

# Macros with no layout of their own stay as empty cells, which sign-off
# treats as black boxes drawn by their LEF pins.
masters = set()
for path in lefs.split():
    with open(path) as lef:
        masters.update(line.split()[1] for line in lef if line.startswith("MACRO "))
known = {cell.name for library in cell_libraries for cell in library.each_cell()}
placed = {layout.cell(index).name for index in top_cell.each_child_cell()}
empty = sorted(name for name in placed & masters if name not in known)
missing = [name for name in empty if not name.startswith("fakeram")]
if missing:
    sys.exit(f"cells with no layout: {', '.join(missing[:10])}")
for name in empty:
    layout.cell(name).clear()

# Pin shapes are copied to the drawn datatype of their layer, so that the
# deck sees the metal of each port.
for info in [layout.get_info(index) for index in layout.layer_indexes()]:
    if info.datatype != PIN_DATATYPE:
        continue
    source = layout.layer(info.layer, PIN_DATATYPE)
    target = layout.layer(info.layer, DRAWN_DATATYPE)
    top_cell.shapes(target).insert(top_cell.shapes(source))

layout.write(gds)
print(f"wrote {gds} with black boxes for {', '.join(empty)}")
