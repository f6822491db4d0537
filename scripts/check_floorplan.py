#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from pathlib import Path

# TARGETS
UTILIZATION_PCT = 47.0          # cells and macros of the synthesized netlist over the core
UTILIZATION_TOLERANCE_PCT = 1.0
PLACED_UTILIZATION_MAX_PCT = 65.0  # denser legalization has cost timing
ASPECT = 1.5                    # width over height, die and core
ASPECT_TOLERANCE = 0.01
MARGIN_X_UM = 1.62              # die edge to core, release 1.2
MARGIN_Y_UM = 1.08
LENGTH_TOLERANCE_UM = 0.0005
INSTANCES_TARGET = 50000        # as placed, taps and buffers included
INSTANCES_TOLERANCE = 0.20
KEEP_OUT_UM = 2.0               # free ring around every macro
PAYLOAD_CHANNEL_UM = 8.0
SCAN_CHAINS = 16
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
METAL_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

CHECKPOINT = "fakeram_32x46"
PAYLOAD = "fakeregfile_32x46"
AXI_GATE = "u_axi_clock"
RESET_PINS = ("rst_n", "s_axi_aresetn")
SUPPLY_NETS = ("VDD", "VSS")

# Ports that the interface's port table leaves without an edge. The clock and
# core reset enter at the north edge's centre.
OTHER_EDGES = {"clk": "north", "rst_n": "north"}

# DEF orientations by the names that the floorplan uses
ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "E": "R270", "W": "R90", "FE": "MYR90", "FW": "MXR90"}


class InputError(Exception):
    """An input that could not be read in full."""


def plain(name):
    return name.replace("\\", "")


