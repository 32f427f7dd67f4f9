# ============================================================
# check_sim.py    Shared steps of the simulation checks
# ============================================================

import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT  = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "checks"

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT  = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))

CELL_MODEL = FLOW_HOME / "platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v"
SRAM_DIR   = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

SRAM_MODELS = {
    "RM_IHPSG13_1P_512x64_c2_bm_bist": SRAM_DIR / "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_2P_512x32_c2_bm_bist": SRAM_DIR / "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
}
SRAM_CORES = [
    SRAM_DIR / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    SRAM_DIR / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]

# exit codes
PASS  = 0
FAIL  = 1
ERROR = 2


class CheckError(Exception):
    """The check cannot run."""


def finish(name, verdict, message=""):
    word = {PASS: "PASS", FAIL: "FAIL", ERROR: "ERROR"}[verdict]
    print(f"{name}: {word}" + (f" ({message})" if message else ""))
    sys.exit(verdict)


def need_tools(*tools):
    missing = [tool for tool in tools if shutil.which(tool) is None]
    if missing:
        raise CheckError("missing tool: " + ", ".join(missing))


def need_files(*paths):
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"missing file: {path}")


def design_files():
    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / name for name in design["files"]]
    need_files(*files)
    return files


def expand_lists(arguments):
    """Verilog files, and @FILE for a list of them, one a line."""
    files = []
    for argument in arguments:
        if argument.startswith("@"):
            listing = Path(argument[1:])
            need_files(listing)
            for line in listing.read_text().splitlines():
                line = line.split("#", 1)[0].strip()
                if line:
                    files.append(Path(line).absolute())
        else:
            files.append(Path(argument).absolute())
    need_files(*files)
    return files


# ------------------------------------------------------------
# Kit models
# ------------------------------------------------------------

def cell_models(work):
    """A copy of the kit's cell models whose flip-flops and latches
    give Q 100 ps after their clock. With Q at zero delay, a flop
    behind a deeper clock buffer chain takes its neighbour's new value
    in Icarus, and bits are lost in a shift."""
    need_files(CELL_MODEL)
    text = CELL_MODEL.read_text()
    patched, count = re.subn(r"^(\s*)buf \((Q|Q_N), ", r"\1buf #(0.1) (\2, ", text, flags=re.M)
    if count < 10:
        raise CheckError(f"{CELL_MODEL}: found {count} flip-flop outputs to delay, expected more")
    work.mkdir(parents=True, exist_ok=True)
    target = work / "sg13g2_stdcell_qdelay.v"
    if not target.exists() or target.read_text() != patched:
        target.write_text(patched)
    return target


def kit_models(work, replace=None):
    replace = replace or {}
    models = [cell_models(work)]
    for module, path in SRAM_MODELS.items():
        models.append(Path(replace.get(module, path)))
    models += SRAM_CORES
    need_files(*models)
    return models


# ------------------------------------------------------------
# Netlists
# ------------------------------------------------------------

MODULE_RE   = re.compile(r"^\s*module\s+(\S+)", re.M)
INSTANCE_RE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
WIRE_RE     = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?([A-Za-z_][\w$]*)\s*;", re.M)
NET_NAME_RE = re.compile(r"(?<![\w$\\.])([A-Za-z_][\w$]*)(?![\w$])(?!\s*\()")
KEYWORDS    = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def module_blocks(text):
    """The text ahead of the first module, then one block a module."""
    starts = [0] + [match.start() for match in MODULE_RE.finditer(text)] + [len(text)]
    return [text[starts[n]:starts[n + 1]] for n in range(len(starts) - 1)]


def instances(block):
    return [(cell, name) for cell, name in INSTANCE_RE.findall(block) if cell not in KEYWORDS]


def legalize_netlist(path, work):
    """Copy a netlist, renaming every net that shares its name with an
    instance of the same module, which Verilog does not allow. Returns
    the copy and the number of nets renamed."""
    text = Path(path).read_text()
    renamed = 0
    blocks = []
    for block in module_blocks(text):
        names = {name for _, name in instances(block)}
        clashes = {wire for wire in WIRE_RE.findall(block) if wire in names}
        if clashes:
            block = NET_NAME_RE.sub(
                lambda match: match.group(1) + ("_net" if match.group(1) in clashes else ""), block)
        renamed += len(clashes)
        blocks.append(block)
    if not renamed:
        return Path(path), 0
    work.mkdir(parents=True, exist_ok=True)
    target = work / Path(path).name
    target.write_text("".join(blocks))
    return target, renamed


# ------------------------------------------------------------
# Simulation
# ------------------------------------------------------------

def run(command, log, timeout, cwd=ROOT):
    """Runs a tool with its output in a log; a time-out is an error."""
    with open(log, "w") as file:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=file, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran past {timeout} s, see {log}")
        except OSError as error:
            raise CheckError(f"{command[0]}: {error}")
    return result.returncode


def icarus(work, top, sources, plusargs=(), defines=("FUNCTIONAL",), compile_timeout=600,
           run_timeout=1800):
    """Compiles and runs one bench, and returns its output."""
    need_tools("iverilog", "vvp")
    work.mkdir(parents=True, exist_ok=True)
    image = work / f"{top}.vvp"
    compile_log = work / "compile.log"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", top]
    command += [f"-D{define}" for define in defines]
    command += [str(source) for source in sources]
    if run(command, compile_log, compile_timeout) != 0 or not image.exists():
        errors = [line for line in compile_log.read_text().splitlines() if "error" in line.lower()]
        raise CheckError(f"iverilog failed, see {compile_log}" + (f": {errors[0]}" if errors else ""))

    # Icarus 12 leaves the delayed copies of $setuphold undriven, and the
    # kit's cells then never clock.
    if "will not be driven" in compile_log.read_text():
        raise CheckError(f"{shutil.which('iverilog')} does not drive the kit models' delayed "
                         f"timing-check signals (Icarus 13 or later does), see {compile_log}")

    run_log = work / "run.log"
    status = run(["vvp", "-n", str(image), *plusargs], run_log, run_timeout)
    output = run_log.read_text()
    if status != 0:
        raise CheckError(f"vvp exited with {status}, see {run_log}")
    return output


def apply_patch(patch, files, work):
    """Copies the files into work and applies a unified diff there."""
    need_tools("patch")
    need_files(patch)
    if work.exists():
        shutil.rmtree(work)
    copies = []
    for source in files:
        target = work / Path(source).resolve().relative_to(ROOT)
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        copies.append(target)
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(work), "-i",
                             str(Path(patch).resolve())], capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"{patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    return copies
