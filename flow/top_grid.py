#!/usr/bin/env python3
"""Drop in the top straps of each rail for candidate M8 and M9 grids, solved as a
resistor mesh of the rail's M9, M8 and M7 straps fed at the crossings under its pads.

The mesh overstates the drop, so a candidate's sign-off drop is estimated as the
measured figure of the release 1.1 grid plus the change that the mesh gives at the
same worst point.
"""
import os

for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "2")

import argparse                                                  # noqa: E402
import math                                                      # noqa: E402
import re                                                        # noqa: E402
import sys                                                       # noqa: E402
from pathlib import Path                                         # noqa: E402

import numpy                                                     # noqa: E402

sys.path.insert(0, str(Path(__file__).resolve().parent))
from bump_offset import (BUMP_PAD, CELL, CHECKPOINT, PAYLOAD,    # noqa: E402
                         bump_grid, current_map, read_floorplan)

# SHEET AND VIA RESISTANCE
# The platform's setRC.tcl sets no M8 or M9 resistance. Its extraction rules for
# OpenRCX (rcx_patterns.rules, "Metal 8 RESOVER" and "Metal 9 RESOVER", width 0.04 um)
# give 8.44656 and 8.89465 ohm/um at the minimum width, the figures that flow/final.tcl
# hands to the drop analysis; times 0.04 um that is 0.338 and 0.356 ohm a square. M7
# takes setRC.tcl's 12.5311 ohm/um at its 0.032 um minimum width (the extraction
# rules give 12.5095), 0.401 ohm a square. setRC.tcl gives 8.2 ohm a V7 cut and
# 6.3 ohm a V8 cut (set_layer_rc -via, in kilo-ohm).
SHEET = {"M7": 12.5311 * 0.032, "M8": 8.44656 * 0.04, "M9": 8.89465 * 0.04}
CUT_OHMS = {"V7": 8.2, "V8": 6.3}

# RULES
# Technology LEF: M8 MAXWIDTH 2.0, spacing table 1.0 um between wires wider than
# about 1.0 um over 1.8 um of parallel run, MINIMUMCUT 2 WIDTH 1.805 WITHIN 1.705 from
# below and above. DRC deck: 1.0 um between M8 or M9 edges where one edge is 1.0 um or
# longer (M8.S.8, M9.S.8), widths up to 2.0 um (M8.W.5, M9.W.5). Cuts: V7 0.032 um at
# 0.046 um spacing, V8 0.040 um at 0.057 um; the via rules ask 0.011 um of M8 beside a
# V7 cut along M8 and 0.020 um of M9 beside a V8 cut in one direction.
MIN_GAP = 1.0
MAX_WIDTH = 2.0
TWO_CUT_WIDTH = 1.805
CUT = {"V7": 0.032, "V8": 0.040}
CUT_SPACING = {"V7": 0.046, "V8": 0.057}
M8_OVER_V7 = 0.011
M9_OVER_V8 = 0.020

# Release 1.1 as measured by sign-off (full grid down to the cell pins), mV
MEASURED = {"VDD": (13.2, CHECKPOINT), "VSS": (12.3, PAYLOAD)}
LIMIT_MV = 15.2
FACTOR = 1.25

STRIPE = re.compile(r"(?:ROUTED|NEW) (M[789]) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)")
VIA = re.compile(r"^\s*- (\S+) \+ VIARULE (\S+) \+ CUTSIZE (\d+) (\d+)\s+\+ LAYERS (\S+) (\S+) (\S+)\s+"
                 r"\+ CUTSPACING (\d+) (\d+)\s+\+ ENCLOSURE [\d ]+\+ ROWCOL (\d+) (\d+)")