# LEF
def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        block = None
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if block is None and line.startswith(("MACRO ", "SITE ")) and len(words) > 1:
                block, name = words[0], words[1]
                if block == "MACRO":
                    masters[name] = {"size": None, "class": None, "pins": {}}
            elif block and words[0] == "END" and len(words) > 1 and words[1] == name:
                if block == "MACRO" and (masters[name]["size"] is None or masters[name]["class"] is None):
                    raise InputError(f"{path}: MACRO {name} has no SIZE or CLASS")
                block = name = pin = None
            elif block == "SITE" and words[0] == "SIZE":
                sites[name] = (float(words[1]), float(words[3]))
            elif block == "MACRO":
                if words[0] == "SIZE" and pin is None:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:])
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    masters[name]["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not masters:
        raise InputError("no MACRO in the LEF files")
    return masters, sites


# DEF
def section(text, name, path):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not match:
        raise InputError(f"{path}: no {name} section")
    return [entry.strip() for entry in match.group(1).split(";") if entry.strip()]


def point_pairs(text):
    return [(float(x), float(y)) for x, y in re.findall(r"\(\s*(-?[\d.]+)\s+(-?[\d.]+)\s*\)", text)]


def read_def(path, sites):
    text = Path(path).read_text()
    design = {}

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not die or len(point_pairs(die.group(1))) < 2:
        raise InputError(f"{path}: no DIEAREA")
    xs, ys = zip(*point_pairs(die.group(1)))
    design["die"] = (min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale)

    rows = []
    row_area = 0.0
    statements = re.sub(r"^\s*PROPERTYDEFINITIONS\b.*?^\s*END\s+PROPERTYDEFINITIONS\b", "", text, flags=re.M | re.S)
    for line in statements.splitlines():
        if not re.match(r"\s*ROW\s", line):
            continue
        match = re.fullmatch(r"\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;\s*", line)
        if not match:
            raise InputError(f"{path}: unreadable row '{line.strip()[:60]}'")
        site, x, y, count_x, count_y = match.group(1), int(match.group(2)), int(match.group(3)), \
            int(match.group(4)), int(match.group(5))
        if site not in sites:
            raise InputError(f"{path}: row site {site} is in no LEF")
        width, height = sites[site]
        step_x = int(match.group(6)) / scale if match.group(6) else width
        step_y = int(match.group(7)) / scale if match.group(7) else height
        rows.append((x / scale, y / scale, x / scale + (count_x - 1) * step_x + width,
                     y / scale + (count_y - 1) * step_y + height))
        row_area += count_x * count_y * width * height
    if not rows:
        raise InputError(f"{path}: no ROW")
    design["rows"] = rows
    design["row_area"] = row_area

    components = {}
    for entry in section(text, "COMPONENTS", path):
        words = entry.split()
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"{path}: unreadable component '{entry[:60]}'")
        name, master = plain(words[1]), words[2]
        place = re.search(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?", entry)
        if not place:
            raise InputError(f"{path}: component {name} has no placement status")
        location = None
        if place.group(1) != "UNPLACED":
            location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
        components[name] = {"master": master, "status": place.group(1), "location": location}
    design["components"] = components

    pins = {}
    for entry in section(text, "PINS", path):
        words = entry.split()
        if words[0] != "-" or len(words) < 2:
            raise InputError(f"{path}: unreadable pin '{entry[:60]}'")
        name = plain(words[1])
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", entry)
        layers = re.findall(r"\+\s*LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        special = re.search(r"\+\s*SPECIAL\b|\+\s*USE\s+(POWER|GROUND)", entry)
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "layers": layers,
            "location": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "supply": bool(special),
        }
    design["pins"] = pins

    supply_layers = {}
    for entry in section(text, "SPECIALNETS", path):
        words = entry.split()
        if words[0] != "-" or len(words) < 2:
            raise InputError(f"{path}: unreadable special net '{entry[:60]}'")
        found = set(re.findall(r"(?:ROUTED|NEW|LAYER|RECT|POLYGON)\s+(\w+)", entry))
        supply_layers[plain(words[1])] = {layer for layer in found if layer in METAL_ORDER}
    design["supply_layers"] = supply_layers

    nets = {}
    for entry in section(text, "NETS", path):
        words = entry.split()
        if words[0] != "-" or len(words) < 2:
            raise InputError(f"{path}: unreadable net '{entry[:60]}'")
        head = entry.split("+", 1)[0]
        pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        nets[plain(words[1])] = [(plain(instance), plain(pin)) for instance, pin in pairs]
    design["nets"] = nets
    return design


# FLOW SETTINGS
def read_make_settings(path, known=None):
    """Variables assigned in a make file, with $(NAME) expanded and included files that exist."""
    settings = dict(known or {})
    here = str(Path(path).parent) + "/"
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        include = re.match(r"^(-?)include\s+(.+)$", line)
        if include:
            names = include.group(2).replace("$(dir $(lastword $(MAKEFILE_LIST)))", here)
            for name in expand(names, settings).split():
                if os.path.isfile(name):
                    settings = read_make_settings(name, settings)
                elif not include.group(1):
                    raise InputError(f"{path}: included file {name} does not exist")
            continue
        match = re.match(r"^(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*([?:+]?=)\s*(.*)$", line)
        if not match:
            continue
        name, operator, value = match.groups()
        value = expand(value, settings)
        if operator == "?=" and name in settings:
            continue
        if operator == "+=" and name in settings:
            value = settings[name] + " " + value
        settings[name] = value.strip()
    return settings


def expand(value, settings):
    return re.sub(r"\$\((\w+)\)", lambda match: settings.get(match.group(1), os.environ.get(match.group(1), "")),
                  value)


# SPECIFICATION
def read_port_edges(path):
    """Port name patterns and their edges from the Ports table of the interface specification."""
    text = Path(path).read_text()
    match = re.search(r"^Ports\n-+\n(.*?)(?=^\S[^\n]*\n[-=~]+\n)", text, re.M | re.S)
    if not match:
        raise InputError(f"{path}: no Ports section")
    edges = {}
    for row in re.split(r"^[ \t]*\*[ \t]+-[ \t]*", match.group(1), flags=re.M)[1:]:
        cells = [cell.strip() for cell in re.split(r"^[ \t]*-[ \t]*", row, flags=re.M)]
        name = re.match(r"``(\S+)``", cells[0])
        if name and name.group(1) != "Port":
            if len(cells) < 4 or cells[3] not in ("north", "south", "east", "west"):
                raise InputError(f"{path}: port {name.group(1)} has no edge")
            edges[name.group(1)] = cells[3]
    if not edges:
        raise InputError(f"{path}: the Ports table has no rows")
    return edges


def edge_of_port(port, edges):
    base = re.sub(r"\[\d+\]$", "", port)
    if base in edges:
        return edges[base]
    for pattern, edge in edges.items():
        if "*" in pattern and re.fullmatch(pattern.replace("*", ".*"), base):
            return edge
    return OTHER_EDGES.get(base)


# NETLIST
def read_netlist_cells(path, masters):
    """Cells of the synthesized netlist as (master, instance name)."""
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    found = []
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) in masters:
                found.append((match.group(1), plain(match.group(2))))
    if not found:
        raise InputError(f"{path}: no cells of the LEF files")
    return found


