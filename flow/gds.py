# ----------------------------------------------------------------------------
# gds.py : final DEF streamed out with the cells' layouts
# ----------------------------------------------------------------------------
import os
import sys

import klayout.db as db

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
platform_dir = os.environ["PLATFORM_DIR"]
def_file     = os.environ["GDS_DEF"]
gds_file     = os.environ["GDS_OUT"]
top_cell     = os.environ.get("GDS_TOP", "rmm")

tech_lef  = os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")
cell_lefs = [os.path.join(platform_dir, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % tag) for tag in ("L", "SL", "R")]
macro_lef = os.path.join(platform_dir, "lef", "fakeram_256x128.lef")
cell_gds  = [os.path.join(platform_dir, "gds", "asap7sc7p5t_28_%s_220121a.gds" % tag) for tag in ("L", "SL", "R")]

# The SRAM has no layout in the kit, so it stays an empty cell that sign-off
# treats as a black box.
black_boxes = {"fakeram_256x128"}

# ----------------------------------------------------------------------------
# Reader setup
# ----------------------------------------------------------------------------
# The technology file names its LEF relative to the DEF's folder, so every
# LEF is given here by its full path.
technology = db.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef  = options.lefdef_config
lefdef.lef_files             = [tech_lef] + cell_lefs + [macro_lef]
lefdef.read_lef_with_def     = False
lefdef.macro_resolution_mode = 2

cell_layouts = []
for path in cell_gds:
    layout = db.Layout()
    layout.read(path)
    cell_layouts.append(layout)
lefdef.macro_layouts = cell_layouts

# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------
layout = db.Layout()
layout.read(def_file, options)

top = layout.cell(top_cell)
if top is None:
    sys.exit("gds: the DEF holds no cell %s" % top_cell)

missing = []
for index in top.each_child_cell():
    child = layout.cell(index)
    if child.is_empty() and child.name not in black_boxes:
        missing.append(child.name)
if missing:
    sys.exit("gds: no layout for %s" % ", ".join(sorted(missing)))

for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)

layout.write(gds_file)
print("gds: wrote %s with %d cells under %s" % (gds_file, top.child_cells(), top_cell))
