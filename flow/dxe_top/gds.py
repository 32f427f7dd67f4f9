# ============================================================
# gds.py    dxe_top GDS with partitions, SRAMs and fill
# ============================================================

# klayout -b -r gds.py -rd in_def=DEF -rd out=GDS -rd tech=LYT -rd cells=GDS
#   -rd macros=GDS -rd partition=GDS -rd partition_lef=LEF

import os
import re
import sys

import pya

platform = os.path.dirname(os.path.abspath(tech))
sram_root = os.path.dirname(os.path.dirname(os.path.abspath(macros)))
lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.abspath(partition_lef),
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
# Partition, cell and macro layouts
# ------------------------------------------------------------

# Every cell that the DEF places is emptied and marked a ghost cell,
# and each GDS is read so that only ghost cells take its content. A
# standard cell that both the partition and the top use is then read
# once, and the partition's own vias and fill keep their names.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True
keep_first = pya.LoadLayoutOptions()
keep_first.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell

# A via of the top and one of the partition with the same name must
# be the same via, since the partition's instances take the top's.
partition_layout = pya.Layout()
partition_layout.read(partition)
errors = 0
for cell in partition_layout.each_cell():
    if not cell.name.startswith("VIA_") or not layout.has_cell(cell.name):
        continue
    ours = layout.cell(cell.name)
    if ours.bbox() != cell.bbox():
        print(f"[ERROR] via {cell.name} differs between the partition and the top")
        errors += 1

for path in [partition, cells] + macros.split():
    layout.read(path, keep_first)

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top_name).copy_tree(layout.cell(top_name))

# The SRAM views carry empty bit-cell placeholders.
allowed_empty = re.compile(
    r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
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

# The partitions bring their own fill. The top fills the spine, the
# channels and the margins, and only TopMetal2 runs over the
# partitions.
top = final.cell(top_name)
dbu = final.dbu
die = top.bbox()
edge_margin = 2.0
inside = pya.Region(die).sized(-round(edge_margin / dbu))

partition_boxes = pya.Region()
sram_boxes = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name == "dxe_channel":
        partition_boxes.insert(instance.bbox())
    elif name.startswith("RM_IHPSG13_"):
        sram_boxes.insert(instance.bbox())
skipped = [cell.cell_index() for cell in final.each_cell()
           if cell.name.startswith("RM_IHPSG13_") or cell.name == "dxe_channel"]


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
        shapes.unselect_cells(skipped)
        found.insert(shapes)
    return found


def tiles(region, layer_number, sizes, space):
    """Rectangles on the filler datatype, the largest first, each size
    in what the larger ones left, all space apart. Each free polygon gets
    its own raster, as in the partition's fill: with one raster over the
    die, the Metal2 step alone ran over an hour at this size (run 010)."""
    layer = final.layer(layer_number, 22)
    holder = final.create_cell("top_fill_holder")
    half = grid(space / 2)
    for width, height in sizes:
        cell = final.create_cell(f"top_fill_{layer_number}_{grid(width)}_{grid(height)}")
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


outside = inside - partition_boxes.sized(grid(1.0))

# Metal1 sits between the rails, so its rectangles follow the rows,
# which start at the DEF's first row.
with open(in_def) as def_file:
    def_text = def_file.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
first_row = min(float(y) for y in re.findall(r"^ROW \S+ \S+ \S+ (\S+)", def_text, re.M))
row_origin = first_row / units + 3.78 / 2 - 0.8
# Whole rectangles only: one cut at the die margin or a partition's
# keep-out is narrower than Metal1 fill may be (M1Fil.a1).
metal1 = rectangles(2.0, 1.6, 2.6, 3.78, row_origin).inside(outside)
metal1 = metal1.not_interacting(shapes_of(8).sized(grid(0.5)) + sram_boxes.sized(grid(0.5)))
top.shapes(final.layer(8, 22)).insert(metal1)
print(f"[INFO] fill 8/22: {metal1.count()} shapes")

# Bars along each layer's routing direction fill the gaps between
# wires that squares miss. Over the log SRAMs Metal5 is kept sparse,
# and TopMetal2 also covers the partitions.
square = [(3.0, 3.0), (1.5, 1.5)]
upright = square + [(1.0, 4.0), (1.0, 2.0), (1.0, 1.0)]
flat = square + [(4.0, 1.0), (2.0, 1.0), (1.0, 1.0)]
metal_fill = [
    # layer  sizes         space  keep-out  where
    (10,     upright,      0.5,   0.2,      "cells"),
    (30,     flat,         0.5,   0.2,      "cells"),
    (50,     upright,      0.5,   0.2,      "cells"),
    (67,     flat,         0.5,   0.2,      "cells"),
    (67,     [(2.0, 2.0)], 1.0,   0.5,      "srams"),
    (126,    [(7.0, 7.0)], 3.5,   1.5,      "top"),
    (134,    [(7.0, 7.0)], 3.5,   1.5,      "all"),
]
for layer_number, sizes, space, keep_out, where in metal_fill:
    blocked = shapes_of(layer_number)
    if where == "all":
        blocked.insert(top.begin_shapes_rec(final.layer(layer_number, 0)))
    filled = final.find_layer(layer_number, 22)
    if filled is not None:
        blocked.insert(top.shapes(filled))
    region = inside - blocked.sized(grid(keep_out))
    if where == "cells":
        region &= outside
        region -= sram_boxes.sized(grid(0.5))
    elif where == "srams":
        region &= sram_boxes
    elif where == "top":
        region &= outside
    placed = tiles(region, layer_number, sizes, space)
    top.shapes(final.layer(layer_number, 22)).insert(placed)
    print(f"[INFO] fill {layer_number}/22 over {where}: {placed.count()} shapes")

# Active and poly fill only where no cell or macro stands, clear of
# the cells' poly and n-well.
occupied = pya.Region()
for instance in top.each_inst():
    if not instance.cell.name.startswith(("VIA_", "top_fill_")):
        occupied.insert(instance.bbox())
open_area = pya.Region(die).sized(-grid(1.0)) - occupied.sized(grid(1.4))
active = tiles(open_area, 1, [(3.4, 3.4), (2.0, 2.0), (1.0, 1.0)], 0.45)
top.shapes(final.layer(1, 22)).insert(active)
print(f"[INFO] fill 1/22: {active.count()} shapes")

final.write(out)
print(f"[INFO] wrote {out}, top cell {top_name}, {errors} errors")
sys.exit(1 if errors else 0)
