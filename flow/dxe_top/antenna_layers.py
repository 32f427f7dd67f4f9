# ============================================================
# antenna_layers.py    Antenna ratios with diffusion counted by layer
# ============================================================

# openroad -python -no_init -exit flow/dxe_top/antenna_layers.py
#   environment: ODB (routed database), OUT (result file),
#                BLOCKS (CELL=ODB of each hardened partition, routed),
#                FLAG (ratio from which a gate is listed for a diode),
#                LIST (ratio from which a gate is written out)
#
# The kit's antenna deck counts a driver or diode on a net as soon as any
# metal joins it, so the gates whose wire reaches the driver only
# through a higher metal pass there, and the router's check passes them
# too. This script follows the stricter reading: layer by layer from
# Metal1 up, the metal of each layer is counted against the gates that
# the metal up to that layer joins, unless that same metal also joins
# diffusion (an output pin or a diode). A gate's ratio is the sum over
# the layers. It reads the routed wires of the database: segments as
# drawn rectangles (so overlaps at bends count twice, on the safe
# side), vias as their enclosure boxes, pins as their shapes. An input
# of a log SRAM counts its gate area and the metal behind the pin as its
# LEF states them (ANTENNAGATEAREA, ANTENNAPARTIALMETALAREA); a
# partition's pin counts the partition's own net behind it, from its
# routed database (BLOCKS); without that database, a partition's input
# counts no gate and its output no diffusion.
#
# The result lists each gate at or above LIST, worst first, with the
# layer at which its sum first passed FLAG; gates at or above FLAG are
# marked 'flag'. The last line is the summary
#   nets N gates G flagged F worst R

import os
import sys
from collections import defaultdict

import odb

LEVELS = {"Metal1": 1, "Metal2": 2, "Metal3": 3, "Metal4": 4, "Metal5": 5,
          "TopMetal1": 6, "TopMetal2": 7}
NAMES = {level: name for name, level in LEVELS.items()}
DIODE_MASTER = "sg13g2_antennanp"
DIFF_LIMIT = 0.16   # um2 of diffusion that the deck counts as a diode
BUCKET = 5000       # dbu, grid of the overlap search

odb_path = os.environ["ODB"]
out_path = os.environ["OUT"]
flag = float(os.environ.get("FLAG", "180"))
listed = float(os.environ.get("LIST", "150"))

db = odb.dbDatabase.create()
odb.read_db(db, odb_path)

# routed databases of the hardened partitions, CELL=ODB separated by
# spaces: their nets behind each pin are added to the top's
partitions = {}
for entry in os.environ.get("BLOCKS", "").split():
    cell, path = entry.split("=", 1)
    partition_db = odb.dbDatabase.create()
    odb.read_db(partition_db, path)
    partitions[cell] = partition_db.getChip().getBlock()
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
area_unit = float(dbu * dbu)


