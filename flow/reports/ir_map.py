#!/usr/bin/env python3
# ============================================================
# ir_map.py    IR drop table and voltage map of one level
# ============================================================

import argparse
import csv
import json
import os
import re
import struct
import sys
import time
import zlib

SUPPLY      = 1.20
RAILS       = ("VDD", "VSS")
PANEL_WIDTH = 320
GAP         = 8
BAR_HEIGHT  = 12

# palette indices
EMPTY       = 0
SCALE_FIRST = 1
SCALE_LAST  = 250
WHITE       = 254
BLACK       = 255


def fail(message):
    print(f"ir_map: {message}", file=sys.stderr)
    sys.exit(2)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as handle:
        return handle.read()


# ------------------------------------------------------------
# Inputs
# ------------------------------------------------------------

def check_figures(path):
    text = read_text(path)
    lines = text.strip().splitlines()
    figures = {}
    judged = {}
    for line in lines[1:-1]:
        match = re.match(r"^(PASS|FAIL)?\s+(\S+)\s+(.*)$", line)
        if not match:
            continue
        verdict, item, value = match.groups()
        if verdict:
            judged[item] = (verdict, value.strip())
        else:
            figures[item] = value.strip()
    return lines[-1], figures, judged


def worst_node(path, rail):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    nodes = []
    worst = None
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            x = float(row["X location"])
            y = float(row["Y location"])
            voltage = float(row["Voltage"])
            drop = SUPPLY - voltage if rail == "VDD" else voltage
            nodes.append((x, y, drop))
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], row["Terminal"], row["Layer"], x, y)
    if not nodes:
        fail(f"no nodes in {path}")
    return nodes, worst


def signoff_figures(path):
    report = json.loads(read_text(path))
    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"no ir check in {path}")
    items = {}
    for item in check.get("items", []):
        rail = item["name"].split("/")[-1]
        match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.*)$", item["text"])
        if match:
            percent, limit, drop, place = match.groups()
            items[rail] = f"{float(drop):.2f} mV, {float(percent):.3f}% at {place}, limit {limit}%"
        else:
            items[rail] = item["text"]
    databases = [name for name in report.get("inputs", {}) if name.endswith(".odb")]
    heading = f"{report.get('name')} {report.get('verdict')}, ir check {check.get('status')}"
    if databases:
        heading += ", database " + " ".join(databases)
    return heading, items


# ------------------------------------------------------------
# Picture
# ------------------------------------------------------------

def colour(index):
    # blue, cyan, green, yellow, red
    stops = [(0, 0, 200), (0, 190, 230), (40, 190, 40), (250, 220, 0), (220, 20, 20)]
    position = (index - SCALE_FIRST) / (SCALE_LAST - SCALE_FIRST) * (len(stops) - 1)
    low = min(int(position), len(stops) - 2)
    share = position - low
    return tuple(round(a + (b - a) * share) for a, b in zip(stops[low], stops[low + 1]))


def palette():
    entries = [(215, 215, 215)]
    entries += [colour(index) for index in range(SCALE_FIRST, SCALE_LAST + 1)]
    entries += [(255, 255, 255)] * (WHITE - SCALE_LAST - 1)
    entries += [(255, 255, 255), (0, 0, 0)]
    return b"".join(bytes(entry) for entry in entries)


def write_png(path, width, height, pixels):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    scanlines = b"".join(b"\x00" + bytes(pixels[row * width:(row + 1) * width]) for row in range(height))
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", palette()))
        handle.write(chunk(b"IDAT", zlib.compress(scanlines, 9)))
        handle.write(chunk(b"IEND", b""))


