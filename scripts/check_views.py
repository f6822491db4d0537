#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import InputError, edge_of_port, read_port_edges  # noqa: E402

CORNERS = ("slow", "fast")
MODES = ("func", "shift")
EDGES = ("north", "south", "east", "west")
SIGNAL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
SUPPLY_LAYER = "M9"             # the bumps land on the top straps
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
TIMER_SECONDS = 600


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, passed, name, text):
        print(f"{'PASS' if passed else 'FAIL'}  {name:14s} {text}")
        if not passed:
            self.failures += 1


def listed(names, count=5):
    names = sorted(names)
    return ": " + ", ".join(names[:count]) + (" ..." if len(names) > count else "") if names else ""


# NETLIST
def read_ports(path, top):
    """Port bits of the top module as {name: direction}."""
    text = Path(path).read_text()
    module = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not module:
        raise InputError(f"{path}: no module {top}")
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;", re.M)
    for direction, high, low, name in declaration.findall(module.group(1)):
        if high:
            step = 1 if int(low) <= int(high) else -1
            for index in range(int(low), int(high) + step, step):
                ports[f"{name}[{index}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise InputError(f"{path}: module {top} declares no ports")
    return ports


# LEF
def read_lef(path, top):
    """The macro's size, pins (use, direction, shapes by layer) and obstruction layers."""
    macro = None
    pins = {}
    obstructions = set()
    size = None
    pin = None
    layer = None
    in_obs = False
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) > 1:
            macro = words[1]
            continue
        if macro != top:
            continue
        if words[0] == "SIZE" and pin is None and not in_obs:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and not in_obs:
            pin = {"use": "SIGNAL", "direction": None, "shapes": []}
            pins[words[1]] = pin
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in pins:
            pin = None
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
            if in_obs:
                obstructions.add(layer)
        elif words[0] in ("RECT", "VIA") and pin is not None:
            pin["shapes"].append((layer, [float(value) for value in words[1:5] if re.fullmatch(r"[-\d.]+", value)]))
    if macro is None:
        raise InputError(f"{path}: no MACRO")
    if size is None:
        raise InputError(f"{path}: no MACRO {top} with a SIZE")
    return {"size": size, "pins": pins, "obstructions": obstructions}


