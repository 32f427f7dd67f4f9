#!/usr/bin/env python3
# ============================================================
# spef_pieces.py    Nets that an extraction left in pieces
# ============================================================
#
# Reads a SPEF and joins each net's nodes through its resistors. A net
# whose pins and nodes fall into more than one connected piece is
# listed with the pins of each piece, the piece that holds the driver
# first:
#
#   net spare_175_low pieces 2
#     piece 1 driver: spare_175_tie/L_LO spare_175_1/B1 ...
#     piece 2: spare_175_2/A2 spare_175_2/A1 spare_175_2/B1
#
# A net with no resistor (one lumped node) is whole. The last line is
# "nets N split M". Exit status: 0 when no net is split, 1 when one is,
# 2 when the file cannot be read as SPEF (no net, a section out of
# order, or a resistor line that does not parse).

import sys


def fail(message):
    print(f"spef_pieces: {message}", file=sys.stderr)
    sys.exit(2)


def pin_name(token, names, divider):
    # *123:A -> instance/pin, *45 -> port
    if ":" in token:
        inst, pin = token.rsplit(":", 1)
        return names.get(inst, inst) + divider + pin
    return names.get(token, token)


def split_nets(path):
    names = {}
    nets = 0
    split = []
    section = None
    net = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            key = fields[0]
            if key == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and len(fields) == 2 and key[1:].isdigit():
                names[key] = fields[1]
                continue
            if key == "*D_NET":
                if net is not None:
                    fail(f"line {number}: *D_NET inside net {net['name']}")
                net = {"name": names.get(fields[1], fields[1]), "pins": [],
                       "driver": None, "edges": [], "nodes": set()}
                section = "net"
                continue
            if net is None:
                continue
            if key in ("*CONN", "*CAP", "*RES"):
                section = key
                continue
            if key == "*END":
                nets += 1
                pieces = join(net)
                if len(pieces) > 1:
                    split.append((net, pieces))
                net = None
                section = None
                continue
            if section == "*CONN" and key in ("*I", "*P"):
                if len(fields) < 3:
                    fail(f"line {number}: connection without direction")
                net["pins"].append(fields[1])
                net["nodes"].add(fields[1])
                if fields[2] in ("O", "B") and net["driver"] is None:
                    net["driver"] = fields[1]
                continue
            if section == "*RES":
                if len(fields) != 4:
                    fail(f"line {number}: resistor line does not parse: {line.strip()}")
                try:
                    float(fields[3])
                except ValueError:
                    fail(f"line {number}: resistor value does not parse: {line.strip()}")
                net["edges"].append((fields[1], fields[2]))
                net["nodes"].update(fields[1:3])
    if net is not None:
        fail(f"net {net['name']} has no *END")
    if nets == 0:
        fail(f"{path} holds no net")
    return names, nets, split


def join(net):
    if not net["edges"]:
        return [set(net["nodes"])]
    parent = {node: node for node in net["nodes"]}

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for a, b in net["edges"]:
        parent[root(a)] = root(b)
    pieces = {}
    for node in net["nodes"]:
        pieces.setdefault(root(node), set()).add(node)
    return list(pieces.values())


def main():
    if len(sys.argv) != 2:
        fail("usage: spef_pieces.py FILE.spef")
    names, nets, split = split_nets(sys.argv[1])
    for net, pieces in split:
        driver = net["driver"]
        pieces.sort(key=lambda piece: (driver not in piece, min(piece)))
        print(f"net {net['name']} pieces {len(pieces)}")
        for index, piece in enumerate(pieces, 1):
            pins = [pin_name(pin, names, "/") for pin in net["pins"] if pin in piece]
            label = " driver" if driver in piece else ""
            print(f"  piece {index}{label}: {' '.join(pins)}")
    print(f"nets {nets} split {len(split)}")
    sys.exit(1 if split else 0)


if __name__ == "__main__":
    main()