# CONNECTIVITY
class Connectivity:
    def __init__(self, design, masters):
        self.components = design["components"]
        self.masters = masters
        self.nets = design["nets"]
        self.pin_net = {}
        for net, connections in self.nets.items():
            for instance, pin in connections:
                self.pin_net[(instance, pin)] = net
        self.port_direction = {name: pin["direction"] for name, pin in design["pins"].items()}
        self.drivers = {}

    def master(self, instance):
        return self.masters.get(self.components[instance]["master"]) if instance in self.components else None

    def direction(self, instance, pin):
        if instance == "PIN":
            return "OUTPUT" if self.port_direction.get(pin) == "INPUT" else "INPUT"
        master = self.master(instance)
        return master["pins"].get(pin) if master else None

    def driver(self, net):
        if net not in self.drivers:
            found = [(instance, pin) for instance, pin in self.nets.get(net, [])
                     if self.direction(instance, pin) == "OUTPUT"]
            self.drivers[net] = found[0] if len(found) == 1 else None
        return self.drivers[net]

    def sinks(self, net):
        return [(instance, pin) for instance, pin in self.nets.get(net, [])
                if self.direction(instance, pin) == "INPUT"]

    def is_repeater(self, instance):
        """Buffers, inverters and delay cells: one input, one output."""
        master = self.master(instance)
        if not master or not re.match(r"(BUF|INV|HB|CKINV)", self.components[instance]["master"]):
            return False
        directions = sorted(master["pins"][pin] for pin in master["pins"] if pin not in ("VDD", "VSS"))
        return directions == ["INPUT", "OUTPUT"]

    def pins_of(self, instance, direction):
        master = self.master(instance)
        return [pin for pin, way in master["pins"].items() if way == direction and pin not in ("VDD", "VSS")]

    def source(self, instance, pin, through_gates=False):
        """The port or cell pin that drives a pin, past repeaters, and the clock gates passed."""
        gates = []
        net = self.pin_net.get((instance, pin))
        for _ in range(200):
            if net is None:
                return None, gates
            driver = self.driver(net)
            if driver is None:
                return None, gates
            cell, out = driver
            if cell == "PIN":
                return ("PIN", out), gates
            if self.is_repeater(cell):
                net = self.pin_net.get((cell, self.pins_of(cell, "INPUT")[0]))
            elif through_gates and self.components[cell]["master"].startswith("ICG"):
                gates.append(cell)
                net = self.pin_net.get((cell, "CLK"))
            else:
                return driver, gates
        return None, gates

    def loads_past_repeaters(self, net, depth=64):
        """Pins that a net reaches directly or through repeaters."""
        found = []
        frontier = [net]
        for _ in range(depth):
            following = []
            for current in frontier:
                for instance, pin in self.sinks(current):
                    if instance != "PIN" and self.is_repeater(instance):
                        following.append(self.pin_net.get((instance, self.pins_of(instance, "OUTPUT")[0])))
                    else:
                        found.append((instance, pin))
            frontier = [item for item in following if item]
            if not frontier:
                break
        return found