def read_def(path):
    """Supply stripes on M7 to M9 and the generated V7 and V8 arrays of the layout."""
    stripes = {}
    vias = {}
    net = None
    section = None
    units = None
    with open(path) as lines:
        for line in lines:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("VIAS"):
                section = "vias"
            elif line.startswith("SPECIALNETS"):
                section = "special"
            elif line.startswith("END SPECIALNETS"):
                break
            elif line.startswith("END "):
                section = None
            elif section == "vias":
                found = VIA.match(line)
                if found and found.group(6) in CUT_OHMS:
                    cut, rows, columns = int(found.group(3)), int(found.group(10)), int(found.group(11))
                    vias.setdefault(found.group(6), []).append(
                        {"name": found.group(1), "rows": rows, "columns": columns,
                         "pitch": (cut + int(found.group(8))) / units, "cut": cut / units})
            elif section == "special":
                found = re.match(r"\s+- (\w+) ", line)
                if found:
                    net = found.group(1)
                    continue
                found = STRIPE.search(line)
                if found and net in ("VDD", "VSS"):
                    layer, width, x0, y0, x1, y1 = found.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    stripes.setdefault((net, layer), []).append(
                        (int(width) / units, int(x0) / units, int(y0) / units, int(x1) / units, int(y1) / units))
    for key in [(net, layer) for net in ("VDD", "VSS") for layer in ("M7", "M8", "M9")]:
        if key not in stripes:
            sys.exit(f"top_grid.py: no {key[1]} stripes of {key[0]} in {path}")
    for cut in CUT_OHMS:
        if cut not in vias:
            sys.exit(f"top_grid.py: no generated {cut} array in the VIAS section of {path}")
    return stripes, vias


def strap_centres(low, high, width, pitch, offset, shift):
    """Centres of one rail's straps: the first VSS strap at low + offset, VDD shift further."""
    first = low + offset + shift
    start = math.floor((low - first) / pitch) - 1
    centres = first + pitch * numpy.arange(start, start + int((high - low) / pitch) + 4)
    inside = (centres - width / 2 >= low - 1e-6) & (centres + width / 2 <= high + 1e-6)
    return numpy.round(centres[inside], 4)


class Layer:
    """One strap layer of a candidate grid: widths of VDD and VSS, pitch of a rail, offset.

    With split and upper, the straps whose centre lies above split (in y for M8, x for
    M9) take the widths of upper instead."""

    def __init__(self, vdd, vss, pitch, offset, split=None, upper=None):
        self.width = {"VDD": vdd, "VSS": vss}
        self.pitch = pitch
        self.offset = offset
        self.split = split
        self.upper = upper

    @property
    def gap(self):
        return (self.pitch - self.width["VDD"] - self.width["VSS"]) / 2

    def with_offset(self, offset):
        return Layer(self.width["VDD"], self.width["VSS"], self.pitch, offset, self.split, self.upper)

    def share(self, net):
        return self.width[net] / self.pitch

    def centres(self, net, low, high):
        # VDD stands half a pitch after VSS when both gaps are equal; the widest of the
        # two width sets keeps every strap inside the core
        widest = max(self.width[net], self.upper[net] if self.upper else 0.0)
        shift = 0.0 if net == "VSS" else self.pitch / 2
        return strap_centres(low, high, widest, self.pitch, self.offset, shift)

    def widths(self, net, centres):
        widths = numpy.full(len(centres), self.width[net])
        if self.split is not None:
            widths[centres > self.split] = self.upper[net]
        return widths

    def legal(self, low, high):
        """Every gap between neighbouring straps at least MIN_GAP, every width at most MAX_WIDTH."""
        straps = []
        for net in ("VDD", "VSS"):
            centres = self.centres(net, low, high)
            straps += list(zip(centres, self.widths(net, centres)))
        straps.sort()
        gaps = [(c1 - w1 / 2) - (c0 + w0 / 2) for (c0, w0), (c1, w1) in zip(straps, straps[1:])]
        return min(gaps) >= MIN_GAP - 1e-6 and max(w for _, w in straps) <= MAX_WIDTH + 1e-9

    def text(self):
        def pair(widths):
            if widths["VDD"] == widths["VSS"]:
                return f"{widths['VDD']:.1f}"
            return f"{widths['VDD']:.1f}/{widths['VSS']:.1f}"
        regional = f" ({pair(self.upper)} above {self.split:.1f})" if self.split is not None else ""
        return f"{pair(self.width)}{regional} g{self.gap:.2f} p{self.pitch:.2f} o{self.offset:.2f}"


def via_array(cut_layer, pitch, along_x, along_y, over_x, over_y):
    """Columns and rows of cuts at this pitch in an along_x by along_y crossing."""
    cut = CUT[cut_layer]
    columns = int(math.floor((along_x - 2 * over_x - cut) / pitch + 1e-9)) + 1
    rows = int(math.floor((along_y - 2 * over_y - cut) / pitch + 1e-9)) + 1
    return rows, columns


