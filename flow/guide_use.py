#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from array import array
from collections import Counter
from pathlib import Path

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
TECH_LEF = "platforms/asap7/lef/asap7_tech_1x_201209.lef"
CHECKPOINT_SIZE = (6.08, 11.2)          # fakeram_32x46
PAYLOAD_SIZE = (6.08, 16.8)             # fakeregfile_32x46
MARGIN = 2.0                            # around the macro columns


def fail(message):
    print(f"guide_use.py: {message}", file=sys.stderr)
    sys.exit(2)


# TECH LEF

def lef_statements(text):
    # PITCH also appears inside LEF58 property strings, so quoted text is dropped
    text = re.sub(r'"[^"]*"', " ", re.sub(r"#[^\n]*", " ", text))
    words = []
    for word in text.replace(";", " ; ").split():
        if word == ";":
            if words:
                yield words
            words = []
        else:
            words.append(word)
            if words[0] in ("LAYER", "END") and len(words) == 2:
                yield words
                words = []


def read_layers(path):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read the tech LEF: {error}")
    layers = {}
    name = None
    for words in lef_statements(text):
        if words[0] == "LAYER":
            name = words[1]
            layers.setdefault(name, {})
        elif words[0] == "END":
            name = None
        elif name and words[0] in ("DIRECTION", "PITCH"):
            layers[name][words[0]] = words[1:]
    found = {}
    for layer in LAYERS:
        entry = layers.get(layer, {})
        direction = entry.get("DIRECTION", [""])[0].lower()
        pitch = entry.get("PITCH", [])
        if direction not in ("horizontal", "vertical") or len(pitch) not in (1, 2):
            fail(f"{path}: no DIRECTION and PITCH for {layer}")
        # With two values the PITCH is x then y, and the tracks of a horizontal layer step in y.
        step = pitch[1] if direction == "horizontal" and len(pitch) == 2 else pitch[0]
        found[layer] = (direction, float(step))
    return found


# FLOORPLAN REGIONS

def read_floorplan(folder):
    folder = Path(folder)
    try:
        summary = (folder / "floorplan.txt").read_text()
        macros = (folder / "macros.tcl").read_text()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read the floorplan: {error}")

    sizes = {}
    for key in ("die", "core"):
        found = re.search(rf"^{key}\s+(\S+) x (\S+) um", summary, re.MULTILINE)
        if not found:
            fail(f"no {key} size in {folder / 'floorplan.txt'}")
        sizes[key] = (float(found.group(1)), float(found.group(2)))
    channel = re.search(r"^bus channel\s+x (\S+) to (\S+) um", summary, re.MULTILINE)
    if not channel:
        fail(f"no bus channel in {folder / 'floorplan.txt'}")
    channel_left, channel_right = float(channel.group(1)), float(channel.group(2))

    (die_width, die_height), (core_width, core_height) = sizes["die"], sizes["core"]
    core_left, core_bottom = (die_width - core_width) / 2, (die_height - core_height) / 2
    core = (core_left, core_bottom, core_left + core_width, core_bottom + core_height)

    placed = {"checkpoints": [], "payloads": []}
    pattern = r"place_macro -macro_name \[lindex \$(checkpoints|payloads) \d+\] -location \{(\S+) (\S+)\}"
    for group, x, y in re.findall(pattern, macros):
        placed[group].append((float(x), float(y)))
    if len(placed["checkpoints"]) != 4 or len(placed["payloads"]) != 8:
        fail(f"{folder / 'macros.tcl'} places {len(placed['checkpoints'])} checkpoint and "
             f"{len(placed['payloads'])} payload macros, expected 4 and 8")

    def bounds(locations, size):
        return (min(x for x, _ in locations), min(y for _, y in locations),
                max(x for x, _ in locations) + size[0], max(y for _, y in locations) + size[1])

    checkpoint = bounds(placed["checkpoints"], CHECKPOINT_SIZE)
    payload = bounds(placed["payloads"], PAYLOAD_SIZE)
    payload = (payload[0] - MARGIN, payload[1] - MARGIN, payload[2] + MARGIN, payload[3] + MARGIN)
    regions = [
        ("checkpoint column", (checkpoint[0] - MARGIN, checkpoint[1], checkpoint[2] + MARGIN, checkpoint[3])),
        ("bus channel", (channel_left, core[1], channel_right, core[3])),
        ("wakeup array", (channel_right, core[1], payload[0], core[3])),
        ("payload columns", payload),
        ("whole core", core),
    ]
    return [(name, tuple(round(value, 4) for value in box)) for name, box in regions]


# ROUTE GUIDE

def read_guide(path):
    boxes = {layer: array("q") for layer in LAYERS}
    extents = Counter()
    state = "name"
    number = 0
    try:
        guide = open(path, errors="replace")
    except OSError as error:
        fail(f"cannot read the guide: {error}")
    with guide:
        for number, line in enumerate(guide, 1):
            words = line.split()
            if not words:
                continue
            if state == "name" and len(words) == 1 and words[0] not in ("(", ")"):
                state = "open"
            elif state == "open" and words == ["("]:
                state = "box"
            elif state == "box" and words == [")"]:
                state = "name"
            elif state == "box" and len(words) == 5:
                try:
                    x0, y0, x1, y1 = (int(word) for word in words[:4])
                except ValueError:
                    fail(f"{path} line {number}: cannot read {line.strip()!r}")
                if x1 <= x0 or y1 <= y0:
                    fail(f"{path} line {number}: empty box {line.strip()!r}")
                if words[4] in boxes:
                    boxes[words[4]].extend((x0, y0, x1, y1))
                    extents[min(x1 - x0, y1 - y0)] += 1
            else:
                fail(f"{path} line {number}: cannot read {line.strip()!r}")
    if state != "name":
        fail(f"{path} line {number}: the file ends inside a net")
    if not extents:
        fail(f"{path}: no guides on {LAYERS[0]} to {LAYERS[-1]}")
    gcell = extents.most_common(1)[0][0]
    return boxes, gcell