# RESULTS
# An item that the pending list names (a row 'floorplan.ITEM reason') is printed as OPEN and
# fails nothing. A row under which nothing fails is itself a failure, as in sign-off.
def read_pending(path):
    pending = {}
    if os.path.isfile(path):
        for line in Path(path).read_text().splitlines():
            words = line.split(None, 1)
            if words and words[0].startswith("floorplan."):
                pending[words[0][len("floorplan."):]] = words[1].strip() if len(words) > 1 else ""
    return pending


class Report:
    def __init__(self, pending):
        self.failures = 0
        self.pending = pending
        self.failed_items = set()

    def item(self, passed, name, text):
        if not passed:
            self.failed_items.add(name)
        verdict = "PASS" if passed else "OPEN" if name in self.pending else "FAIL"
        print(f"{verdict}  {name:14s} {text}")
        if verdict == "FAIL":
            self.failures += 1

    def close(self):
        for name in sorted(set(self.pending) - self.failed_items):
            self.item(False, "pending", f"floorplan.{name} is listed as open, but nothing under it fails")


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def outline(design, settings):
    if "CORE_AREA" in settings:
        values = [float(value) for value in settings["CORE_AREA"].split()]
        if len(values) != 4:
            raise InputError(f"CORE_AREA '{settings['CORE_AREA']}' is not four numbers")
        return tuple(values)
    rows = design["rows"]
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows))


def box_of(component, masters):
    x, y, orient = component["location"]
    width, height = masters[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_outline(report, design, core, size=None):
    die = design["die"]
    if size:
        check_core_size(report, design, core, size)
        return
    for name, box in (("die", die), ("core", core)):
        ratio = (box[2] - box[0]) / (box[3] - box[1])
        report.item(abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE, "outline",
                    f"{name} {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um, ratio {ratio:.4f} (3:2 within "
                    f"{100 * ASPECT_TOLERANCE:.0f}%)")


def check_core_size(report, design, core, size):
    die = design["die"]
    rows = design["rows"]
    spread = (min(row[0] for row in rows), min(row[1] for row in rows),
              max(row[2] for row in rows), max(row[3] for row in rows))
    width, height = size
    fits = all(abs(box[2] - box[0] - width) <= LENGTH_TOLERANCE_UM and abs(box[3] - box[1] - height)
               <= LENGTH_TOLERANCE_UM for box in (core, spread))
    text = f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um"
    if any(abs(a - b) > LENGTH_TOLERANCE_UM for a, b in zip(core, spread)):
        text += f", rows span {spread[2] - spread[0]:.3f} x {spread[3] - spread[1]:.3f} um"
    report.item(fits, "outline", f"{text} (exactly {width:g} x {height:g})")

    margins = (core[0] - die[0], die[2] - core[2], core[1] - die[1], die[3] - core[3])
    expected = (MARGIN_X_UM, MARGIN_X_UM, MARGIN_Y_UM, MARGIN_Y_UM)
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    report.item(all(abs(a - b) <= LENGTH_TOLERANCE_UM for a, b in zip(margins, expected)), "outline",
                f"die {die_width:.3f} x {die_height:.3f} um, {die_width * die_height:.1f} um2, margins "
                f"{margins[0]:.3f} and {margins[1]:.3f} west and east, {margins[2]:.3f} and {margins[3]:.3f} "
                f"south and north ({MARGIN_X_UM} and {MARGIN_Y_UM})")


def cell_area(masters, master):
    return masters[master]["size"][0] * masters[master]["size"][1]


def check_utilization(report, design, masters, core, netlist_cells, target=UTILIZATION_PCT,
                      rows_max=PLACED_UTILIZATION_MAX_PCT):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = sum(masters[master]["size"][0] * masters[master]["size"][1] for master, _ in netlist_cells)
    floorplan = 100 * area / core_area
    report.item(abs(floorplan - target) <= UTILIZATION_TOLERANCE_PCT, "utilization",
                f"{floorplan:.1f}% of the core at floorplan (synthesized cells and macros; target "
                f"{target:g} +/- {UTILIZATION_TOLERANCE_PCT:.0f})")

    placed = [component for component in design["components"].values()
              if masters[component["master"]]["class"] not in ("CORE WELLTAP", "CORE SPACER")]
    placed_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in placed)
    report.item(100 * placed_area / core_area <= PLACED_UTILIZATION_MAX_PCT, "utilization",
                f"{100 * placed_area / core_area:.1f}% of the core as placed, taps aside (at most "
                f"{PLACED_UTILIZATION_MAX_PCT:.0f})")

    # Over the rows
    row_area = design["row_area"]
    standard = [c["master"] for c in placed if c["location"] is not None
                and masters[c["master"]]["class"].startswith("CORE")]
    synthesized_standard = [master for master, _ in netlist_cells if masters[master]["class"].startswith("CORE")]
    over_rows = 100 * sum(cell_area(masters, master) for master in standard) / row_area
    report.item(over_rows <= rows_max, "rows",
                f"placed cells over the rows {over_rows:.1f}% (at most {rows_max:g}), synthesized cells "
                f"{100 * sum(cell_area(masters, master) for master in synthesized_standard) / row_area:.1f}% "
                f"at floorplan, {row_area:.1f} um2 of rows")

    count = len(design["components"])
    taps = sum(1 for c in design["components"].values() if masters[c["master"]]["class"] == "CORE WELLTAP")
    synthesized = {name for _, name in netlist_cells}
    added = sum(1 for name in design["components"] if name not in synthesized) - taps
    low, high = INSTANCES_TARGET * (1 - INSTANCES_TOLERANCE), INSTANCES_TARGET * (1 + INSTANCES_TOLERANCE)
    report.item(low <= count <= high, "instances",
                f"{count} placed instances, {len(netlist_cells)} synthesized, {taps} taps, {added} added by the flow "
                f"(target {INSTANCES_TARGET} +/- {100 * INSTANCES_TOLERANCE:.0f}%)")

    unplaced = [name for name, c in design["components"].items() if c["location"] is None]
    report.item(not unplaced, "placement",
                f"{len(unplaced)} instances unplaced{': ' + ', '.join(unplaced[:5]) if unplaced else ''}")


