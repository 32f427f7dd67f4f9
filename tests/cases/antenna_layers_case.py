# ============================================================
# antenna_layers_case.py    Routed rows for the antenna stage's reading
# ============================================================

# openroad -python -no_init -exit tests/cases/antenna_layers_case.py
#   environment: OUT (database to write)
#
# Writes a database of four rows. In each, an sg13g2_inv_1 drives the
# input of another 500 um away over a Metal2 wire (a ratio of about
# 414 on the gate area of 0.2418 um2):
#   row_plain   the driver joins the wire only through Metal3   flagged
#   row_joined  the driver joins the wire on Metal2             not flagged
#   row_late    as row_plain, with a diode beside the gate that
#               joins the wire only through Metal3              flagged
#   row_early   as row_plain, with a diode beside the gate that
#               joins the wire on Metal2                        not flagged
# The kit's cell and technology LEFs are read from the flow's platform
# at run time. make check-antenna-layers-bad reads the database with
# flow/dxe_top/antenna_layers.py and requires exactly the two rows.

import os

import odb
from openroad import Tech

platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef")
tech = Tech()
tech.readLef(os.path.join(platform, "sg13g2_tech.lef"))
tech.readLef(os.path.join(platform, "sg13g2_stdcell.lef"))
db = tech.getDB()
dbtech = db.getTech()

chip = odb.dbChip.create(db, dbtech)
block = odb.dbBlock.create(chip, "antenna_layers_case")
UM = block.getDbUnitsPerMicron()
block.setDieArea(odb.Rect(0, 0, 600 * UM, 100 * UM))

inverter = db.findMaster("sg13g2_inv_1")
diode = db.findMaster("sg13g2_antennanp")
metal1 = dbtech.findLayer("Metal1")
metal2 = dbtech.findLayer("Metal2")
via1 = dbtech.findVia("Via1_YY")
via2 = dbtech.findVia("Via2_YX")

GATE_X = 510.0       # um, the driven inverter's origin
LENGTH = 500.0       # um of Metal2 between the gate and the driver's side


def um(value):
    return int(round(value * UM))


def place(master, name, x, y):
    inst = odb.dbInst.create(block, master, name)
    inst.setLocation(um(x), um(y))
    inst.setPlacementStatus("PLACED")
    return inst


def pin_centre(inst, term):
    ok, x, y = inst.findITerm(term).getAvgXY()
    return x, y


def row(name, y, diode_mode=None, driver_on_metal2=False):
    driver = place(inverter, f"{name}_driver", 0.0, y)
    gate = place(inverter, f"{name}_gate", GATE_X, y)
    net = odb.dbNet.create(block, f"{name}_net")
    driver.findITerm("Y").connect(net)
    gate.findITerm("A").connect(net)
    dx, dy = pin_centre(driver, "Y")
    gx, gy = pin_centre(gate, "A")
    track = gy                        # the Metal2 wire's y
    west = gx - um(LENGTH)            # its west end

    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    # gate pin up to Metal2, then the long Metal2 wire west
    encoder.newPath(metal1, "ROUTED")
    encoder.addPoint(gx, gy)
    encoder.addTechVia(via1)
    encoder.addPoint(gx, track)
    encoder.addPoint(west, track)
    if driver_on_metal2:
        # on to the driver on Metal2, and down to its pin
        encoder.addPoint(dx, track)
        encoder.addPoint(dx, dy)
        encoder.addTechVia(via1)
    else:
        # up to Metal3, over to the driver, down to its pin
        encoder.addTechVia(via2)
        encoder.addPoint(dx, track)
        encoder.addTechVia(via2)
        encoder.addPoint(dx, dy)
        encoder.addTechVia(via1)
    if diode_mode:
        cell = place(diode, f"{name}_diode", GATE_X + 4.0, y)
        cell.findITerm("A").connect(net)
        ax, ay = pin_centre(cell, "A")
        encoder.newPath(metal1, "ROUTED")
        encoder.addPoint(ax, ay)
        encoder.addTechVia(via1)
        encoder.addPoint(ax, track)
        if diode_mode == "metal2":
            encoder.addPoint(gx, track)
        else:
            encoder.addTechVia(via2)
            encoder.addPoint(gx, track)
            encoder.addTechVia(via2)
    encoder.end()


row("row_plain", 0.0)
row("row_joined", 20.0, driver_on_metal2=True)
row("row_late", 40.0, diode_mode="metal3")
row("row_early", 60.0, diode_mode="metal2")

odb.write_db(db, os.environ["OUT"])
print(f"antenna_layers_case: wrote {os.environ['OUT']}")