def arrays(m8_width, m9_width, m7_width, pitch):
    """V7 at an M7 x M8 crossing and V8 at an M8 x M9 crossing, rows x columns."""
    v7 = via_array("V7", pitch["V7"], m7_width, m8_width, M8_OVER_V7, 0.0)
    v8 = via_array("V8", pitch["V8"], m9_width, m8_width, 0.0, M9_OVER_V8)
    return v7, v8


def pads_of(bumps, net):
    return [(x, y) for name, x, y in bumps if name == net]


def crossings_under_pads(bumps, net, xs, ys):
    half = BUMP_PAD / 2
    counts = []
    for x, y in pads_of(bumps, net):
        counts.append(int((abs(xs - x) <= half).sum() * (abs(ys - y) <= half).sum()))
    return counts


def pad_margin(bumps, centres, axis):
    """Least distance from a strap centre of the pad's rail to an edge of that pad."""
    half = BUMP_PAD / 2
    least = numpy.inf
    for name, x, y in bumps:
        middle = x if axis == 0 else y
        values = centres[name]
        least = min(least, numpy.abs(numpy.abs(values - middle) - half).min())
    return least


def best_offset(layers, bumps, core, step):
    """Offsets of M9 and M8 that put the most crossings of each rail under its pads.

    Ranked by the fewest crossings under any pad, then by the total; among equals,
    the offsets whose straps stand farthest from the pads' edges win."""
    m9, m8 = layers
    low_x, low_y, high_x, high_y = core
    options_x = [o for o in numpy.round(numpy.arange(0, m9.pitch, step), 4)
                 if m9.with_offset(o).legal(low_x, high_x)]
    options_y = [o for o in numpy.round(numpy.arange(0, m8.pitch, step), 4)
                 if m8.with_offset(o).legal(low_y, high_y)]
    centres_x = [{net: m9.with_offset(o).centres(net, low_x, high_x) for net in ("VDD", "VSS")} for o in options_x]
    centres_y = [{net: m8.with_offset(o).centres(net, low_y, high_y) for net in ("VDD", "VSS")} for o in options_y]
    margins_x = [pad_margin(bumps, c, 0) for c in centres_x]
    margins_y = [pad_margin(bumps, c, 1) for c in centres_y]
    best = None
    for i, cx in enumerate(centres_x):
        for j, cy in enumerate(centres_y):
            counts = []
            for net in ("VDD", "VSS"):
                counts += crossings_under_pads(bumps, net, cx[net], cy[net])
            key = (min(counts), sum(counts), min(margins_x[i], margins_y[j]))
            if best is None or key > best[0]:
                best = (key, options_x[i], options_y[j])
    return best[1], best[2]


def solve(total, a, b, g, current, fixed):
    """Node drops (V) with the fixed nodes at zero, by conjugate gradients with a
    diagonal preconditioner."""
    diagonal = numpy.bincount(a, g, total) + numpy.bincount(b, g, total)
    free = ~fixed

    def apply(volts):
        volts = numpy.where(free, volts, 0)
        product = diagonal * volts - numpy.bincount(a, g * volts[b], total) - numpy.bincount(b, g * volts[a], total)
        return numpy.where(free, product, 0)

    inverse = numpy.where(free, 1 / diagonal, 0)
    right = numpy.where(free, current, 0)
    volts = numpy.zeros(total)
    residual = right.copy()
    z = inverse * residual
    direction = z.copy()
    rho = residual @ z
    target = 1e-12 * (right @ right)
    for _ in range(50000):
        product = apply(direction)
        step = rho / (direction @ product)
        volts += step * direction
        residual -= step * product
        if residual @ residual < target:
            return volts
        z = inverse * residual
        new_rho = residual @ z
        direction = z + new_rho / rho * direction
        rho = new_rho
    sys.exit("top_grid.py: the mesh did not converge")


