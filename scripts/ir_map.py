#!/usr/bin/env python3
"""Picture of the static drop of one rail from sign-off's voltage file, and its worst points.

Each pixel is the worst drop of the cell and macro supply pins in a 1 um square, on
a scale from 0 to the limit. Squares without a pin stay grey. The summary lists the
worst pins, the worst drop by the layer of the pin, and the worst over the payload
and checkpoint SRAMs.
"""
import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

SCALE_UM = 1.0
PIXELS_PER_SQUARE = 4


def colour(fraction):
    """Blue through green and yellow to red; white above the limit."""
    if fraction > 1:
        return (255, 255, 255)
    stops = [(0.0, (20, 40, 160)), (0.35, (30, 170, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="NET.voltage.csv of a sign-off run's ir folder")
    parser.add_argument("--volts", type=float, required=True, help="the rail's ideal voltage")
    parser.add_argument("--limit-mv", type=float, required=True)
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    path = Path(args.voltages)
    if not path.is_file():
        print(f"ir_map.py: no voltage file {path}")
        return 2
    pins = []
    with path.open() as table:
        reader = csv.DictReader(table)
        needed = {"Instance", "Layer", "X location", "Y location", "Voltage"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            print(f"ir_map.py: {path} lacks the columns {sorted(needed)}")
            return 2
        for line, row in enumerate(reader, start=2):
            try:
                pins.append((row["Instance"].replace("\\", ""), row["Layer"], float(row["X location"]),
                             float(row["Y location"]), abs(args.volts - float(row["Voltage"])) * 1000))
            except ValueError:
                print(f"ir_map.py: {path}:{line}: unreadable row")
                return 2
    if not pins:
        print(f"ir_map.py: {path} holds no pin")
        return 2

    columns, rows = int(args.die[0] / SCALE_UM) + 1, int(args.die[1] / SCALE_UM) + 1
    worst = {}
    for _, _, x, y, drop in pins:
        square = (int(x / SCALE_UM), int(y / SCALE_UM))
        worst[square] = max(worst.get(square, 0.0), drop)
    picture = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            drop = worst.get((column, row))
            pixel = (90, 90, 90) if drop is None else colour(drop / args.limit_mv)
            line += [pixel] * PIXELS_PER_SQUARE
        picture += [line] * PIXELS_PER_SQUARE
    write_png(args.png, columns * PIXELS_PER_SQUARE, rows * PIXELS_PER_SQUARE, picture)

    pins.sort(key=lambda pin: -pin[4])
    print(f"{path}: {len(pins)} pins, worst {pins[0][4]:.2f} mV against {args.limit_mv} mV; picture {args.png}")
    for name, layer, x, y, drop in pins[:5]:
        print(f"  {drop:6.2f} mV  {layer:3} ({x:7.2f}, {y:7.2f})  {name}")
    layers = {}
    for _, layer, _, _, drop in pins:
        layers[layer] = max(layers.get(layer, 0.0), drop)
    print("  worst by pin layer: " + ", ".join(f"{layer} {drop:.2f} mV" for layer, drop in sorted(layers.items())))
    for label, part in (("payload SRAMs", "u_payload_"), ("checkpoint SRAMs", "u_checkpoints.")):
        drops = [drop for name, _, _, _, drop in pins if part in name and name.endswith("u_macro")]
        if drops:
            print(f"  worst at the {label}: {max(drops):.2f} mV")
    return 0


if __name__ == "__main__":
    sys.exit(main())