def check_macros(report, design, masters, core):
    components = design["components"]
    checkpoints = {name: c for name, c in components.items() if c["master"] == CHECKPOINT}
    payloads = {name: c for name, c in components.items() if c["master"] == PAYLOAD}
    if len(checkpoints) != 4 or len(payloads) != 8:
        report.item(False, "macros", f"{len(checkpoints)} {CHECKPOINT} and {len(payloads)} {PAYLOAD}, "
                                     "expected 4 and 8")
        return
    core_width = core[2] - core[0]

    # Checkpoints: one column in the west third, mirrored so the pins face east
    orients = {ORIENT.get(c["location"][2]) for c in checkpoints.values()}
    columns = {round(c["location"][0], 3) for c in checkpoints.values()}
    west = all(box_of(c, masters)[2] <= core[0] + core_width / 3 for c in checkpoints.values())
    report.item(orients == {"MY"} and len(columns) == 1 and west, "checkpoints",
                f"orientations {sorted(orients)}, {len(columns)} column(s), "
                f"{'inside' if west else 'outside'} the west third (MY, one column, west)")

    # Payload: inner column R0, outer column MY, channel between them
    by_x = sorted(payloads.values(), key=lambda c: c["location"][0])
    inner, outer = by_x[:4], by_x[4:]
    inner_x = {round(c["location"][0], 3) for c in inner}
    outer_x = {round(c["location"][0], 3) for c in outer}
    inner_orients = {ORIENT.get(c["location"][2]) for c in inner}
    outer_orients = {ORIENT.get(c["location"][2]) for c in outer}
    report.item(len(inner_x) == 1 and len(outer_x) == 1 and inner_orients == {"R0"} and outer_orients == {"MY"},
                "payload", f"inner column {sorted(inner_orients)} at x {sorted(inner_x)}, outer column "
                           f"{sorted(outer_orients)} at x {sorted(outer_x)} (R0 inside, MY outside)")
    channel = min(box_of(c, masters)[0] for c in outer) - max(box_of(c, masters)[2] for c in inner)
    report.item(channel >= PAYLOAD_CHANNEL_UM, "payload",
                f"channel between the columns {channel:.2f} um (at least {PAYLOAD_CHANNEL_UM})")
    east = all(box_of(c, masters)[0] >= core[0] + 2 * core_width / 3 for c in payloads.values())
    report.item(east, "payload", f"columns {'inside' if east else 'outside'} the east third")

    # Keep-outs
    macro_boxes = [box_of(c, masters) for c in list(checkpoints.values()) + list(payloads.values())]
    intruders = []
    for name, component in components.items():
        if component["master"] in (CHECKPOINT, PAYLOAD) or component["location"] is None:
            continue
        box = box_of(component, masters)
        for macro in macro_boxes:
            if (box[0] < macro[2] + KEEP_OUT_UM and box[2] > macro[0] - KEEP_OUT_UM
                    and box[1] < macro[3] + KEEP_OUT_UM and box[3] > macro[1] - KEEP_OUT_UM):
                intruders.append(name)
                break
    report.item(not intruders, "keep-outs",
                f"{len(intruders)} cells within {KEEP_OUT_UM} um of a macro"
                f"{': ' + ', '.join(intruders[:5]) if intruders else ''}")