# Each pixel shows the largest drop of the nodes inside it, on one
# scale for both rails, from no drop to the level's worst. The worst
# node of each rail is crossed in black.
def draw_map(path, rails):
    width_um = max(x for nodes, _ in rails.values() for x, _, _ in nodes)
    height_um = max(y for nodes, _ in rails.values() for _, y, _ in nodes)
    scale = PANEL_WIDTH / width_um
    panel_height = int(height_um * scale) + 1
    top_drop = max(worst[0] for _, worst in rails.values())
    width = len(rails) * PANEL_WIDTH + (len(rails) + 1) * GAP
    height = panel_height + BAR_HEIGHT + 3 * GAP
    pixels = bytearray([WHITE]) * (width * height)

    for panel, (nodes, worst) in enumerate(rails.values()):
        left = GAP + panel * (PANEL_WIDTH + GAP)
        drops = {}
        for x, y, drop in nodes:
            key = (min(int(x * scale), PANEL_WIDTH - 1), min(int(y * scale), panel_height - 1))
            drops[key] = max(drop, drops.get(key, 0.0))

        # A rail's pins lie every other row, 7.56 um apart, which is
        # wider than a pixel of the partition, so single empty pixel
        # rows between two filled ones take the larger neighbour.
        filled = dict(drops)
        for column, row in filled:
            if (column, row - 1) not in filled and (column, row - 2) in filled:
                drops[(column, row - 1)] = max(filled[(column, row)], filled[(column, row - 2)])
        for row in range(panel_height):
            for column in range(PANEL_WIDTH):
                pixels[(GAP + row) * width + left + column] = EMPTY
        for (column, row), drop in drops.items():
            share = drop / top_drop if top_drop > 0 else 0.0
            index = SCALE_FIRST + round(max(0.0, min(1.0, share)) * (SCALE_LAST - SCALE_FIRST))
            pixels[(GAP + panel_height - 1 - row) * width + left + column] = index
        column = min(int(worst[4] * scale), PANEL_WIDTH - 1)
        row = GAP + panel_height - 1 - min(int(worst[5] * scale), panel_height - 1)
        for step in range(-5, 6):
            for spot in ((column + step, row), (column, row + step)):
                if 0 <= spot[0] < PANEL_WIDTH and GAP <= spot[1] < GAP + panel_height:
                    pixels[spot[1] * width + left + spot[0]] = BLACK
        for column in range(-1, PANEL_WIDTH + 1):
            pixels[(GAP - 1) * width + left + column] = BLACK
            pixels[(GAP + panel_height) * width + left + column] = BLACK
        for row in range(GAP - 1, GAP + panel_height + 1):
            pixels[row * width + left - 1] = BLACK
            pixels[row * width + left + PANEL_WIDTH] = BLACK

    # colour bar under the panels, from no drop to the worst
    bar_top = 2 * GAP + panel_height
    bar_width = width - 2 * GAP
    for column in range(bar_width):
        index = SCALE_FIRST + round(column / (bar_width - 1) * (SCALE_LAST - SCALE_FIRST))
        for row in range(BAR_HEIGHT):
            pixels[(bar_top + row) * width + GAP + column] = index

    write_png(path, width, height, pixels)
    return top_drop


# ------------------------------------------------------------
# Table
# ------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--check", required=True, help="folder of the check_ir results")
    parser.add_argument("--signoff", required=True, help="the level's sign-off report.json")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = os.path.join(args.check, args.level)
    verdict_line, figures, judged = check_figures(base + ".txt")
    for item in ["power_workload_mw", "power_analysed_mw"] + [f"{rail}_drop_mv" for rail in RAILS]:
        if item not in figures:
            fail(f"{item} not found in {base}.txt")
    signoff_heading, signoff_items = signoff_figures(args.signoff)

    rails = {rail: worst_node(f"{base}_{rail}.voltage.csv", rail) for rail in RAILS}
    os.makedirs(args.out, exist_ok=True)
    top_drop = draw_map(os.path.join(args.out, "ir_map.png"), rails)

    analysed = re.sub(r"^(\S+)", r"\1 mW analysed", figures["power_analysed_mw"])
    stamp = time.strftime("%Y-%m-%d %H:%M", time.gmtime(os.path.getmtime(base + ".txt")))
    limit_mv = SUPPLY * 1000.0 * 0.02
    lines = [
        f"ir_map {args.level}",
        "",
        f"{'check':<10} {base}.txt, {stamp} UTC: {verdict_line}",
        f"{'sign-off':<10} {args.signoff}: {signoff_heading}",
        f"{'wires':<10} {figures.get('wires', '')}",
        f"{'activity':<10} {figures.get('activity', '')}",
        f"{'power':<10} {figures['power_workload_mw']} mW at the workload, {analysed}",
        f"{'supply':<10} {SUPPLY:.2f} V, limit 2% ({limit_mv:.1f} mV) for both levels together",
        "",
        f"{'rail':<5} {'check mV':>8} {'%':>7}  {'worst node of the voltage file':<66} sign-off at the workload",
    ]
    for rail in RAILS:
        drop = float(figures[f"{rail}_drop_mv"])
        worst = rails[rail][1]
        node = f"{1000.0 * worst[0]:.2f} mV at {worst[1]}/{worst[2]} {worst[3]} ({worst[4]:.2f}, {worst[5]:.2f})"
        lines.append(f"{rail:<5} {drop:>8.2f} {drop / 10.0 / SUPPLY:>6.3f}%  {node:<66} "
                     f"{signoff_items.get(rail, 'not in the sign-off report')}")
    if judged:
        lines += ["", "Level total at 1.25 times, as the check judges it:"]
        for item, (verdict, value) in judged.items():
            lines.append(f"{verdict:<5} {item:<9} {value}")
    lines += ["", f"ir_map.png: VDD left, VSS right, colour from no drop (blue) to {1000.0 * top_drop:.2f} mV (red), "
              f"grey where no node lies"]

    with open(os.path.join(args.out, "ir_map.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
