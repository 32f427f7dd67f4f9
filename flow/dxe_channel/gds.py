# ============================================================
# gds.py    Channel partition GDS from the final DEF
# ============================================================

# klayout -b -r gds.py -rd in_def=DEF -rd out=GDS -rd tech=LYT -rd cells=GDS -rd macros=GDS
#   -rd abstract=LEF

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
# Fill
# ------------------------------------------------------------

top = final.cell(top_name)
dbu = final.dbu
die = top.bbox()
edge_margin = 2.0
inside = pya.Region(die).sized(-round(edge_margin / dbu))

# The top routes wherever the partition's abstract has no obstruction,
# which leaves strips along the outline open on every layer. Fill stays
# inside each layer's obstruction, 0.5 um back from its edge.
layer_numbers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
                 "TopMetal1": 126, "TopMetal2": 134}
with open(abstract) as lef_file:
    lef_text = lef_file.read()
obstruction_text = re.search(r"^\s*OBS\b(.*?)^\s*END\b", lef_text, re.M | re.S)
if obstruction_text is None:
    print(f"[ERROR] no OBS section in {abstract}")
    sys.exit(1)
obstructed = {}
layer_name = None
for line in obstruction_text.group(1).splitlines():
    words = line.replace(";", " ").split()
    if not words:
        continue
    if words[0] == "LAYER":
        layer_name = words[1]
    elif words[0] == "RECT" and layer_name in layer_numbers:
        x0, y0, x1, y1 = (round(float(value) / dbu) for value in words[1:5])
        obstructed.setdefault(layer_numbers[layer_name], pya.Region()).insert(pya.Box(x0, y0, x1, y1))
    elif words[0] != "RECT":
        print(f"[ERROR] unread line in the abstract's OBS: {line.strip()}")
        sys.exit(1)


def fill_area(layer_number):
    """Where the top's router can't reach on this layer."""
    return obstructed.get(layer_number, pya.Region()).merged().sized(-round(0.5 / dbu))


srams = [cell.cell_index() for cell in final.each_cell() if cell.name.startswith("RM_IHPSG13_")]
sram_boxes = pya.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith("RM_IHPSG13_") and not instance.cell.is_empty():
        sram_boxes.insert(instance.bbox())


def grid(value):
    """Microns to database units on the 5 nm drawing grid."""
    return int(round(value / dbu / 5.0)) * 5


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


def tiles(region, layer_number, sizes, space):
    """Rectangles on the filler datatype, the largest first, each size
    in what the larger ones left, all space apart. Without a common
    origin each free polygon gets its own raster, which fills the narrow
    gaps between wires that one raster misses."""
    layer = final.layer(layer_number, 22)
    holder = final.create_cell("fill_holder")
    half = grid(space / 2)
    for width, height in sizes:
        cell = final.create_cell(f"fill_{layer_number}_{grid(width)}_{grid(height)}")
        cell.shapes(layer).insert(pya.Box(0, 0, grid(width), grid(height)))
        footprint = pya.Box(-half, -half, grid(width) + half, grid(height) + half)
        left = pya.Region()
        holder.fill_region(region, cell.cell_index(), footprint, None, left,
                           pya.Vector(0, 0), None, pya.Box())
        region = left
    placed = pya.Region()
    placed.insert(holder.begin_shapes_rec(layer))
    final.prune_cell(holder.cell_index(), -1)
    return placed


def rectangles(width, height, x_pitch, y_pitch, y_origin):
    found = pya.Region()
    x_size, y_size = grid(width), grid(height)
    for x in range(die.left, die.right - x_size, grid(x_pitch)):
        for y in range(die.bottom + grid(y_origin), die.top - y_size, grid(y_pitch)):
            found.insert(pya.Box(x, y, x + x_size, y + y_size))
    return found


# Metal1 sits between the rails, so its rectangles follow the rows.
# Metal1 to Metal4 stay off the SRAMs, whose arrays fill those layers
# already. Over the SRAMs Metal5 is kept sparse, so that the SRAM
# column stays below the local limit of 75%.
row_origin = 11.34 + 3.78 / 2 - 0.8
metal1 = rectangles(2.0, 1.6, 2.6, 3.78, row_origin).inside(inside & fill_area(8))
metal1 = metal1.not_interacting(shapes_of(8).sized(grid(0.5)) + sram_boxes.sized(grid(0.5)))
top.shapes(final.layer(8, 22)).insert(metal1)
print(f"[INFO] fill 8/22: {metal1.count()} shapes")

# Bars along each layer's routing direction fill the gaps between
# wires that squares miss.
square = [(3.0, 3.0), (1.5, 1.5)]
upright = square + [(1.0, 4.0), (1.0, 2.0), (1.0, 1.0)]
flat = square + [(4.0, 1.0), (2.0, 1.0), (1.0, 1.0)]
# A fill shape stands 0.42 um from any wire (MxFil.c): the keep-out
# plus half the spacing of the fill's own footprint.
metal_fill = [
    # layer  sizes         space  keep-out  where
    (10,     upright,      0.42,  0.25,     "cells"),
    (30,     flat,         0.42,  0.25,     "cells"),
    (50,     upright,      0.42,  0.25,     "cells"),
    (67,     flat,         0.42,  0.25,     "cells"),
    (67,     [(2.0, 2.0)], 1.0,   0.5,      "srams"),
    (126,    [(7.0, 7.0)], 3.5,   1.5,      "all"),
]
# The routing fill keeps 7 um from the outline. The routed abstract
# leaves the strip along the edge open to the top's router (6.095 um on
# the west side), and the top's TopMetal1 reaches about 1 um inside the
# outline: fill in that strip stood within 0.42 um of the top's wires and
# 3 um of its TopMetal1 (M2Fil.c to M4Fil.c and TM1Fil.c at the top,
# run 017).
routing_edge = 7.0
routing_inside = pya.Region(die).sized(-grid(routing_edge))
for layer_number, sizes, space, keep_out, where in metal_fill:
    blocked = shapes_of(layer_number)
    filled = final.find_layer(layer_number, 22)
    if filled is not None:
        blocked.insert(top.shapes(filled))
    region = (routing_inside & fill_area(layer_number)) - blocked.sized(grid(keep_out))
    if where == "cells":
        region -= sram_boxes.sized(grid(0.5))
    elif where == "srams":
        region &= sram_boxes
    placed = tiles(region, layer_number, sizes, space)
    top.shapes(final.layer(layer_number, 22)).insert(placed)
    print(f"[INFO] fill {layer_number}/22 over the {where}: {placed.count()} shapes")

# Active fill only where no cell stands, at the SRAMs' keep-outs and
# the die edge, clear of the cells' poly and n-well. Poly needs no
# fill.
occupied = pya.Region()
for instance in top.each_inst():
    if not instance.cell.name.startswith("VIA_"):
        occupied.insert(instance.bbox())
open_area = pya.Region(die).sized(-grid(1.0)) - occupied.sized(grid(1.4))
active = tiles(open_area, 1, [(3.4, 3.4), (2.0, 2.0), (1.0, 1.0)], 0.45)
top.shapes(final.layer(1, 22)).insert(active)
print(f"[INFO] fill 1/22: {active.count()} shapes")

final.write(out)
print(f"[INFO] wrote {out}, top cell {top_name}, {errors} errors")
sys.exit(1 if errors else 0)