def check_pins(report, design, edges):
    die = design["die"]
    wrong = []
    unplaced = []
    signal = {name: pin for name, pin in design["pins"].items() if not pin["supply"]}
    for name, pin in signal.items():
        expected = edge_of_port(name, edges)
        if expected is None:
            wrong.append(f"{name} (no edge in the specification)")
            continue
        if pin["location"] is None:
            unplaced.append(name)
            continue
        x, y = pin["location"]
        distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        actual = min(distance, key=distance.get)
        if actual != expected:
            wrong.append(f"{name} ({actual}, not {expected})")
    report.item(not wrong and not unplaced, "pins",
                f"{len(signal)} signal pins, {len(wrong)} on the wrong edge, {len(unplaced)} unplaced"
                f"{': ' + ', '.join((wrong + unplaced)[:5]) if wrong or unplaced else ''}")

    missing = [pattern for pattern in list(edges) + list(OTHER_EDGES)
               if not any(re.fullmatch(pattern.replace("*", ".*"), re.sub(r"\[\d+\]$", "", name))
                          for name in signal)]
    report.item(not missing, "pins", f"{len(missing)} ports of the specification missing"
                                     f"{': ' + ', '.join(missing) if missing else ''}")


def check_layers(report, design, settings):
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    if not low or not high:
        raise InputError("the flow settings give no MIN_ROUTING_LAYER or MAX_ROUTING_LAYER")
    report.item(low in SIGNAL_LAYERS and high == SIGNAL_LAYERS[-1], "layers",
                f"signals route {low} to {high} ({SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]})")

    high_pins = [name for name, pin in design["pins"].items()
                 if not pin["supply"] and any(layer not in SIGNAL_LAYERS for layer in pin["layers"])]
    report.item(not high_pins, "layers", f"{len(high_pins)} signal pins off {SIGNAL_LAYERS[0]} to "
                                         f"{SIGNAL_LAYERS[-1]}{': ' + ', '.join(high_pins[:5]) if high_pins else ''}")

    for net in SUPPLY_NETS:
        layers = design["supply_layers"].get(net)
        if layers is None:
            report.item(False, "layers", f"no special net {net}")
            continue
        top = max(layers, key=METAL_ORDER.index) if layers else None
        report.item(set(SUPPLY_LAYERS) <= layers and top == SUPPLY_LAYERS[-1], "layers",
                    f"{net} on {', '.join(sorted(layers, key=METAL_ORDER.index))} "
                    f"({' and '.join(SUPPLY_LAYERS)} at the top)")