def solve_rail(net, grid, m7_centres, m7_width, via_pitch, load, cell_x, cell_y, bumps, core):
    """Drop (V) at each cell of the current map and current (A) of each source node, one rail."""
    m9, m8 = grid
    low_x, low_y, high_x, high_y = core
    xs9 = m9.centres(net, low_x, high_x)
    ys8 = m8.centres(net, low_y, high_y)
    xs7 = numpy.array(sorted(m7_centres))
    w9 = m9.widths(net, xs9)
    w8 = m8.widths(net, ys8)
    rows = len(ys8)
    xs8 = numpy.unique(numpy.round(numpy.concatenate([xs9, xs7]), 4))
    n9, n8, n7 = len(xs9) * rows, len(xs8) * rows, len(xs7) * rows
    base8, base7 = n9, n9 + n8
    total = n9 + n8 + n7
    column8 = numpy.searchsorted(xs8, numpy.round(xs9, 4)), numpy.searchsorted(xs8, numpy.round(xs7, 4))
    j = numpy.arange(rows)

    a, b, g = [], [], []

    def link(first, second, conductance):
        a.append(numpy.ravel(first))
        b.append(numpy.ravel(second))
        g.append(numpy.ravel(numpy.broadcast_to(conductance, numpy.shape(first))))

    dy = numpy.diff(ys8)
    dx = numpy.diff(xs8)
    i9 = numpy.arange(len(xs9))[:, None]
    i7 = numpy.arange(len(xs7))[:, None]
    i8 = numpy.arange(len(xs8))[:, None]
    link(i9 * rows + j[None, :-1], i9 * rows + j[None, 1:], w9[:, None] / (SHEET["M9"] * dy[None, :]))
    link(base7 + i7 * rows + j[None, :-1], base7 + i7 * rows + j[None, 1:], m7_width / (SHEET["M7"] * dy[None, :]))
    link(base8 + i8[:-1] * rows + j[None, :], base8 + i8[1:] * rows + j[None, :],
         w8[None, :] / (SHEET["M8"] * dx[:, None]))
    v8 = numpy.array([arrays(w, w9_, m7_width, via_pitch)[1] for w9_ in w9 for w in w8]).reshape(len(xs9), rows, 2)
    v7 = numpy.array([arrays(w, 0.0, m7_width, via_pitch)[0] for w in w8])
    link(i9 * rows + j[None, :], base8 + column8[0][:, None] * rows + j[None, :],
         v8[:, :, 0] * v8[:, :, 1] / CUT_OHMS["V8"])
    link(base7 + i7 * rows + j[None, :], base8 + column8[1][:, None] * rows + j[None, :],
         (v7[:, 0] * v7[:, 1])[None, :] / CUT_OHMS["V7"] * numpy.ones((len(xs7), 1)))
    a, b, g = numpy.concatenate(a).astype(int), numpy.concatenate(b).astype(int), numpy.concatenate(g)

    # Each cell of the current map to the nearest M7-M8 crossing of the rail
    near_x = numpy.abs(cell_x[:, None] - xs7[None, :]).argmin(axis=1)
    near_y = numpy.abs(cell_y[:, None] - ys8[None, :]).argmin(axis=1)
    cell_node = base7 + near_x[None, :] * rows + near_y[:, None]
    current = numpy.bincount(cell_node.ravel(), weights=load.ravel(), minlength=total)

    half = BUMP_PAD / 2
    fixed = numpy.zeros(total, dtype=bool)
    pad_of = {}
    for number, (x, y) in enumerate(pads_of(bumps, net)):
        for i in numpy.nonzero(abs(xs9 - x) <= half)[0]:
            for k in numpy.nonzero(abs(ys8 - y) <= half)[0]:
                fixed[i * rows + k] = True
                pad_of[i * rows + k] = number
    if not fixed.any():
        sys.exit(f"top_grid.py: no {net} crossing under any {net} pad")
    volts = solve(total, a, b, g, current, fixed)
    flow = numpy.bincount(a, g * (volts[b] - volts[a]), total) + numpy.bincount(b, g * (volts[a] - volts[b]), total)
    sources = flow[fixed]
    pads = numpy.zeros(len(pads_of(bumps, net)))
    for node, amps in zip(numpy.nonzero(fixed)[0], sources):
        pads[pad_of[node]] += amps
    if abs(sources.sum() - load.sum()) > 1e-5 * load.sum():
        sys.exit(f"top_grid.py: {net} sources give {sources.sum():.6f} A against a load of {load.sum():.6f} A")
    return {
        "drop": volts[cell_node],
        "sources": sources,
        "pads": pads,
        "xs9": xs9,
        "ys8": ys8,
        "v7": tuple(v7.max(axis=0)),
        "v8": tuple(v8.reshape(-1, 2).max(axis=0)),
        "v7_least": tuple(v7.min(axis=0)),
        "v8_least": tuple(v8.reshape(-1, 2).min(axis=0)),
    }