class Items:
    """Shapes of one net, with union-find and an overlap grid per layer."""

    def __init__(self):
        self.parent = []
        self.grid = defaultdict(list)   # (level, gx, gy) -> item ids
        self.boxes = []                 # (level, x0, y0, x1, y1) per box

    def find(self, a):
        parent = self.parent
        while parent[a] != a:
            parent[a] = parent[parent[a]]
            a = parent[a]
        return a

    def union(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a != b:
            self.parent[a] = b

    def new(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def place(self, item, level, x0, y0, x1, y1):
        """Join item to every box on level that touches the rectangle."""
        gx0, gx1 = x0 // BUCKET, x1 // BUCKET
        gy0, gy1 = y0 // BUCKET, y1 // BUCKET
        seen = set()
        for gx in range(gx0, gx1 + 1):
            for gy in range(gy0, gy1 + 1):
                cell = self.grid[(level, gx, gy)]
                for other, (ox0, oy0, ox1, oy1) in cell:
                    if other in seen:
                        continue
                    if ox0 <= x1 and x0 <= ox1 and oy0 <= y1 and y0 <= oy1:
                        seen.add(other)
                        self.union(item, other)
                cell.append((item, (x0, y0, x1, y1)))


def pin_area(model_list):
    return sum(area for area, layer in model_list)


# ANTENNAPARTIALMETALAREA of each macro input, read from the macro's
# LEF in the kit (the database keeps it but gives no reader for it)
partial_metal = {}


def macro_partial_metal(master):
    name = master.getName()
    if name not in partial_metal:
        table = {}
        lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef", name + ".lef")
        if os.path.exists(lef):
            pin = None
            with open(lef) as text:
                for line in text:
                    words = line.split()
                    if len(words) >= 2 and words[0] == "PIN":
                        pin = words[1]
                    elif len(words) >= 2 and words[0] == "ANTENNAPARTIALMETALAREA" and pin:
                        table[pin] = table.get(pin, 0.0) + float(words[1])
            if not table:
                sys.exit(f"antenna_layers: {lef} gives no ANTENNAPARTIALMETALAREA")
        partial_metal[name] = table
    return partial_metal[name]


ORIENTS = {"R0": (1, 1), "MX": (1, -1), "MY": (-1, 1), "R180": (-1, -1)}


def placement(inst):
    """(sign x, sign y, origin x, origin y) of a partition instance."""
    orient = inst.getOrient()
    if orient not in ORIENTS:
        sys.exit(f"antenna_layers: {inst.getName()} is placed {orient}, which this script does not turn")
    ox, oy = inst.getOrigin()
    return (*ORIENTS[orient], ox, oy)


def moved(transform, x0, y0, x1, y1):
    """A rectangle in the top's coordinates."""
    if transform is None:
        return x0, y0, x1, y1
    sx, sy, ox, oy = transform
    xa, xb = sorted((ox + sx * x0, ox + sx * x1))
    ya, yb = sorted((oy + sy * y0, oy + sy * y1))
    return xa, ya, xb, yb


def net_shapes(net, transform=None):
    """Segments [(level, x0, y0, x1, y1)] and vias [(bottom, top, box)]."""
    segments = []
    vias = []
    wire = net.getWire()
    if wire is None:
        return segments, vias
    it = odb.dbWirePathItr()
    it.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while it.getNextPath(path):
        while it.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                bottom = LEVELS.get(via.getBottomLayer().getName())
                top = LEVELS.get(via.getTopLayer().getName())
                if bottom is None or top is None:
                    continue
                vias.append((bottom, top, moved(transform, shape.xMin(), shape.yMin(),
                                                shape.xMax(), shape.yMax())))
            else:
                level = LEVELS.get(piece.layer.getName())
                if level is None:
                    continue
                segments.append((level, *moved(transform, shape.xMin(), shape.yMin(),
                                                shape.xMax(), shape.yMax())))
    return segments, vias


def pin_terms(net, transform=None, prefix="", inner=None):
    """Pins as (name, level, boxes, gate um2, diffusion um2, metal um2 behind the pin).

    A pin of a partition whose routed database is given is a plain
    shape; the partition's net behind it is added to inner."""
    pins = []
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        inst = iterm.getInst()
        master = mterm.getMaster()
        boxes = []
        for layer, rect in iterm.getGeometries():
            level = LEVELS.get(layer.getName())
            if level is not None:
                boxes.append((level, *moved(transform, rect.xMin(), rect.yMin(),
                                            rect.xMax(), rect.yMax())))
        if not boxes:
            continue
        level = min(box[0] for box in boxes)
        name = f"{prefix}{inst.getName()}/{mterm.getName()}"
        gate = diff = metal = 0.0
        if master.getName() in partitions and inner is not None:
            inner_net = partitions[master.getName()].findBTerm(mterm.getName())
            inner_net = inner_net.getNet() if inner_net else None
            if inner_net is None:
                sys.exit(f"antenna_layers: {master.getName()} has no net at pin {mterm.getName()}")
            inner.append((inner_net, placement(inst), inst.getName() + "/"))
            pins.append((name, level, boxes, 0.0, 0.0, 0.0))
            continue
        if master.getName() == DIODE_MASTER or (iterm.isOutputSignal() and not master.isBlock()):
            # any contacted active counts; the LEF's figure where given
            diff = max(pin_area(mterm.getDiffArea()), 1.0)
        elif iterm.isOutputSignal():
            # a macro's driver counts at its pin only where the LEF
            # states its diffusion there (the SRAMs do); the partition's
            # abstract does not, and its own wire may reach the pin
            # from a higher metal
            diff = pin_area(mterm.getDiffArea())
        elif iterm.isInputSignal():
            if mterm.hasDefaultAntennaModel():
                gate = pin_area(mterm.getDefaultAntennaModel().getGateArea())
            if master.isBlock():
                metal = macro_partial_metal(master).get(mterm.getName(), 0.0)
            else:
                # the pin's own Metal1, as the deck sees it
                metal = sum((b[3] - b[1]) * (b[4] - b[2]) for b in boxes if b[0] == 1) / area_unit
        pins.append((name, level, boxes, gate, diff, metal))
    return pins


def analyse(net):
    segments, vias = net_shapes(net)
    inner = []
    pins = pin_terms(net, inner=inner)
    # the partitions' nets behind their pins, flattened
    for inner_net, transform, prefix in inner:
        more_segments, more_vias = net_shapes(inner_net, transform)
        segments += more_segments
        vias += more_vias
        pins += pin_terms(inner_net, transform, prefix)
    gates = [p for p in pins if p[3] > 0]
    if not gates or not segments:
        return []
    # No gate can reach the flag when all the net's metal over its
    # smallest gate stays under it.
    total = sum((s[3] - s[1]) * (s[4] - s[2]) for s in segments) / area_unit
    total += sum(p[5] for p in pins)
    if total / min(p[3] for p in gates) < listed:
        return []

    items = Items()
    by_level = defaultdict(list)
    for segment in segments:
        by_level[segment[0]].append(("segment", segment))
    for via in vias:
        by_level[via[1]].append(("via", via))
    pin_items = []
    for pin in pins:
        by_level[pin[1]].append(("pin", pin))

    sums = defaultdict(float)    # gate pin name -> running ratio
    first = {}                   # gate pin name -> level where it passed the flag
    layer_area = {}              # item -> (level, um2) of metal
    for level in range(1, 8):
        for kind, thing in by_level.get(level, []):
            item = items.new()
            if kind == "segment":
                _, x0, y0, x1, y1 = thing
                items.place(item, level, x0, y0, x1, y1)
                layer_area[item] = (level, (x1 - x0) * (y1 - y0) / area_unit)
            elif kind == "via":
                bottom, top, (x0, y0, x1, y1) = thing
                items.place(item, bottom, x0, y0, x1, y1)
                items.place(item, top, x0, y0, x1, y1)
            else:
                name, pin_level, boxes, gate, diff, metal = thing
                for box in boxes:
                    items.place(item, box[0], box[1], box[2], box[3], box[4])
                pin_items.append((item, thing))
                if metal > 0:
                    layer_area[item] = (pin_level, metal)
        # the deck's ratio of this layer, per component of the metal up
        # to this layer
        area = defaultdict(float)
        gate_sum = defaultdict(float)
        diff_sum = defaultdict(float)
        for item, (item_level, value) in layer_area.items():
            if item_level == level:
                area[items.find(item)] += value
        for item, pin in pin_items:
            root = items.find(item)
            gate_sum[root] += pin[3]
            diff_sum[root] += pin[4]
        for item, pin in pin_items:
            if pin[3] <= 0:
                continue
            root = items.find(item)
            if diff_sum[root] > DIFF_LIMIT or area[root] == 0:
                continue
            sums[pin[0]] += area[root] / gate_sum[root]
            if sums[pin[0]] >= flag and pin[0] not in first:
                first[pin[0]] = level
    return [(value, name, first.get(name)) for name, value in sums.items()]


results = []
nets = 0
for net in block.getNets():
    if net.isSpecial() or net.getSigType() != "SIGNAL":
        continue
    nets += 1
    for value, name, level in analyse(net):
        if value >= listed:
            results.append((value, name, net.getName(), level))

results.sort(reverse=True)
flagged = [r for r in results if r[0] >= flag]
with open(out_path, "w") as out:
    out.write(f"# antenna_layers.py on {odb_path}: gates at or above {listed:g}, "
              f"flag at {flag:g}\n")
    for value, name, net_name, level in results:
        mark = "flag" if value >= flag else "list"
        where = NAMES[level] if level else "-"
        out.write(f"{mark} {value:8.1f} {where:9} {name} {net_name}\n")
    worst = results[0][0] if results else 0.0
    out.write(f"nets {nets} gates {len(results)} flagged {len(flagged)} worst {worst:.1f}\n")
print(f"antenna_layers: {nets} nets, {len(results)} gates at or above {listed:g}, "
      f"{len(flagged)} at or above {flag:g}, worst {results[0][0] if results else 0:.1f}")