def check_lef(report, path, top, ports, edges):
    lef = read_lef(path, top)
    width, height = lef["size"]
    pins = lef["pins"]
    report.item(width > 0 and height > 0, "lef", f"MACRO {top}, {width} x {height} um")

    signal = {name: pin for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    missing = set(ports) - set(signal)
    extra = set(signal) - set(ports)
    report.item(not missing and not extra, "lef",
                f"{len(signal)} signal pins for {len(ports)} ports, {len(missing)} missing{listed(missing)}, "
                f"{len(extra)} not in the netlist{listed(extra)}")

    wrong = []
    shapeless = []
    found = {edge: 0 for edge in EDGES}
    for name, pin in signal.items():
        rectangles = [box for layer, box in pin["shapes"] if len(box) == 4]
        if not rectangles:
            shapeless.append(name)
            continue
        x = (rectangles[0][0] + rectangles[0][2]) / 2
        y = (rectangles[0][1] + rectangles[0][3]) / 2
        distance = {"west": x, "east": width - x, "south": y, "north": height - y}
        actual = min(distance, key=distance.get)
        found[actual] += 1
        expected = edge_of_port(name, edges)
        if expected != actual:
            wrong.append(f"{name} ({actual}, not {expected})")
    report.item(not wrong and not shapeless, "lef",
                f"{len(wrong)} pins on the wrong edge{listed(wrong)}, {len(shapeless)} without a shape"
                f"{listed(shapeless)}")
    empty = [edge for edge in EDGES if not found[edge]]
    report.item(not empty, "lef", "pins by edge: " + ", ".join(f"{edge} {found[edge]}" for edge in EDGES))

    unblocked = [layer for layer in SIGNAL_LAYERS if layer not in lef["obstructions"]]
    report.item(lef["obstructions"] and not unblocked, "lef",
                f"OBS on {len(lef['obstructions'])} layers" + (f", none on {', '.join(unblocked)}" if unblocked else ""))

    for supply, use in SUPPLIES.items():
        pin = pins.get(supply)
        layers = sorted({layer for layer, box in pin["shapes"]}) if pin else []
        passed = pin is not None and pin["use"] == use and SUPPLY_LAYER in layers
        report.item(passed, "lef", f"{supply}: " + (f"USE {pin['use']}, shapes on {' '.join(layers) or 'no layer'}"
                                                    if pin else "no pin"))
    return lef


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    """The library as a tree of groups with their simple and complex attributes."""
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    text = text.replace("\\\n", " ")
    root = Group("root", "")
    stack = [root]
    position = 0
    statement = re.compile(r'\s*([A-Za-z_][\w.\[\]]*)\s*(?:(:)\s*("(?:[^"\\]|\\.)*"|[^;\n]*);?'
                           r'|\(((?:[^()"]|"[^"]*")*)\)\s*(\{|;?))', re.S)
    closing = re.compile(r"\s*\}\s*;?")
    end = re.compile(r"\s*$")
    while not end.match(text, position):
        match = closing.match(text, position)
        if match:
            if len(stack) == 1:
                raise InputError(f"{path}: unbalanced '}}' at character {position}")
            stack.pop()
            position = match.end()
            continue
        match = statement.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise InputError(f"{path}: line {line} can't be read")
        name, colon, value, args, opening = match.groups()
        if colon:
            stack[-1].attributes[name] = value.strip().strip('"')
        elif opening == "{":
            group = Group(name, args.strip().strip('"'))
            stack[-1].groups.append(group)
            stack.append(group)
        else:
            stack[-1].complex.setdefault(name, []).append(args)
        position = match.end()
    if len(stack) != 1:
        raise InputError(f"{path}: {len(stack) - 1} groups left open")
    return root


def table_values(group, name):
    tables = group.find(name)
    if not tables or "values" not in tables[0].complex:
        return []
    return [float(value) for value in re.findall(r"[-+\d.eE]+", tables[0].complex["values"][0])]


def liberty_pins(cell):
    pins = {}
    for pin in cell.find("pin"):
        pins[pin.args] = pin
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            pins[pin.args] = pin
    return pins


def clock_to_output(pins, clocks):
    """The first value of the late rising-edge cell_rise table of every output pin."""
    delays = {}
    for name, pin in pins.items():
        if pin.attributes.get("direction") != "output":
            continue
        for timing in pin.find("timing"):
            if (timing.attributes.get("timing_type") == "rising_edge"
                    and timing.attributes.get("related_pin") in clocks
                    and "sdf_cond" not in timing.attributes):
                values = table_values(timing, "cell_rise")
                if values:
                    delays[name] = values[0]
    return delays


def check_liberty(report, path, corner, top, ports, clocks):
    library = read_liberty(path)
    libraries = library.find("library")
    cells = [cell for group in libraries for cell in group.find("cell") if cell.args == top]
    if len(libraries) != 1 or len(cells) != 1:
        report.item(False, f"lib {corner}", f"{len(libraries)} libraries, {len(cells)} cells {top}")
        return {}
    pins = liberty_pins(cells[0])
    missing = set(ports) - set(pins)
    report.item(not missing, f"lib {corner}",
                f"library {libraries[0].args}, cell {top} with {len(pins)} pins, {len(missing)} ports missing"
                f"{listed(missing)}")
    kinds = {}
    for pin in pins.values():
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            kinds[kind] = kinds.get(kind, 0) + 1
    needed = ("rising_edge", "setup_rising", "hold_rising")
    report.item(all(kinds.get(kind) for kind in needed), f"lib {corner}",
                "timing arcs: " + ", ".join(f"{kind} {kinds.get(kind, 0)}" for kind in needed))
    # Each clock pin launches outputs and times inputs of its own.
    for clock in clocks:
        related = {}
        for pin in pins.values():
            for timing in pin.find("timing"):
                if timing.attributes.get("related_pin") == clock:
                    kind = timing.attributes.get("timing_type", "combinational")
                    related[kind] = related.get(kind, 0) + 1
        report.item(clock in pins and all(related.get(kind) for kind in needed), f"lib {corner}",
                    f"clock {clock}: " + ", ".join(f"{kind} {related.get(kind, 0)}" for kind in needed))
    return clock_to_output(pins, clocks)


def check_corners(report, delays):
    slow, fast = delays.get("slow", {}), delays.get("fast", {})
    common = sorted(set(slow) & set(fast))
    slower = [name for name in common if fast[name] >= slow[name]]
    if common:
        worst = max(common, key=lambda name: fast[name] / slow[name])
        text = (f"{len(common)} clock-to-output arcs, {len(slower)} not faster at fast{listed(slower)}; "
                f"closest {worst}: fast {fast[worst]:g}, slow {slow[worst]:g}")
    else:
        text = "no clock-to-output arc in both corners"
    report.item(bool(common) and not slower, "lib corners", text)


# SPEF
def check_spef(report, path, corner, top, ports):
    design = None
    listed_ports = set()
    nets = 0
    ends = 0
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = None
                nets += 1
            elif line.startswith("*END"):
                ends += 1
            elif section == "ports":
                words = line.split()
                if words and not words[0].startswith("*"):
                    listed_ports.add(words[0])
                elif words and words[0] != "*" and not re.fullmatch(r"\*\d+", words[0]):
                    section = None
    missing = set(ports) - listed_ports
    passed = design == top and nets > 0 and nets == ends and not missing
    report.item(passed, f"spef {corner}", f"design {design}, {nets} nets with {ends} ends, {len(listed_ports)} ports, "
                                           f"{len(missing)} missing{listed(missing)}")


# SDC
def plain_lines(path):
    """Logical lines (continuations joined) with their first line numbers."""
    lines = []
    pending = ""
    start = 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not pending:
            start = number
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        lines.append((start, pending + line))
        pending = ""
    if pending:
        lines.append((start, pending))
    return lines


def check_sdc_text(report, path, mode):
    found = []
    clocks = 0
    for number, line in plain_lines(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] in ("create_clock", "create_generated_clock"):
            clocks += 1
        outside = re.sub(r"\{[^{}]*\}", "", line)
        if words[0] in ("source", "set", "proc", "if", "foreach", "namespace", "package", "global", "eval"):
            found.append(f"line {number}: {words[0]}")
        elif "$" in outside or "::" in outside:
            found.append(f"line {number}: a variable")
    report.item(clocks > 0 and not found, f"sdc {mode}",
                f"{clocks} clocks, {len(found)} lines that depend on another file or variable{listed(found, 3)}")


TIMER_SCRIPT = """\
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_verilog {{{netlist}}}
link_design {{{top}}}
puts "VIEW CHECK SDC START"
read_sdc {{{sdc}}}
puts "VIEW CHECK SDC END"
"""


def read_sdc_alone(timer, sdc, netlist, top, libs, script):
    """Messages of a fresh timer session while it reads the SDC, or the reason it could not."""
    script.write_text(TIMER_SCRIPT.format(libs=" ".join(libs), netlist=Path(netlist).resolve(), top=top,
                                          sdc=Path(sdc).resolve()))
    try:
        result = subprocess.run([timer, "-no_init", "-no_splash", "-exit", str(script)], capture_output=True,
                                text=True, timeout=TIMER_SECONDS)
    except (OSError, subprocess.TimeoutExpired) as error:
        return [f"timer did not run: {error}"]
    output = result.stdout + result.stderr
    if "VIEW CHECK SDC START" not in output:
        return [f"stopped before the SDC (exit {result.returncode}): {output.strip().splitlines()[-1:]}"]
    reading = output.split("VIEW CHECK SDC START", 1)[1]
    messages = [line.strip() for line in reading.splitlines() if re.match(r"\s*(Warning|Error|\[WARNING|\[ERROR)", line)]
    if "VIEW CHECK SDC END" not in reading:
        messages.append(f"stopped while reading (exit {result.returncode})")
    return messages


# GDS
def check_gds(report, path, top, size, ports):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        report.item(False, "gds", f"top cells {tops}, not [{top}]")
        return
    cell = layout.cell(top)
    box = cell.dbbox()
    labels = set()
    for index in layout.layer_indexes():
        for shape in cell.shapes(index).each(klayout.db.Shapes.STexts):
            labels.add(shape.text_string)
    unlabelled = set(ports) - labels
    matches = size is not None and abs(box.width() - size[0]) < 0.01 and abs(box.height() - size[1]) < 0.01
    report.item(matches and not unlabelled, "gds",
                f"top cell {top}, {box.width():g} x {box.height():g} um against the LEF's "
                f"{' x '.join(f'{value:g}' for value in size) if size else 'unknown size'}, "
                f"{len(unlabelled)} ports without a label{listed(unlabelled)}")


# DEF
def check_def(report, path, top, size):
    design = None
    area = None
    with open(path) as def_file:
        for line in def_file:
            words = line.replace(";", " ").split()
            if words[:1] == ["DESIGN"]:
                design = words[1]
            elif words[:1] == ["UNITS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
                area = (numbers[2] - numbers[0], numbers[3] - numbers[1])
                break
    matches = design == top and area is not None and size is not None \
        and abs(area[0] - size[0]) < 0.01 and abs(area[1] - size[1]) < 0.01
    report.item(matches, "def", f"design {design}, die {area}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", default="build/handoff")
    parser.add_argument("--top", default="isq")
    parser.add_argument("--spec", default="doc/interface.rst")
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk"], help="clock pins of the timing model")
    args = parser.parse_args()
    folder = Path(args.dir)
    top = args.top
    libs = {"slow": args.slow_libs, "fast": args.fast_libs}
    report = Report()

    views = {name: folder / f"{top}{suffix}" for name, suffix in
             [("odb", ".odb"), ("gds", ".gds"), ("def", ".def"), ("netlist", ".v"), ("lef", ".lef")]}
    for corner in CORNERS:
        views[f"lib {corner}"] = folder / f"{top}_{corner}.lib"
        views[f"spef {corner}"] = folder / f"{top}_{corner}.spef"
    for mode in MODES:
        views[f"sdc {mode}"] = folder / f"{top}_{mode}.sdc"
    absent = [str(path) for path in views.values() if not path.is_file() or path.stat().st_size == 0]
    report.item(not absent, "files", f"{len(views) - len(absent)} of {len(views)} views present{listed(absent)}")

    def guarded(name, action, *arguments):
        if not views[name].is_file():
            report.item(False, name, f"{views[name]} does not exist")
            return None
        try:
            return action(*arguments)
        except (InputError, OSError, ValueError, IndexError, KeyError, UnboundLocalError) as error:
            report.item(False, name, f"can't be read: {error}")
            return None

    try:
        edges = read_port_edges(args.spec)
    except (InputError, OSError) as error:
        report.item(False, "spec", str(error))
        edges = {}
    ports = guarded("netlist", read_ports, views["netlist"], top) or {}
    report.item(bool(ports), "netlist", f"module {top} with {len(ports)} port bits")

    lef = guarded("lef", check_lef, report, views["lef"], top, ports, edges) if ports else None
    size = lef["size"] if lef else None
    guarded("gds", check_gds, report, views["gds"], top, size, ports)
    guarded("def", check_def, report, views["def"], top, size)

    delays = {}
    for corner in CORNERS:
        delays[corner] = guarded(f"lib {corner}", check_liberty, report, views[f"lib {corner}"], corner, top,
                                 ports, args.clocks) or {}
        guarded(f"spef {corner}", check_spef, report, views[f"spef {corner}"], corner, top, ports)
    check_corners(report, delays)

    for mode in MODES:
        guarded(f"sdc {mode}", check_sdc_text, report, views[f"sdc {mode}"], mode)
    runs = [(mode, corner) for mode in MODES for corner in CORNERS if views[f"sdc {mode}"].is_file()]
    with tempfile.TemporaryDirectory() as work, ThreadPoolExecutor(max_workers=4) as pool:
        results = pool.map(lambda run: read_sdc_alone(args.timer, views[f"sdc {run[0]}"], views["netlist"], top,
                                                      libs[run[1]], Path(work) / f"{run[0]}_{run[1]}.tcl"), runs)
        for (mode, corner), messages in zip(runs, results):
            report.item(not messages, f"sdc {mode}",
                        f"read alone at {corner}: {len(messages)} warnings or errors{listed(messages, 3)}")

    print(f"VIEW CHECK {'PASS' if report.failures == 0 else 'FAIL'}")
    return 0 if report.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