def read_chain_file(path):
    """Chains of the flow's list: scan ports, clock and flops in shift order."""
    try:
        data = json.loads(Path(path).read_text())
        chains = {}
        for chain in data["chains"]:
            index = int(re.fullmatch(r"scan_in\[(\d+)\]", chain["scan_in"]).group(1))
            if chain["scan_out"] != f"scan_out[{index}]" or len(chain["flops"]) != chain["length"]:
                raise InputError(f"{path}: chain {index} has scan_out {chain['scan_out']} or a wrong length")
            chains[index] = (chain["clock"], [plain(flop) for flop in chain["flops"]])
    except (ValueError, KeyError, TypeError, AttributeError) as error:
        raise InputError(f"{path}: unreadable chain list ({error})")
    if not chains:
        raise InputError(f"{path}: no chains")
    return chains


def trace_chains(connect):
    """Chains as stitched in the layout, from each scan input port to its scan output port."""
    chains = {}
    broken = []
    for port in sorted(connect.port_direction, key=lambda name: [int(n) if n.isdigit() else n
                                                                   for n in re.split(r"(\d+)", name)]):
        start = re.fullmatch(r"scan_in\[(\d+)\]", port)
        if not start:
            continue
        index = int(start.group(1))
        net = connect.pin_net.get(("PIN", port))
        flops = []
        end = None
        while net is not None and len(flops) < 100000:
            loads = connect.loads_past_repeaters(net)
            scan_inputs = [(i, p) for i, p in loads if i != "PIN" and p == "SI"]
            outputs = [p for i, p in loads if i == "PIN" and p.startswith("scan_out")]
            if len(scan_inputs) + len(outputs) != 1:
                broken.append(f"scan_in[{index}] after {len(flops)} flops reaches "
                              f"{len(scan_inputs)} scan inputs and {len(outputs)} scan outputs")
                break
            if outputs:
                end = outputs[0]
                break
            flop = scan_inputs[0][0]
            if flop in flops:
                broken.append(f"scan_in[{index}] loops at {flop}")
                break
            flops.append(flop)
            out_pins = connect.pins_of(flop, "OUTPUT")
            net = connect.pin_net.get((flop, out_pins[0])) if out_pins else None
        if end is not None:
            chains[index] = (flops, end)
    return chains, broken


def check_scan(report, design, masters, chain_file):
    connect = Connectivity(design, masters)
    chains, broken = trace_chains(connect)
    ends = sorted(end for _, end in chains.values())
    report.item(len(chains) == SCAN_CHAINS and not broken, "scan",
                f"{len(chains)} chains from scan_in to scan_out (expected {SCAN_CHAINS})"
                f"{': ' + '; '.join(broken[:3]) if broken else ''}")
    report.item(all(end == f"scan_out[{index}]" for index, (_, end) in chains.items()), "scan",
                f"each scan_in[k] ends at scan_out[k] ({len(ends)} ends)")

    scan_flops = {name for name, c in design["components"].items()
                  if {"SI", "SE"} <= set(masters[c["master"]]["pins"])}
    chained = [flop for flops, _ in chains.values() for flop in flops]
    left_out = sorted(scan_flops - set(chained))
    lengths = [len(flops) for flops, _ in chains.values()]
    report.item(not left_out, "scan",
                f"{len(chained)} of {len(scan_flops)} scan flops on chains, lengths "
                f"{min(lengths, default=0)} to {max(lengths, default=0)}"
                f"{': missing ' + ', '.join(left_out[:5]) if left_out else ''}")

    # Clock domains
    mixed = []
    unknown = []
    domain_of = {}
    for index, (flops, _) in sorted(chains.items()):
        domains = set()
        for flop in flops:
            root, gates = connect.source(flop, "CLK", through_gates=True)
            if root is None or root != ("PIN", "clk"):
                unknown.append(flop)
                continue
            domains.add("s_axi_aclk" if any(gate.startswith(AXI_GATE) for gate in gates) else "clk")
        if len(domains) > 1:
            mixed.append(f"chain {index}")
        domain_of[index] = domains.pop() if len(domains) == 1 else None
    report.item(not mixed and not unknown, "scan",
                f"{len(mixed)} chains mix clock domains, {len(unknown)} flops with a clock not traced to clk"
                f"{': ' + ', '.join((mixed + unknown)[:5]) if mixed or unknown else ''}")

    # Synchronizer first stages
    first_stages = set()
    for flop in scan_flops:
        root, _ = connect.source(flop, "D")
        if root and root[0] == "PIN" and root[1] in RESET_PINS:
            first_stages.add(flop)
        if "first_stage" in flop:
            first_stages.add(flop)
    ending = [f"chain {index} ({flops[-1]})" for index, (flops, _) in sorted(chains.items())
              if flops and flops[-1] in first_stages]
    report.item(len(first_stages) >= len(RESET_PINS) and not ending, "scan",
                f"{len(ending)} chains end on one of {len(first_stages)} synchronizer first stages"
                f"{': ' + ', '.join(ending) if ending else ''}")

    # Chain list of the flow
    listed = read_chain_file(chain_file)
    differ = [f"chain {index}" for index in sorted(set(listed) | set(chains))
              if index not in listed or index not in chains or listed[index][1] != chains[index][0]
              or listed[index][0] != domain_of.get(index)]
    report.item(not differ, "scan",
                f"{len(listed)} chains listed in {chain_file}, {len(differ)} differ from the layout in flops or clock"
                f"{': ' + ', '.join(differ[:5]) if differ else ''}")


