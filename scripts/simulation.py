import json
import os
import re
import shlex
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PLACED_NETLIST = ROOT / "build" / "flow" / "isq_placed.v"
SRAM_MODELS = [ROOT / "sim" / "fakeram_32x46.v", ROOT / "sim" / "fakeregfile_32x46.v"]
# TESTBENCH_ROOT names another bench folder, such as the patched copy of an ECO.
TESTBENCH_ROOT = Path(os.environ.get("TESTBENCH_ROOT") or ROOT / "tb")
if not TESTBENCH_ROOT.is_absolute():
    TESTBENCH_ROOT = ROOT / TESTBENCH_ROOT
TESTBENCH_DIR = TESTBENCH_ROOT / "netlist"

# The kit ships behavioural models of its RVT cells only. The LVT and SLVT cells
# have the same functions, so their models are copies under the other names.
KIT_MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
OTHER_THRESHOLDS = ("L", "SL")


class CannotRun(Exception):
    """A missing input, a tool that failed or a log that could not be read."""


def report(passed, name, text):
    print(f"{'PASS' if passed else 'FAIL'}  {name:14s} {text}")
    return passed


def require(path, what):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"no {what} at {path}")
    return path.resolve()


# SIMULATOR
# The command comes from the environment, else from the make include of the tools,
# so that no script names the tool or its own options.
def simulator_command():
    command = os.environ.get("SIM_RUN", "").strip()
    if not command:
        try:
            result = subprocess.run(
                ["make", "-s", "--no-print-directory", "-f", "tools/tools.mk",
                 "--eval=print-sim-run: ; @echo '$(SIM_RUN)'", "print-sim-run"],
                cwd=ROOT, capture_output=True, text=True, timeout=60)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise CannotRun(f"could not read SIM_RUN from tools/tools.mk: {error}")
        command = result.stdout.strip() if result.returncode == 0 else ""
    if not command:
        raise CannotRun("no simulator command: set SIM_RUN, or define it in tools/tools.mk")
    return shlex.split(command)


# CELL MODELS
def cell_models(work):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CannotRun("FLOW_HOME is not set, so the kit's cell models cannot be found")
    folder = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    files = [require(folder / name, "kit cell model") for name in KIT_MODEL_FILES]

    copies = []
    for path in files:
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", path.read_text(), re.M | re.S):
            for threshold in OTHER_THRESHOLDS:
                copies.append(match.group(0).replace(f"{match.group(1)}_ASAP7_75t_R",
                                                     f"{match.group(1)}_ASAP7_75t_{threshold}", 1))
    if len(copies) < 100 * len(OTHER_THRESHOLDS):
        raise CannotRun(f"only {len(copies)} threshold copies were made from the kit models in {folder}")
    derived = Path(work) / "cells_other_thresholds.v"
    derived.write_text("`timescale 1ns/10ps\n`celldefine\n" + "\n\n".join(copies) + "\n`endcelldefine\n")
    return files + [derived]


# NETLIST INSTANCES
# Flat netlists keep the RTL hierarchy in escaped instance names. A testbench reaches a pin of one
# by a name that ends in a space, such as dut.\u_xbus.valid$_DFF_P_ .QN.
INSTANCE = re.compile(r"^\s*(\w+)\s+\\(\S+)\s+\(", re.M)


def escaped_instances(text):
    """(cell, name, pin text) of every instance with an escaped name."""
    for match in INSTANCE.finditer(text):
        end = text.find(");", match.end())
        yield match.group(1), match.group(2), text[match.end():end]


def escaped_path(scope, name):
    return f"{scope}.\\{name} "


# DESIGN_JSON names another design.json, such as the patched copy of an ECO, whose
# paths count from the project's root.
def design_description():
    design_json = Path(os.environ.get("DESIGN_JSON") or ROOT / "design.json")
    if not design_json.is_absolute():
        design_json = ROOT / design_json
    return json.loads(require(design_json, "design.json").read_text())


def design_files():
    return [require(ROOT / name, "RTL file") for name in design_description()["files"]]


# The core clock's period, which the netlist simulations run at.
def clock_period_ns():
    clocks = design_description()["clocks"]
    if not clocks or "period_ns" not in clocks[0]:
        raise CannotRun("design.json gives no clock period")
    return float(clocks[0]["period_ns"])


# RUN
def simulate(work, files, top, plusargs=(), timeout=900, log_name="simulation.log"):
    """Runs one simulation of the listed files; returns the log text and the exit code."""
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    listing = work / f"{top}.f"
    listing.write_text("".join(f"{line}\n" for line in [f"+incdir+{TESTBENCH_DIR}"] + [str(f) for f in files]))
    command = simulator_command() + ["-f", str(listing), "--top", top] + list(plusargs)
    log = work / log_name
    (work / f"{log_name}.cmd").write_text(shlex.join(command) + "\n")
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, cwd=work, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"the simulation did not end within {timeout} s; see {log}")
    except OSError as error:
        raise CannotRun(f"the simulator could not start: {error}")
    return log.read_text(errors="replace"), result.returncode
