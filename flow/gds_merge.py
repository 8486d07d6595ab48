# GDS merge of the final layout
#
# Run as: klayout -zz -r flow/gds_merge.py -rd platform=DIR -rd def_file=FILE
#   -rd top=NAME -rd allow_empty=REGEX -rd out=FILE

import os
import re
import sys

import pya

lef_dir = os.path.join(platform, "lef")
cell_lefs = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_64x64.lef",
]
cell_gds = [
    os.path.join(platform, "gds", "asap7sc7p5t_28_L_220121a.gds"),
    os.path.join(platform, "gds", "asap7sc7p5t_28_SL_220121a.gds"),
]

# Read the DEF with the kit's layer map
# The LEF paths are given in full, because the technology file counts its own
# from the DEF's folder and would silently lose the vias.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(lef_dir, name) for name in cell_lefs]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
print(f"gds: read {len(list(layout.each_cell()))} cells from the DEF")

# Replace the LEF views of the cells by their layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for name in cell_gds:
    layout.read(name)

# Copy the pins onto the drawing layers of their metal
# The DEF reader puts the block's pin shapes on the pin purpose only, so
# without this the metal under each pin is missing from the layout.
copied = 0
for level in range(1, 10):
    pin_layer = layout.find_layer(level * 10, 251)
    if pin_layer is None:
        continue
    metal_layer = layout.layer(level * 10, 0)
    shapes = top_cell.shapes(pin_layer)
    copied += shapes.size()
    top_cell.shapes(metal_layer).insert(shapes)
print(f"gds: copied {copied} pin shapes onto their metal")

# Keep only the cells under the top
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top)
result_top.copy_tree(top_cell)

# Check that every cell has a layout
allowed = re.compile(allow_empty)
missing = []
for cell in result.each_cell():
    if cell.cell_index() == result_top.cell_index() or not cell.is_empty():
        continue
    if allowed.fullmatch(cell.name):
        print(f"gds: {cell.name} has no layout and stays empty")
    else:
        missing.append(cell.name)
if missing:
    print(f"gds: no layout for {' '.join(sorted(missing))}")
    sys.exit(1)

result.write(out)
print(f"gds: wrote {out}")