# USAGE

def usage(boxes, gcell, layers, regions, dbu):
    lengths = {name: dict.fromkeys(LAYERS, 0.0) for name, _ in regions}
    scaled = [(name, tuple(value * dbu for value in box)) for name, box in regions]
    for layer in LAYERS:
        horizontal = layers[layer][0] == "horizontal"
        flat = boxes[layer]
        for index in range(0, len(flat), 4):
            x0, y0, x1, y1 = flat[index:index + 4]
            if not horizontal:
                x0, y0, x1, y1 = y0, x0, y1, x1
            # One gcell along the layer is a via or pin landing, not a wire. The last
            # gcell of a row takes the die's remainder but stays under two gcells.
            if x1 - x0 < 2 * gcell:
                continue
            for name, box in scaled:
                left, bottom, right, top = box if horizontal else (box[1], box[0], box[3], box[2])
                along = min(x1, right) - max(x0, left)
                across = min(y1, top) - max(y0, bottom)
                # A gcell row cut by the region's edge counts by its share inside, so that
                # neighbouring regions add up.
                if along > 0 and across > 0:
                    lengths[name][layer] += along * across / (y1 - y0) / dbu
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guide", help="route.guide of the global route")
    parser.add_argument("--region", nargs=5, action="append", metavar=("NAME", "X0", "Y0", "X1", "Y1"),
                        help="a region in um; repeat for more")
    parser.add_argument("--floorplan", help="floorplan folder, for the default regions")
    parser.add_argument("--tech-lef", help=f"default $FLOW_HOME/{TECH_LEF}")
    parser.add_argument("--dbu", type=int, default=1000, help="database units per um")
    parser.add_argument("--json", help="write the numbers to this file")
    args = parser.parse_args()

    # REGIONS
    if args.region:
        regions = []
        for name, *values in args.region:
            try:
                box = tuple(float(value) for value in values)
            except ValueError:
                fail(f"region {name}: {' '.join(values)} is no box in um")
            if box[2] <= box[0] or box[3] <= box[1]:
                fail(f"region {name}: {' '.join(values)} is empty")
            regions.append((name, box))
    elif args.floorplan:
        regions = read_floorplan(args.floorplan)
    else:
        fail("no --region and no --floorplan")

    # LAYERS AND GUIDES
    tech_lef = args.tech_lef
    if not tech_lef:
        if not os.environ.get("FLOW_HOME"):
            fail("no --tech-lef and no FLOW_HOME")
        tech_lef = Path(os.environ["FLOW_HOME"], TECH_LEF)
    layers = read_layers(tech_lef)
    boxes, gcell = read_guide(args.guide)
    lengths = usage(boxes, gcell, layers, regions, args.dbu)

    # PERCENT OF TRACKS
    results = []
    for name, box in regions:
        width, height = box[2] - box[0], box[3] - box[1]
        entry = {"name": name, "box_um": list(box), "layers": {}}
        for layer in LAYERS:
            direction, pitch = layers[layer]
            along, across = (width, height) if direction == "horizontal" else (height, width)
            capacity = across / pitch * along
            entry["layers"][layer] = {"percent": round(100 * lengths[name][layer] / capacity, 2),
                                      "length_um": round(lengths[name][layer], 1),
                                      "capacity_um": round(capacity, 1)}
        results.append(entry)

    # REPORT
    name_width = max(len("region"), *(len(entry["name"]) for entry in results))
    boxes_header = f"{'x0':>8} {'y0':>8} {'x1':>8} {'y1':>8}"
    print(f"guide {args.guide}, gcell {gcell / args.dbu:g} um")
    print("tracks used by the guides, percent")
    print(f"{'region':{name_width}} {boxes_header} " + " ".join(f"{layer:>6}" for layer in LAYERS))
    for entry in results:
        corners = " ".join(f"{value:8.3f}" for value in entry["box_um"])
        print(f"{entry['name']:{name_width}} {corners} "
              + " ".join(f"{entry['layers'][layer]['percent']:6.1f}" for layer in LAYERS))
    print("guide length, um")
    print(f"{'region':{name_width}} " + " ".join(f"{layer:>8}" for layer in LAYERS))
    for entry in results:
        print(f"{entry['name']:{name_width}} "
              + " ".join(f"{entry['layers'][layer]['length_um']:8.0f}" for layer in LAYERS))

    if args.json:
        record = {"guide": str(args.guide), "dbu": args.dbu, "gcell_um": gcell / args.dbu,
                  "layers": {layer: {"direction": layers[layer][0], "pitch_um": layers[layer][1]}
                             for layer in LAYERS},
                  "regions": results}
        Path(args.json).write_text(json.dumps(record, indent=2) + "\n")


if __name__ == "__main__":
    main()
