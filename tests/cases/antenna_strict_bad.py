# ============================================================
# antenna_strict_bad.py    Gates on long wires for the antenna check
# ============================================================

# Writes a GDS with three inverters from the kit's cell library, each
# input on a Metal2 wire of its own:
#   wire_plain   ratio about 410, no diode                 must fail
#   wire_late    ratio about 410, diode joined by Metal3   must fail
#   wire_note    ratio about 210, no diode                 a note only
# The kit's own deck passes wire_late, since the diode is on the net
# once Metal3 is counted. The cells are read from $PDK_ROOT at run time.

import os
import sys

import klayout.db as db

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELLS    = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
TOP      = "antenna_strict_bad"

ACTIV, GATPOLY          = (1, 0), (5, 0)
METAL1, VIA1, METAL2    = (8, 0), (19, 0), (10, 0)
VIA2, METAL3            = (29, 0), (30, 0)
WIRE_WIDTH              = 0.5
ROW_PITCH               = 20.0

output = sys.argv[1]

library = db.Layout()
library.read(CELLS)
layout = db.Layout()
layout.dbu = library.dbu
top = layout.create_cell(TOP)


def cell_copy(name):
    source = library.cell(name)
    copy = layout.create_cell(name)
    copy.copy_tree(source)
    return copy


inverter = cell_copy("sg13g2_inv_1")
diode    = cell_copy("sg13g2_antennanp")


def layer(pair):
    return layout.layer(*pair)


def box(pair, left, bottom, right, top_edge):
    top.shapes(layer(pair)).insert(db.DBox(left, bottom, right, top_edge))


# ------------------------------------------------------------
# Gate area and input pin of the inverter
# ------------------------------------------------------------

gate = (db.Region(inverter.begin_shapes_rec(inverter.layout().layer(*GATPOLY)))
        & db.Region(inverter.begin_shapes_rec(inverter.layout().layer(*ACTIV))))
gate_area = gate.area() * layout.dbu ** 2
pin_via  = (0.37, 1.59, 0.56, 1.78)
pin_area = 0.315 * 0.33


def wire_length(ratio):
    return (ratio * gate_area - pin_area) / WIRE_WIDTH


# ------------------------------------------------------------
# Rows
# ------------------------------------------------------------

def inverter_row(row, ratio):
    y = row * ROW_PITCH
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0.0, y)))
    left, bottom, right, top_edge = pin_via
    box(VIA1, left, bottom + y, right, top_edge + y)
    length = wire_length(ratio)
    box(METAL2, left - 0.07, bottom + y - 0.08, left - 0.07 + length, bottom + y - 0.08 + WIRE_WIDTH)
    return y, left - 0.07 + length


inverter_row(0, 410.0)

# The diode sits past the wire's far end, and its pin reaches the wire
# only through a Metal3 bridge.
y, wire_end = inverter_row(1, 410.0)
diode_x = wire_end + 4.0
top.insert(db.DCellInstArray(diode.cell_index(), db.DTrans(diode_x, y)))
box(VIA1, diode_x + 0.41, y + 1.6, diode_x + 0.60, y + 1.79)
box(METAL2, diode_x + 0.33, y + 1.52, diode_x + 0.68, y + 1.87)
box(VIA2, diode_x + 0.41, y + 1.6, diode_x + 0.60, y + 1.79)
box(VIA2, wire_end - 0.4, y + 1.6, wire_end - 0.21, y + 1.79)
box(METAL3, wire_end - 0.48, y + 1.52, diode_x + 0.68, y + 1.87)

inverter_row(2, 210.0)

layout.write(output)
print(f"{TOP}: gate area {gate_area:.4f} um2, written to {output}")
