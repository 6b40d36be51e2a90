# ============================================================================
# merge_gds.py : stream a final DEF with the cells' layout
# ============================================================================

import glob
import os
import sys

import klayout.db as db

# ----------------------------------------------------------------------------
# Technology and LEF views
# ----------------------------------------------------------------------------

platform = os.path.abspath(platform)
technology = db.Technology()
technology.load(layers)
options = technology.load_layout_options
options.lefdef_config.lef_files = (
    [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    + sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    + [line.strip() for line in open(macro_lefs) if line.strip()]
)
options.lefdef_config.read_lef_with_def = False

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Cell layout
# ----------------------------------------------------------------------------

library = db.Layout()
for path in cells.split():
    library.read(path)
library_cells = {cell.name: cell for cell in library.each_cell()}

emptied = []
unknown = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    source = library_cells.get(cell.name)
    if source is not None:
        cell.clear()
        cell.copy_tree(source)
    elif cell.name.startswith("fakeram7_"):
        cell.clear()
        emptied.append(cell.name)
    elif "via" not in cell.name.lower():
        unknown.append(cell.name)

# Only the staging SRAM may stay without layout.
if unknown:
    sys.exit(f"no layout for cells: {' '.join(sorted(unknown)[:10])}")
for name in sorted(emptied):
    print(f"empty cell {name}")

# The output is written under a temporary name, so its format is given.
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
# No time stamps, so that a rebuild of the same layout gives the same file
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
print(f"wrote {out}: top {top.name}, {top.child_instances()} instances")
