#!/usr/bin/env python3
"""Release 1.2's pins on a shorter die of the same width.

Reads the pin boxes of the release layout (one line a pin: name, layer and box in
database units, as flow/pin_boxes.tcl writes them) and writes them for a die of the
same width and a new height. North and south pins keep their x and their layer, and
the north ones move with the top edge. West and east pins keep their layer and their
order along the edge: each centre is scaled to the new height, put on the nearest
track and, where that would bring it closer to the pin before it than the release's
closest pair, moved up by tracks until it is not.
"""
import argparse
import re
import sys

LINE = re.compile(r"^(\{[^}]*\}|\S+) (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$")


def read_pins(path):
    pins = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.strip()
            if not line:
                continue
            match = LINE.match(line)
            if not match:
                sys.exit(f"dense_pins.py: {path}:{number}: unreadable line: {line}")
            name, layer = match.group(1), match.group(2)
            pins.append([name, layer] + [int(value) for value in match.groups()[2:]])
    if not pins:
        sys.exit(f"dense_pins.py: no pins in {path}")
    return pins


def edge_of(pin, width, height):
    _, _, x0, y0, x1, y1 = pin
    edges = [name for name, on in (("west", x0 == 0), ("east", x1 == width),
                                   ("south", y0 == 0), ("north", y1 == height)) if on]
    if len(edges) != 1:
        sys.exit(f"dense_pins.py: pin {pin[0]} touches {len(edges)} die edges")
    return edges[0]


def place_side(pins, scale, pitch, top):
    """Scaled, track-aligned centres along a west or east edge, in the release's order."""
    centres = [(pin[3] + pin[5]) // 2 for pin in pins]
    phases = {centre % pitch for centre in centres}
    if len(phases) != 1:
        sys.exit(f"dense_pins.py: the release's side pins stand on {len(phases)} track phases")
    phase = phases.pop()
    order = sorted(range(len(pins)), key=lambda index: centres[index])
    ordered = [centres[index] for index in order]
    gap = min(b - a for a, b in zip(ordered, ordered[1:]))
    placed = {}
    last = None
    for index in order:
        centre = round((centres[index] * scale - phase) / pitch) * pitch + phase
        if last is not None and centre - last < gap:
            centre = last + -(-(gap) // pitch) * pitch
        placed[index] = centre
        last = centre
    half = max((pin[5] - pin[3]) // 2 for pin in pins)
    if min(placed.values()) - half < 0 or last + half > top:
        sys.exit("dense_pins.py: the side pins do not fit the new edge")
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pins", help="pin boxes of the release layout")
    parser.add_argument("--die", type=int, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"),
                        help="the release's die in database units")
    parser.add_argument("--height", type=int, required=True, help="the new die's height in database units")
    parser.add_argument("--pitch", type=int, default=48, help="track pitch of the side pins' layer, database units")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    width, height = args.die
    pins = read_pins(args.pins)
    sides = {"west": [], "east": [], "south": [], "north": []}
    for pin in pins:
        sides[edge_of(pin, width, height)].append(pin)

    out = []
    for pin in sides["south"]:
        out.append(list(pin))
    for pin in sides["north"]:
        shift = args.height - height
        out.append(pin[:3] + [pin[3] + shift, pin[4], pin[5] + shift])
    scale = args.height / height
    for side in ("west", "east"):
        placed = place_side(sides[side], scale, args.pitch, args.height)
        for index, pin in enumerate(sides[side]):
            centre = placed[index]
            low = (pin[5] - pin[3]) // 2
            out.append(pin[:3] + [centre - low, pin[4], centre - low + pin[5] - pin[3]])

    with open(args.out, "w") as text:
        for name, layer, x0, y0, x1, y1 in out:
            text.write(f"{name} {layer} {x0} {y0} {x1} {y1}\n")
    print(f"dense_pins.py: {len(sides['west'])} west, {len(sides['east'])} east, {len(sides['south'])} south "
          f"and {len(sides['north'])} north pins for a die {args.height} units high")


if __name__ == "__main__":
    main()
