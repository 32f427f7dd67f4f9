# ============================================================
# kit_decks.py    Runs and reports of the kit's KLayout decks
# ============================================================

import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

ROOT     = Path(__file__).resolve().parent.parent
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
DRC_DIR  = PDK_ROOT / "ihp-sg13g2/libs.tech/klayout/tech/drc"
DECKS    = DRC_DIR / "rule_decks"
RULES_JSON         = PDK_ROOT / "ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json"
RULES_JSON_DEFAULT = DECKS / "sg13g2_tech_default.json"

PASS  = 0
FAIL  = 1
ERROR = 2
WORDS = {PASS: "PASS", FAIL: "FAIL", ERROR: "ERROR"}


class CheckError(Exception):
    """The check cannot run."""


def need_files(*paths):
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"missing file: {path}")


# ------------------------------------------------------------
# Report file
# ------------------------------------------------------------

class Report:
    def __init__(self, name, path):
        self.name = name
        self.path = Path(path)
        self.lines = []

    def add(self, line=""):
        self.lines.append(line)
        print(line, flush=True)

    def finish(self, verdict, message=""):
        last = f"{self.name}: {WORDS[verdict]}" + (f" ({message})" if message else "")
        print(last, flush=True)
        self.path.parent.mkdir(parents=True, exist_ok=True)
        self.path.write_text("\n".join(self.lines + [last]) + "\n")
        sys.exit(verdict)


# ------------------------------------------------------------
# Layout
# ------------------------------------------------------------

def read_layout(gds):
    need_files(gds)
    layout = db.Layout()
    layout.read(str(gds))
    return layout


def top_cell(layout, name=None):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise CheckError(f"no cell {name} in the layout")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{len(tops)} top cells in the layout; name one")
    return tops[0]


# ------------------------------------------------------------
# Deck runs
# ------------------------------------------------------------

def run_deck(deck, gds, top, report, log, switches, finished, minutes):
    """One klayout batch run. Returns its wall time in seconds."""
    need_files(deck, gds)
    report, log = Path(report), Path(log)
    report.unlink(missing_ok=True)
    values = {"input": Path(gds).resolve(), "topcell": top, "report": report.resolve(),
              "log": log.with_suffix(".deck.log").resolve()} | switches
    command = ["klayout", "-b", "-r", str(deck)]
    for key, value in values.items():
        command += ["-rd", f"{key}={value}"]
    start = time.time()
    with open(log, "w") as output:
        output.write(" ".join(command) + "\n")
        output.flush()
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=minutes * 60)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            raise CheckError(f"{Path(deck).name} ran past {minutes} minutes, see {log}")
    elapsed = time.time() - start
    text = log.read_text(errors="replace")
    if status != 0:
        raise CheckError(f"klayout exited with {status} on {Path(deck).name}, see {log}")
    if not re.search(finished, text):
        raise CheckError(f"{Path(deck).name} ended early (no '{finished}'), see {log}")
    return elapsed


# ------------------------------------------------------------
# Result databases
# ------------------------------------------------------------

class Marker:
    def __init__(self, rule, box, values, cell="", placements=1):
        self.rule = rule
        self.box = box
        self.values = values
        self.cell = cell
        self.placements = placements

    def centre(self):
        return self.box.center()


def _shape_box(value):
    for test, getter in (("is_polygon", "polygon"), ("is_edge_pair", "edge_pair"),
                         ("is_edge", "edge"), ("is_box", "box"), ("is_path", "path"),
                         ("is_text", "text")):
        if getattr(value, test)():
            return getattr(value, getter)().bbox()
    return None


def _to_top(database, cell, top, depth=0):
    """(transformation into the top cell by the first reference path, number of paths)."""
    if cell.name() == top:
        return db.DCplxTrans(), 1
    references = list(cell.each_reference())
    if not references or depth > 50:
        raise CheckError(f"marker cell {cell.qname()} has no path to {top}")
    first = None
    paths = 0
    for reference in references:
        trans, count = _to_top(database, database.cell_by_id(reference.parent_cell_id), top, depth + 1)
        if first is None:
            first = trans * reference.trans
        paths += count
    return first, paths


def _paths(layout, index, top_index, memo):
    """Number of placements of a cell in the top cell."""
    if index == top_index:
        return 1
    if index not in memo:
        memo[index] = sum(parent.inst().size() * _paths(layout, parent.parent_cell_index(), top_index, memo)
                          for parent in layout.cell(index).each_parent_inst())
    return memo[index]


def read_results(path, top, layout=None):
    """(rule names that the deck declared, markers in top coordinates). The
    report names one placement of a cell; layout, the one that the deck
    read, gives the number of them."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"the deck wrote no report {path}")
    database = rdb.ReportDatabase("")
    try:
        database.load(str(path))
    except Exception as error:
        raise CheckError(f"cannot read {path}: {error}")
    if database.top_cell_name != top:
        raise CheckError(f"{path} is a report on {database.top_cell_name}, not {top}")
    rules = {category.name() for category in database.each_category()}
    tags = {}
    transforms = {}
    memo = {}
    top_index = layout.cell(top).cell_index() if layout and layout.cell(top) else None
    markers = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        cell_id = item.cell_id()
        if cell_id not in transforms:
            trans, paths = _to_top(database, database.cell_by_id(cell_id), top)
            name = database.cell_by_id(cell_id).name()
            if top_index is not None and layout.cell(name) is not None:
                paths = _paths(layout, layout.cell(name).cell_index(), top_index, memo)
            transforms[cell_id] = trans, paths
        box = db.DBox()
        values = {}
        for value in item.each_value():
            if value.is_float():
                tag = value.tag_id
                if tag not in tags:
                    tags[tag] = database.tag_name(tag) if tag else ""
                values[tags[tag]] = value.float()
                continue
            shape = _shape_box(value)
            if shape is not None:
                box += shape
        if box.empty():
            raise CheckError(f"{path}: a marker of {rule} has no shape")
        trans, paths = transforms[cell_id]
        cell = database.cell_by_id(cell_id).name()
        markers.append(Marker(rule, trans * box, values, "" if cell == top else cell, paths))
    return rules, markers


def place(point):
    return f"({point.x:.3f}, {point.y:.3f})"


def where(marker):
    """A marker's first place, and its cell when that is placed more than once."""
    text = place(marker.centre())
    if marker.cell and marker.placements > 1:
        text += f" in {marker.cell} x{marker.placements}"
    return text


def by_rule(markers):
    rules = {}
    for marker in markers:
        rules.setdefault(marker.rule, []).append(marker)
    return dict(sorted(rules.items()))