def macro_masks(width, height, core_width, core_height, macros):
    """Cells of each macro on the current map."""
    masks = []
    for number, (master, left, bottom) in enumerate(macros):
        part, _ = current_map(width, height, core_width, core_height, [macros[number]],
                              {PAYLOAD: 1.0, CHECKPOINT: 1.0, "logic": 0.0})
        masks.append((master, left, bottom, part > 0))
    return masks


class Model:
    def __init__(self, args):
        width, height, core_width, core_height, macros = read_floorplan(Path(args.floorplan))
        low_x, low_y = (width - core_width) / 2, (height - core_height) / 2
        self.core = (low_x, low_y, low_x + core_width, low_y + core_height)
        power = {PAYLOAD: args.payload_mw, CHECKPOINT: args.checkpoint_mw, "logic": args.logic_mw}
        self.load, _ = current_map(width, height, core_width, core_height, macros, power)
        rows, columns = self.load.shape
        self.cell_x = (numpy.arange(columns) + 0.5) * CELL
        self.cell_y = (numpy.arange(rows) + 0.5) * CELL
        self.masks = macro_masks(width, height, core_width, core_height, macros)
        self.logic = (self.load > 0) & ~numpy.any([m for _, _, _, m in self.masks], axis=0)
        self.bumps = bump_grid(width, height, *args.bump_offset)

        stripes, def_vias = read_def(args.def_file)
        self.m7 = {net: sorted({round((s[1] + s[3]) / 2, 4) for s in stripes[(net, "M7")]}) for net in ("VDD", "VSS")}
        self.m7_width = max(s[0] for net in ("VDD", "VSS") for s in stripes[(net, "M7")])
        self.via_pitch = {cut: def_vias[cut][0]["pitch"] for cut in CUT_OHMS}

        # The present grid, as flow/pdn.tcl draws it, must be the layout's
        present = (Layer(2.0, 2.0, 4.8, 1.2), Layer(2.0, 2.0, 4.8, 1.2))
        for net in ("VDD", "VSS"):
            drawn9 = sorted({round((s[1] + s[3]) / 2, 4) for s in stripes[(net, "M9")]})
            drawn8 = sorted({round((s[2] + s[4]) / 2, 4) for s in stripes[(net, "M8")]})
            model9 = list(present[0].centres(net, self.core[0], self.core[2]))
            model8 = list(present[1].centres(net, self.core[1], self.core[3]))
            if len(drawn9) != len(model9) or len(drawn8) != len(model8) \
                    or not numpy.allclose(drawn9, model9) or not numpy.allclose(drawn8, model8):
                sys.exit(f"top_grid.py: the present {net} straps of the model are not those of {args.def_file}")
        v7_now, v8_now = arrays(2.0, 2.0, self.m7_width, self.via_pitch)
        for cut, (r, c) in (("V7", v7_now), ("V8", v8_now)):
            drawn = def_vias[cut][0]
            if (drawn["rows"], drawn["columns"]) != (r, c):
                sys.exit(f"top_grid.py: the model's {cut} array {r}x{c} is not the layout's "
                         f"{drawn['rows']}x{drawn['columns']} ({drawn['name']})")
        self.reference = None

    def evaluate(self, name, grid):
        m9, m8 = grid
        low_x, low_y, high_x, high_y = self.core
        row = {"name": name, "grid": grid, "legal": m9.legal(low_x, high_x) and m8.legal(low_y, high_y)}
        for net in ("VDD", "VSS"):
            rail = solve_rail(net, grid, self.m7[net], self.m7_width, self.via_pitch, self.load,
                              self.cell_x, self.cell_y, self.bumps, self.core)
            drop = 1000 * rail["drop"]
            worst = {}
            for kind in (PAYLOAD, CHECKPOINT):
                best = (-1.0, None)
                for master, left, bottom, mask in self.masks:
                    if master == kind and drop[mask].max() > best[0]:
                        best = (drop[mask].max(), (left, bottom))
                worst[kind] = best
            worst["logic"] = (drop[self.logic].max(), None)
            row[net] = dict(rail, worst=worst,
                            crossings=crossings_under_pads(self.bumps, net, rail["xs9"], rail["ys8"]),
                            busiest=1000 * rail["sources"].max(), busiest_pad=1000 * rail["pads"].max())
        if self.reference is None:
            self.reference = row
        for net in ("VDD", "VSS"):
            worst = row[net]["worst"]
            measured, where = MEASURED[net]
            before = self.reference[net]["worst"]
            delta = worst[where][0] - before[where][0]
            delta_any = max(worst[k][0] - before[k][0] for k in (PAYLOAD, CHECKPOINT, "logic"))
            row[net]["estimate"] = measured + delta
            row[net]["bound"] = measured + max(delta, delta_any)
            row[net]["ratio"] = measured * worst[where][0] / before[where][0]
        return row


