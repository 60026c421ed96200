# ============================================================================
# stream_gds.py : final layout streamed with the kit's cells
# ============================================================================

import os
import re
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
build = os.environ["BUILD"]
design = os.environ["DESIGN"]

# The technology's layer map, with the LEFs found by absolute path so that the
# vias resolve wherever the DEF lies. The cell and macro LEFs give the sizes
# that place flipped and rotated instances where the database has them.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefs = [os.environ["TECH_LEF"], *os.environ["CELL_LEFS"].split(), *os.environ["MACRO_LEFS"].split()]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_layout_files = []

layout = db.Layout()
layout.read(f"{build}/6_final.def", options)
top = layout.cell(design)

# Cells keep their instances; their layout comes from the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in os.environ["CELL_GDS"].split():
    layout.read(gds)

allowed = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
errors = 0
for cell in layout.each_cell():
    if cell.is_empty() and not allowed.match(cell.name):
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1

final = db.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)
final.write(f"{build}/6_final.gds")
print(f"[INFO] {build}/6_final.gds written, {errors} cells without layout")
sys.exit(1 if errors else 0)
