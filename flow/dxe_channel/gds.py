# ============================================================
# gds.py    Channel partition GDS from the final DEF
# ============================================================

# klayout -b -r gds.py -rd in_def=DEF -rd out=GDS -rd tech=LYT -rd cells=GDS -rd macros=GDS

import os
import re
import sys

import pya

platform = os.path.dirname(os.path.abspath(tech))
sram_root = os.path.dirname(os.path.dirname(os.path.abspath(macros)))
lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
]
lef_files += [os.path.join(sram_root, "lef", os.path.basename(path)[:-4] + ".lef")
              for path in macros.split()]

# ------------------------------------------------------------
# DEF with absolute LEF paths
# ------------------------------------------------------------

# The .lyt names its LEFs relative to the DEF's folder. Absolute
# paths set here keep the vias wherever the DEF lies.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top_name = layout.top_cell().name
top_index = layout.top_cell().cell_index()

# ------------------------------------------------------------
# Cell and macro layouts
# ------------------------------------------------------------

for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in [cells] + macros.split():
    layout.read(path)

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top_name).copy_tree(layout.cell(top_name))

# The SRAM views carry empty bit-cell placeholders.
allowed_empty = re.compile(
    r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1

# ------------------------------------------------------------
# Metal fill
# ------------------------------------------------------------

# Rectangles on the filler datatype in the top cell, where no shape
# of the same layer lies within the keep-out. Metal1 to Metal4 stay
# off the SRAMs, whose arrays fill those layers already. Metal1 fill
# sits between the rails, so its grid follows the rows.
row_origin = 11.34 + 3.78 / 2 - 0.8
fill_layers = [
    # layer  width  height  x pitch  y pitch  y origin    keep-out  over SRAM
    (8,      2.0,   1.6,    2.6,     3.78,    row_origin, 0.5,      False),
    (10,     2.0,   2.0,    3.0,     3.0,     0.0,        0.6,      False),
    (30,     2.0,   2.0,    3.0,     3.0,     0.0,        0.6,      False),
    (50,     2.0,   2.0,    3.0,     3.0,     0.0,        0.6,      False),
    (67,     2.0,   2.0,    3.0,     3.0,     0.0,        0.6,      True),
    (126,    7.0,   7.0,    10.5,    10.5,    0.0,        3.2,      True),
]
edge_margin = 2.0

top = final.cell(top_name)
dbu = final.dbu
die = top.bbox()
srams = [cell.cell_index() for cell in final.each_cell() if cell.name.startswith("RM_IHPSG13_")]
sram_boxes = pya.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith("RM_IHPSG13_") and not instance.cell.is_empty():
        sram_boxes.insert(instance.bbox())
inside = pya.Region(die).sized(-int(edge_margin / dbu))


def shapes_of(layer_number):
    found = pya.Region()
    for datatype in (0, 2):
        index = final.find_layer(layer_number, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_cells(srams)
        found.insert(shapes)
    return found


def rectangles(width, height, x_pitch, y_pitch, y_origin):
    grid = pya.Region()
    x_size, y_size = int(width / dbu), int(height / dbu)
    x_step, y_step = int(round(x_pitch / dbu)), int(round(y_pitch / dbu))
    for x in range(die.left, die.right - x_size, x_step):
        for y in range(die.bottom + int(round(y_origin / dbu)), die.top - y_size, y_step):
            grid.insert(pya.Box(x, y, x + x_size, y + y_size))
    return grid


for layer_number, width, height, x_pitch, y_pitch, y_origin, keep_out, over_sram in fill_layers:
    blocked = shapes_of(layer_number).sized(int(keep_out / dbu))
    if not over_sram:
        blocked += sram_boxes.sized(int(keep_out / dbu))
    candidates = rectangles(width, height, x_pitch, y_pitch, y_origin).inside(inside)
    placed = candidates.not_interacting(blocked)
    top.shapes(final.layer(layer_number, 22)).insert(placed)
    print(f"[INFO] fill {layer_number}/22: {placed.count()} shapes")

# ------------------------------------------------------------
# Active and poly fill
# ------------------------------------------------------------

# Only where no cell stands: the blocked column's channels, the strip
# above the SRAMs and the corridor. Poly bars sit in the gaps between
# the active squares, so that no fill forms a gate.
cell_keep_out = 1.7
occupied = pya.Region()
for instance in top.each_inst():
    if not instance.cell.name.startswith("VIA_"):
        occupied.insert(instance.bbox())
occupied.merge()
open_area = inside - occupied.sized(int(cell_keep_out / dbu))
active = rectangles(3.4, 3.4, 5.0, 5.0, 0.0).inside(open_area)
poly = rectangles(0.8, 3.4, 5.0, 5.0, 0.0).moved(int(3.8 / dbu), 0).inside(open_area)
top.shapes(final.layer(1, 22)).insert(active)
top.shapes(final.layer(5, 22)).insert(poly)
print(f"[INFO] fill 1/22: {active.count()} shapes, 5/22: {poly.count()} shapes")

final.write(out)
print(f"[INFO] wrote {out}, top cell {top_name}, {errors} errors")
sys.exit(1 if errors else 0)
