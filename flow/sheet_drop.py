#!/usr/bin/env python3

import argparse
import re
from pathlib import Path

import numpy as np

SHEET_OHMS = 0.4        # M8 and M9, per square
SUPPLY = 0.70
MACRO_MW = {"fakeram_32x46": 1.5, "fakeregfile_32x46": 2.0}
MACRO_SIZE = {"fakeram_32x46": (6.08, 11.2), "fakeregfile_32x46": (6.08, 16.8)}


def read_floorplan(folder):
    outline = Path(folder, "floorplan.mk").read_text()
    die = [float(v) for v in re.search(r"DIE_AREA = (.*)", outline).group(1).split()]
    regions = Path(folder, "regions.tcl").read_text()
    pad = float(re.search(r"bump_pad (\S+)", regions).group(1))
    bumps = [(net, float(x), float(y)) for net, x, y in re.findall(r"\{(VDD|VSS) (\S+) (\S+)\}", regions)]
    macros = []
    master = None
    for line in Path(folder, "macros.tcl").read_text().splitlines():
        found = re.search(r'ref_name == (\w+)', line)
        if found:
            master = found.group(1)
        found = re.search(r"-location \{(\S+) (\S+)\}", line)
        if found:
            macros.append((master, float(found.group(1)), float(found.group(2))))
    return die[2], die[3], pad, bumps, macros


def drop(width, height, pad, bumps, macros, net, share, power_mw, step=1.0):
    """Peak static drop in mV of one rail's M8 and M9 straps.

    The straps are taken as a sheet that conducts east-west on M8 and
    north-south on M9, each with the straps' share of the layer. The rail's
    bump pads are held at the supply, the macros draw their fixed power over
    their area and the rest is spread over the die. Layers below M8 are left out.
    """
    columns, rows = int(width / step) + 1, int(height / step) + 1
    x, y = np.meshgrid(np.arange(columns) * step, np.arange(rows) * step)
    held = np.zeros((rows, columns), bool)
    for rail, bx, by in bumps:
        if rail == net:
            held |= (abs(x - bx) <= pad / 2) & (abs(y - by) <= pad / 2)

    macro_mw = sum(MACRO_MW[m] for m, _, _ in macros)
    load = np.full((rows, columns), (power_mw - macro_mw) / 1e3 / SUPPLY / (width * height) * step * step)
    for master, mx, my in macros:
        size_x, size_y = MACRO_SIZE[master]
        inside = (x >= mx) & (x < mx + size_x) & (y >= my) & (y < my + size_y)
        load[inside] += MACRO_MW[master] / 1e3 / SUPPLY / inside.sum()
    load[held] = 0

    conductance = share / SHEET_OHMS

    def apply(v):
        out = np.zeros_like(v)
        d = v[:, 1:] - v[:, :-1]
        out[:, 1:] += conductance * d
        out[:, :-1] -= conductance * d
        d = v[1:, :] - v[:-1, :]
        out[1:, :] += conductance * d
        out[:-1, :] -= conductance * d
        out[held] = v[held]
        return out

    # Conjugate gradients on the sheet's conductance matrix
    v = np.zeros_like(load)
    residual = load - apply(v)
    direction = residual.copy()
    norm = (residual * residual).sum()
    for _ in range(20000):
        product = apply(direction)
        alpha = norm / (direction * product).sum()
        v += alpha * direction
        residual -= alpha * product
        new_norm = (residual * residual).sum()
        if new_norm < 1e-34:
            break
        direction = residual + new_norm / norm * direction
        norm = new_norm
    return v.max() * 1e3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplan", help="folder that flow/floorplan.py wrote")
    parser.add_argument("--width", type=float, default=1.6, help="strap width, um")
    parser.add_argument("--pitch", type=float, default=6.0, help="pitch of one rail's straps, um")
    parser.add_argument("--power", type=float, default=50.0, help="block power, mW")
    args = parser.parse_args()

    width, height, pad, bumps, macros = read_floorplan(args.floorplan)
    share = args.width / args.pitch
    for net in ("VDD", "VSS"):
        print(f"{net}: {drop(width, height, pad, bumps, macros, net, share, args.power):.2f} mV "
              f"at {args.power:.0f} mW with {100 * share:.1f}% of M8 and M9")


if __name__ == "__main__":
    main()