def main():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--netlist", default="build/synth/isq.v")
    parser.add_argument("--chains", default="build/flow/scan_chains.json")
    parser.add_argument("--spec", default="doc/interface.rst")
    lefs = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")] \
        + [f"{CHECKPOINT}.lef", f"{PAYLOAD}.lef"]
    parser.add_argument("--lef", nargs="+", default=[str(platform / "lef" / name) for name in lefs])
    parser.add_argument("--platform-config", default=str(platform / "config.mk"))
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--make-var", action="append", default=[], metavar="NAME=VALUE",
                        help="a variable that make gives the flow settings, such as WORK_HOME")
    parser.add_argument("--core", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="the core's size in um, checked with the die margins in place of 3:2")
    parser.add_argument("--utilization", type=float, default=UTILIZATION_PCT, metavar="PCT",
                        help="synthesized cells and macros over the core at floorplan")
    parser.add_argument("--rows-max", type=float, default=PLACED_UTILIZATION_MAX_PCT, metavar="PCT",
                        help="placed standard cells over the rows, taps and fillers aside")
    args = parser.parse_args()

    report = Report(read_pending(args.pending))
    try:
        for path in [args.def_file, args.config, args.netlist, args.chains, args.spec, args.platform_config]:
            if not os.path.isfile(path):
                raise InputError(f"{path} does not exist")
        masters, sites = read_lefs(args.lef)
        design = read_def(args.def_file, sites)
        missing = sorted({c["master"] for c in design["components"].values()} - set(masters))
        if missing:
            raise InputError(f"{args.def_file}: masters in no LEF: {', '.join(missing[:5])}")
        given = dict(item.split("=", 1) for item in args.make_var)
        settings = read_make_settings(args.config, given)
        for name, value in read_make_settings(args.platform_config, {"PLATFORM_DIR": str(platform)}).items():
            settings.setdefault(name, value)
        edges = read_port_edges(args.spec)
        netlist_cells = read_netlist_cells(args.netlist, masters)

        core = outline(design, settings)
        check_outline(report, design, core, args.core)
        check_utilization(report, design, masters, core, netlist_cells, args.utilization, args.rows_max)
        check_macros(report, design, masters, core)
        check_pins(report, design, edges)
        check_layers(report, design, settings)
        check_scan(report, design, masters, args.chains)
        report.close()
    except (InputError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL  input          {error}")
        print("FLOORPLAN CHECK FAIL")
        return 2

    print(f"FLOORPLAN CHECK {'PASS' if report.failures == 0 else 'FAIL'}")
    return 0 if report.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
