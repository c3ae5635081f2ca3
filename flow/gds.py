# ---------------------------------------------------------------------------
# gds.py : routed DEF merged with the kit's cell layouts
# ---------------------------------------------------------------------------

import glob
import os
import re
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
design = os.environ["DESIGN_TOP"]

# ---- DEF ------------------------------------------------------------------

# The technology's LEF paths would count from the DEF's folder, and vias
# would then be lost with a warning only, so every LEF is named in full.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = (
    [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
)
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.environ["GDS_DEF"], options)
top = layout.cell(design)

# ---- cell layouts ---------------------------------------------------------

# The cells keep their instances. Their LEF views are emptied and then filled
# from the kit's GDS by name; the vias of the DEF stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for threshold in ("R", "L", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{threshold}_220121a.gds"))

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)

# ---- checks ---------------------------------------------------------------

# The kit ships no layout of the fakeram macros, so they stay black boxes.
errors = 0
for cell in merged.each_cell():
    if cell.name == design:
        continue
    if cell.is_empty() and not re.match(r"fakeram", cell.name):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is not placed")
        errors += 1

if errors:
    sys.exit(1)

merged.write(os.environ["GDS_OUT"])
print(f"gds: {os.environ['GDS_OUT']} written, {merged.cells()} cells")
