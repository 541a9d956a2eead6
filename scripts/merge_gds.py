# Run as: klayout -zz -r scripts/merge_gds.py -rd def_file=FILE -rd lefs="A B" -rd gds="C D"
#   -rd layer_map=FILE -rd top=NAME -rd out=FILE
# klayout passes each -rd value in as a global of the same name.
import re
import sys

import klayout.db as db

cell_layouts = []
for path in gds.split():
    layout = db.Layout()
    layout.read(path)
    cell_layouts.append(layout)

# LEF paths are given whole, since the reader would count relative ones
# from the DEF's folder and drop the vias of a DEF read from elsewhere.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.map_file = layer_map
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 2
config.produce_lef_pins = True
config.produce_blockages = False

merged = db.Layout()
merged.read(def_file, options)

# every placed cell must come from a GDS, never from its LEF outline
# The SRAM layouts hold a few bit-cell frames that are empty in the kit's GDS.
empty_allowed = re.compile(r"RM_IHPSG13_1P_BITKIT_16x2_\w+(\$\d+)?$")
missing = []
for cell in merged.each_cell():
    if cell.name == top or empty_allowed.match(cell.name):
        continue
    if cell.is_ghost_cell() or cell.is_empty():
        missing.append(cell.name)
if missing:
    print(f"cells without a layout: {', '.join(sorted(missing)[:20])}")
    sys.exit(1)

top_cell = merged.cell(top)
if top_cell is None:
    print(f"top cell {top} not found")
    sys.exit(1)
merged.write(out)
print(f"wrote {out}: {merged.cells()} cells, top {top}")
