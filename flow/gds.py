import os
import sys

import klayout.db as db

def_file = os.environ["DEF_FILE"]
out_file = os.environ["GDS_FILE"]
top_name = os.environ["DESIGN_NAME"]

technology = db.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = os.environ["LEF_FILES"].split()

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in {def_file}")

# cell layouts from the kit
cells = db.Layout()
for name in os.environ["CELL_GDS"].split():
    cells.read(name)

# Cells named VIA_ hold the vias that the DEF reader draws, and stay as they are.
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    source = cells.cell(cell.name)
    if source is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)

# Macros without a layout keep their pins from the LEF, and nothing else may lack one.
allowed = os.environ.get("GDS_ALLOW_EMPTY", "").split()
unexpected = [name for name in missing if not any(name.startswith(prefix) for prefix in allowed)]
if unexpected:
    sys.exit(f"gds: no layout for {', '.join(sorted(unexpected)[:10])}")

layout.write(out_file)
print(f"gds: {out_file}, {len(missing)} cells kept as abstracts: {' '.join(sorted(missing))}")
