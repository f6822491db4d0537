#!/usr/bin/env python3
"""Drop in the top straps at the payload SRAMs for each offset of the bump grid.

The M8 and M9 straps of each rail form a sheet that the bumps feed. The sheet is
solved on a square grid for each offset of the chip's 50 um bump grid, with the
macros drawing their virus power over their outlines and the logic its share over
the rest of the core. The offsets whose worse rail has the least drop at the
payload SRAMs are listed, as a check on the offset that flow/floorplan.py picks.
"""
import argparse
import itertools
import re
import sys
from pathlib import Path

import numpy

BUMP_PITCH = 50.0
BUMP_PAD = 16.0
CELL = 2.0                      # um, the sheet's grid step
VOLTS = 0.7

# M8 and M9 straps of each rail: 2.0 um wide every 4.8 um, 0.401 ohm a square
SHEET_OHMS = 0.401 * 4.8 / 2.0

PAYLOAD = "fakeregfile_32x46"
CHECKPOINT = "fakeram_32x46"
MACRO_SIZE = {PAYLOAD: (6.08, 16.8), CHECKPOINT: (6.08, 11.2)}


def read_floorplan(folder):
    report = (folder / "floorplan.txt").read_text()
    die = re.search(r"^die\s+([\d.]+) x ([\d.]+) um", report, re.M)
    core = re.search(r"^core\s+([\d.]+) x ([\d.]+) um", report, re.M)
    if not die or not core:
        sys.exit(f"bump_offset.py: no die or core size in {folder / 'floorplan.txt'}")
    macros = []
    master = None
    for line in (folder / "macros.tcl").read_text().splitlines():
        if "fakeram_32x46" in line and "ref_name" in line:
            master = CHECKPOINT
        elif "fakeregfile_32x46" in line and "ref_name" in line:
            master = PAYLOAD
        match = re.search(r"-location \{([\d.]+) ([\d.]+)\}", line)
        if match:
            macros.append((master, float(match.group(1)), float(match.group(2))))
    if len(macros) != 12:
        sys.exit(f"bump_offset.py: {len(macros)} macros in {folder / 'macros.tcl'}, expected 12")
    return float(die.group(1)), float(die.group(2)), float(core.group(1)), float(core.group(2)), macros


def current_map(width, height, core_width, core_height, macros, power):
    columns, rows = int(round(width / CELL)), int(round(height / CELL))
    load = numpy.zeros((rows, columns))
    margin_x, margin_y = (width - core_width) / 2, (height - core_height) / 2
    core = numpy.zeros_like(load, dtype=bool)
    x = (numpy.arange(columns) + 0.5) * CELL
    y = (numpy.arange(rows) + 0.5) * CELL
    core[numpy.ix_((y > margin_y) & (y < height - margin_y), (x > margin_x) & (x < width - margin_x))] = True
    covered = numpy.zeros_like(core)
    payload_cells = numpy.zeros_like(core)
    for master, left, bottom in macros:
        size_x, size_y = MACRO_SIZE[master]
        inside = numpy.ix_((y > bottom) & (y < bottom + size_y), (x > left) & (x < left + size_x))
        cells = numpy.zeros_like(core)
        cells[inside] = True
        load[cells] += power[master] / cells.sum()
        covered |= cells
        if master == PAYLOAD:
            payload_cells |= cells
    logic = core & ~covered
    load[logic] += power["logic"] / logic.sum()
    return load / 1000 / VOLTS, payload_cells


def bump_grid(width, height, offset_x, offset_y):
    half = BUMP_PAD / 2
    bumps = []
    for column, x in enumerate(numpy.arange(offset_x, width - half + 1e-9, BUMP_PITCH)):
        for row, y in enumerate(numpy.arange(offset_y, height - half + 1e-9, BUMP_PITCH)):
            bumps.append(("VDD" if (column + row) % 2 == 0 else "VSS", x, y))
    return bumps


def solve(load, fixed):
    """Drop of a sheet held at zero on the fixed cells, by conjugate gradients."""
    conductance = 1 / SHEET_OHMS
    free = ~fixed

    def apply(volts):
        volts = numpy.where(free, volts, 0)
        padded = numpy.pad(volts, 1, mode="edge")
        neighbours = padded[:-2, 1:-1] + padded[2:, 1:-1] + padded[1:-1, :-2] + padded[1:-1, 2:]
        return numpy.where(free, conductance * (4 * volts - neighbours), 0)

    right = numpy.where(free, load, 0)
    volts = numpy.zeros_like(load)
    residual = right - apply(volts)
    direction = residual.copy()
    norm = (residual * residual).sum()
    for _ in range(2000):
        product = apply(direction)
        step = norm / (direction * product).sum()
        volts += step * direction
        residual -= step * product
        new_norm = (residual * residual).sum()
        if new_norm < 1e-30:
            break
        direction = residual + new_norm / norm * direction
        norm = new_norm
    return volts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="folder with floorplan.txt and macros.tcl")
    parser.add_argument("--payload-mw", type=float, default=3.0)
    parser.add_argument("--checkpoint-mw", type=float, default=1.5)
    parser.add_argument("--logic-mw", type=float, default=56.0)
    parser.add_argument("--step", type=float, default=1.0)
    parser.add_argument("--offset", type=float, nargs=2, help="evaluate this offset only")
    parser.add_argument("--out", help="also write the list to this file")
    args = parser.parse_args()

    width, height, core_width, core_height, macros = read_floorplan(Path(args.floorplan))
    power = {PAYLOAD: args.payload_mw, CHECKPOINT: args.checkpoint_mw, "logic": args.logic_mw}
    load, payload_cells = current_map(width, height, core_width, core_height, macros, power)
    rows, columns = load.shape
    x = (numpy.arange(columns) + 0.5) * CELL
    y = (numpy.arange(rows) + 0.5) * CELL
    half = BUMP_PAD / 2

    results = []
    steps = numpy.arange(half, half + BUMP_PITCH, args.step)
    offsets = [tuple(args.offset)] if args.offset else itertools.product(steps, steps)
    for offset_x, offset_y in offsets:
        bumps = bump_grid(width, height, offset_x, offset_y)
        worst = {}
        for net in ("VDD", "VSS"):
            fixed = numpy.zeros_like(payload_cells)
            for name, bump_x, bump_y in bumps:
                if name == net:
                    fixed[numpy.ix_(abs(y - bump_y) < half, abs(x - bump_x) < half)] = True
            if not fixed.any():
                break
            worst[net] = 1000 * solve(load, fixed)[payload_cells].max()
        if len(worst) == 2:
            results.append((max(worst.values()), worst["VDD"], worst["VSS"], offset_x, offset_y))

    results.sort()
    best = results[0]
    lines = [
        f"# payload {args.payload_mw} mW, checkpoint {args.checkpoint_mw} mW, logic {args.logic_mw} mW,"
        f" offsets every {args.step} um",
        "# top-strap drop at the payload SRAMs (mV): worse rail, VDD, VSS, then the offset",
    ]
    lines += [f"# {w:.2f} {vdd:.2f} {vss:.2f} at {ox:.1f} {oy:.1f}" for w, vdd, vss, ox, oy in results[:5]]
    lines.append(f"{best[3]:.1f} {best[4]:.1f}")
    if args.out:
        Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