def least_drop_offset(model, layers, step):
    """Offsets of M9 and M8, on a coarse step, with the least bound on the worse rail."""
    m9, m8 = layers
    low_x, low_y, high_x, high_y = model.core
    best = None
    for ox in numpy.round(numpy.arange(0, m9.pitch, step), 4):
        if not m9.with_offset(ox).legal(low_x, high_x):
            continue
        for oy in numpy.round(numpy.arange(0, m8.pitch, step), 4):
            if not m8.with_offset(oy).legal(low_y, high_y):
                continue
            row = model.evaluate("trial", (m9.with_offset(ox), m8.with_offset(oy)))
            key = max(row["VDD"]["bound"], row["VSS"]["bound"])
            if best is None or key < best[0]:
                best = (key, ox, oy)
    return best[1], best[2]


def describe(row):
    m9, m8 = row["grid"]
    lines = [f"{row['name']}: {'within the rules' if row['legal'] else 'BREAKS THE RULES'};"
             f" M9 {m9.text()}, M8 {m8.text()}"]
    for net in ("VDD", "VSS"):
        data = row[net]
        worst = data["worst"]
        payload_at = worst[PAYLOAD][1]
        checkpoint_at = worst[CHECKPOINT][1]
        two_cut = max(m8.width[net], m8.upper[net] if m8.upper else 0) > TWO_CUT_WIDTH
        least = ""
        if data["v7_least"] != data["v7"] or data["v8_least"] != data["v8"]:
            least = (f" (narrow straps: V7 {data['v7_least'][0]}x{data['v7_least'][1]},"
                     f" V8 {data['v8_least'][0]}x{data['v8_least'][1]})")
        lines.append(
            f"  {net}: share M9 {100 * m9.share(net):.0f}% M8 {100 * m8.share(net):.0f}%;"
            f" crossings under its pads {'/'.join(str(c) for c in data['crossings'])};"
            f" drop {worst[PAYLOAD][0]:.2f} (macro at {payload_at[0]:.1f},{payload_at[1]:.1f})"
            f" / {worst[CHECKPOINT][0]:.2f} (macro at {checkpoint_at[0]:.1f},{checkpoint_at[1]:.1f})"
            f" / {worst['logic'][0]:.2f}, x1.25 {FACTOR * max(w[0] for w in worst.values()):.2f};"
            f" est {data['estimate']:.1f} (x1.25 {FACTOR * data['estimate']:.1f}), bound {data['bound']:.1f},"
            f" ratio {data['ratio']:.1f}; busiest node {data['busiest']:.1f} mA, busiest pad"
            f" {data['busiest_pad']:.1f} mA; V7 {data['v7'][0]}x{data['v7'][1]},"
            f" V8 {data['v8'][0]}x{data['v8'][1]}{least}"
            f"{'; two-cut rule applies (M8 over 1.805 um)' if two_cut else ''}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--floorplan", required=True, help="folder with floorplan.txt and macros.tcl")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout with its supply straps")
    parser.add_argument("--payload-mw", type=float, default=5.0)
    parser.add_argument("--checkpoint-mw", type=float, default=3.0)
    parser.add_argument("--logic-mw", type=float, default=27.7)
    parser.add_argument("--bump-offset", type=float, nargs=2, default=(8.5, 30.5))
    parser.add_argument("--step", type=float, default=0.02, help="offset step of the crossing search, um")
    parser.add_argument("--drop-step", type=float, default=0.4, help="offset step of the drop search, um")
    parser.add_argument("--out", help="also write the table to this file")
    args = parser.parse_args()
    model = Model(args)

    # CANDIDATES: name, M9 layer, M8 layer, how the offsets are chosen
    def even(width, pitch, offset=0.0):
        return Layer(width, width, pitch, offset)

    candidates = [
        ("a present 42%", even(2.0, 4.8, 1.2), even(2.0, 4.8, 1.2), "given"),
        ("b 2.0 at 6.0", even(2.0, 6.0), even(2.0, 6.0), "crossings"),
        ("c 1.4 at 4.8", even(1.4, 4.8), even(1.4, 4.8), "crossings"),
        ("d 2.0/1.5 at 5.5", Layer(2.0, 1.5, 5.5, 0), Layer(2.0, 1.5, 5.5, 0), "crossings"),
        ("e1 1.8 at 5.6", even(1.8, 5.6), even(1.8, 5.6), "crossings"),
        ("e2 2.0 at 6.0, least drop", even(2.0, 6.0), even(2.0, 6.0), "drop"),
        ("e3 1.8 at 5.6, least drop", even(1.8, 5.6), even(1.8, 5.6), "drop"),
        ("e4 2.0 at 6.0, M8 by half", even(2.0, 6.0),
         Layer(2.0, 1.4, 5.4, 0, split=55.62, upper={"VDD": 1.4, "VSS": 2.0}), "drop"),
        ("t 2.0 at 6.0, first trial", even(2.0, 6.0, 0.6), even(2.0, 6.0, 0.6), "given"),
        ("f 2.0 at 6.25, chosen", even(2.0, 6.25, 5.5), even(2.0, 6.25, 6.0), "given"),
    ]
    results = []
    for name, m9, m8, how in candidates:
        if how == "crossings":
            ox, oy = best_offset((m9, m8), model.bumps, model.core, args.step)
            m9, m8 = m9.with_offset(ox), m8.with_offset(oy)
        elif how == "drop":
            ox, oy = least_drop_offset(model, (m9, m8), args.drop_step)
            m9, m8 = m9.with_offset(ox), m8.with_offset(oy)
        results.append(model.evaluate(name, (m9, m8)))
        print(f"# {name} done", file=sys.stderr)

    lines = [
        f"# top-grid mesh (M9, M8, V8, M7 and V7), payload {args.payload_mw} mW, checkpoint"
        f" {args.checkpoint_mw} mW, logic {args.logic_mw} mW at 0.70 V, bumps from"
        f" ({args.bump_offset[0]}, {args.bump_offset[1]}) um",
        "# grid per layer: width VDD/VSS, gap g, pitch per rail p, offset o (first VSS strap centre"
        " from the core edge); share per rail of each layer; cut pitch V7"
        f" {model.via_pitch['V7']:.3f} um, V8 {model.via_pitch['V8']:.3f} um as in the layout",
        "# drops in mV of the top grid alone: payload SRAM / checkpoint SRAM / logic. Estimates of the"
        " sign-off drop: est = release 1.1 measured + (model - model of a) at the measured worst"
        " point (VDD at a checkpoint SRAM, VSS at a payload SRAM); bound = the same with the largest"
        " difference of any SRAM class or the logic; ratio = measured x model / model of a there",
    ]
    for row in results:
        lines.append("")
        lines += describe(row)
    lines.append("")
    lines.append("# name | rules | VDD pay/ckpt/logic | VSS pay/ckpt/logic | est VDD/VSS (x1.25) |"
                 " bound VDD/VSS | min crossings VDD/VSS | busiest node VDD/VSS mA")

    def three(data):
        return "/".join(f"{data['worst'][k][0]:.2f}" for k in (PAYLOAD, CHECKPOINT, "logic"))

    for row in results:
        vdd, vss = row["VDD"], row["VSS"]
        lines.append(
            f"{row['name']:<27} | {'ok' if row['legal'] else 'no':<2} | {three(vdd)} | {three(vss)} |"
            f" {vdd['estimate']:.1f}/{vss['estimate']:.1f} ({FACTOR * vdd['estimate']:.1f}/"
            f"{FACTOR * vss['estimate']:.1f}) | {vdd['bound']:.1f}/{vss['bound']:.1f} |"
            f" {min(vdd['crossings'])}/{min(vss['crossings'])} | {vdd['busiest']:.1f}/{vss['busiest']:.1f}")
    over = [row["name"] for row in results if row["legal"]
            and max(row["VDD"]["estimate"], row["VSS"]["estimate"]) > LIMIT_MV]
    if over:
        lines.append(f"# estimated above {LIMIT_MV} mV at the virus power: {', '.join(over)}")
    text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
