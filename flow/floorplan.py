#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

ROW = 0.27
SITE = 0.054
GRID_X = 0.108                  # common step of the sites and the M1 and M3 tracks
MACRO_STEP_Y = 0.048            # M4 track pitch, so the macros' M4 pins sit on tracks
UTILIZATION = 0.47
ASPECT = 1.5                    # width over height
MARGIN_Y = 1.08
MARGIN_X = MARGIN_Y * ASPECT    # keeps the die at 3:2 as well as the core

CHECKPOINT = "fakeram_32x46"
PAYLOAD = "fakeregfile_32x46"
HALO = 2.0                      # rows cut around every macro
MIN_ROW_PIECE = 14.0            # a shorter row piece beside a macro gets no tap
WEST_STRIP = 16.0               # port registers west of the checkpoint column
EAST_STRIP = 16.0               # issue and load-tag registers east of the payload columns
PAYLOAD_CHANNEL = 8.0           # between the two payload columns, routing only
CHECKPOINT_GAP = 1.08           # between checkpoint macros in their column

# Crossing-bus channel. The bus has 288 wires that run north to south on M5 and
# M7. Straps take about a fifth of those tracks, and we let the bus fill half of
# what is left, so the rest stays free for rename's outputs crossing on M4 and M6.
BUS_WIRES = 288
BUS_TRACKS_PER_UM = 1 / 0.048 + 1 / 0.064
BUS_STRAP_SHARE = 0.2
BUS_TRACK_USE = 0.5
BUS_FENCE_DENSITY = 0.6

BUMP_PITCH = 50.0
BUMP_PAD = 16.0


def snap(value, step):
    return round(round(value / step) * step, 4)


def snap_down(value, step):
    return round(math.floor(value / step + 1e-9) * step, 4)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def read_netlist(path, masters):
    """Instances of the netlist as (master, name), only those of known masters."""
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    instances = []
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) in masters:
                instances.append((match.group(1), match.group(2).lstrip("\\")))
    return instances


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def bump_grid(die_width, die_height, offset_x, offset_y):
    """Bumps whose centre lies on the die, alternating VDD and VSS in both directions."""
    bumps = []
    column = 0
    x = offset_x
    while x <= die_width:
        row = 0
        y = offset_y
        while y <= die_height:
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            bumps.append((net, round(x, 3), round(y, 3)))
            y += BUMP_PITCH
            row += 1
        x += BUMP_PITCH
        column += 1
    return bumps


def nearest(bumps, net, x, y):
    return min(math.hypot(bx - x, by - y) for n, bx, by in bumps if n == net)


def place_bumps(die_width, die_height, pairs):
    """Grid offset that brings every payload pair closest to one bump of each rail.

    The chip's bump grid is fixed, so the offset stands for where the block sits
    on it. Only offsets that keep each pad whole on the die are tried.
    """
    best = None
    half = BUMP_PAD / 2
    steps = [half + step * 0.5 for step in range(int((BUMP_PITCH) / 0.5))]
    for offset_x in steps:
        for offset_y in steps:
            bumps = bump_grid(die_width - half, die_height - half, offset_x, offset_y)
            if not any(n == "VSS" for n, _, _ in bumps):
                continue
            worst = max(max(nearest(bumps, "VDD", x, y), nearest(bumps, "VSS", x, y)) for x, y in pairs)
            if best is None or worst < best[0] - 1e-6:
                best = (worst, offset_x, offset_y, bumps)
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--core", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="keep this core, in um, in place of the one sized from the netlist")
    parser.add_argument("--payload-pull", type=float, default=0.0, metavar="UM",
                        help="move the north and south payload pairs this far toward the core's middle, "
                             "after the bumps are placed for the bands")
    parser.add_argument("--payload-west", type=float, default=0.0, metavar="UM",
                        help="move both payload columns this far west, after the bumps are placed")
    parser.add_argument("--bump-offset", type=float, nargs=2, metavar=("X", "Y"),
                        help="keep this offset of the bump grid, in um, in place of the one fitted to the pairs")
    parser.add_argument("--pairs-at-bumps", type=float, metavar="GAP",
                        help="place the payload pairs two about each bump row, GAP um apart across the row, "
                             "in place of one a band")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    for macro in (CHECKPOINT, PAYLOAD):
        if macro not in sizes:
            sys.exit(f"floorplan.py: no LEF size for {macro}")
    instances = read_netlist(args.netlist, sizes)
    if not instances:
        sys.exit(f"floorplan.py: no cells of the given LEFs in {args.netlist}")

    for strip in (WEST_STRIP, EAST_STRIP):
        if strip < MIN_ROW_PIECE:
            sys.exit(f"floorplan.py: a strip of {strip} um beside the macros would get no taps")

    # AREAS
    macro_masters = (CHECKPOINT, PAYLOAD)
    cell_area = sum(sizes[m][0] * sizes[m][1] for m, _ in instances if m not in macro_masters)
    checkpoints = sorted((n for m, n in instances if m == CHECKPOINT), key=natural_key)
    payloads = sorted((n for m, n in instances if m == PAYLOAD), key=natural_key)
    if len(checkpoints) != 4 or len(payloads) != 8:
        sys.exit(f"floorplan.py: expected 4 {CHECKPOINT} and 8 {PAYLOAD}, found "
                 f"{len(checkpoints)} and {len(payloads)}")
    macro_area = sum(sizes[m][0] * sizes[m][1] for m, _ in instances if m in macro_masters)
    bus_area = sum(sizes[m][0] * sizes[m][1] for m, n in instances
                   if n.startswith("u_xbus") and m not in macro_masters)
    if bus_area == 0:
        sys.exit("floorplan.py: no cells under u_xbus")

    # OUTLINE
    # An even row count makes 7.5 sites a row, so the core is exactly 3:2.
    core_area = (cell_area + macro_area) / UTILIZATION
    rows = 2 * round(math.sqrt(core_area / ASPECT) / ROW / 2)
    if args.core:
        rows = round(args.core[1] / ROW)
        if abs(rows * ROW - args.core[1]) > 1e-6 or rows % 2:
            sys.exit(f"floorplan.py: a core {args.core[1]} um high is no even number of rows")
    sites = rows * 15 // 2
    if args.core:
        sites = round(args.core[0] / SITE)
    core_width = round(sites * SITE, 4)
    core_height = round(rows * ROW, 4)
    if args.core and abs(core_width - args.core[0]) > 1e-6:
        sys.exit(f"floorplan.py: a core {args.core[0]} um wide is no whole number of sites")
    die_width = round(core_width + 2 * MARGIN_X, 4)
    die_height = round(core_height + 2 * MARGIN_Y, 4)
    core_left, core_bottom = MARGIN_X, MARGIN_Y
    core_right, core_top = core_left + core_width, core_bottom + core_height

    # CHECKPOINT COLUMN
    # Turned MY so the pins face east toward the map, centred on the core's height.
    checkpoint_width, checkpoint_height = sizes[CHECKPOINT]
    checkpoint_x = snap(core_left + WEST_STRIP + HALO, GRID_X)
    column_height = 4 * checkpoint_height + 3 * CHECKPOINT_GAP
    column_top = core_bottom + (core_height + column_height) / 2
    checkpoint_slots = []
    for index, name in enumerate(checkpoints):
        y = column_top - (index + 1) * checkpoint_height - index * CHECKPOINT_GAP
        checkpoint_slots.append((name, checkpoint_x, snap(y, MACRO_STEP_Y), "MY"))

    # CROSSING-BUS CHANNEL AND FENCE
    channel_width = BUS_WIRES / (BUS_TRACKS_PER_UM * (1 - BUS_STRAP_SHARE) * BUS_TRACK_USE)
    channel_left = snap(core_left + core_width / 3, GRID_X)
    channel_right = snap(channel_left + channel_width, GRID_X)
    fence_height = snap(bus_area / BUS_FENCE_DENSITY / (channel_right - channel_left), ROW)
    fence_bottom = snap(core_bottom + (core_height - fence_height) / 2, ROW)
    fence = (channel_left, fence_bottom, channel_right, round(fence_bottom + fence_height, 4))

    # PAYLOAD COLUMNS
    # A pair per queue band, queue 0 north. The inner macro keeps R0 with its pins
    # facing west to the select spine, the outer one is mirrored to face east.
    payload_width, payload_height = sizes[PAYLOAD]
    outer_x = snap_down(core_right - EAST_STRIP - HALO - payload_width, GRID_X)
    inner_x = snap_down(outer_x - PAYLOAD_CHANNEL - payload_width, GRID_X)
    band_height = core_height / 4
    payload_slots = []
    pair_centres = []
    for queue in range(4):
        centre = core_top - (queue + 0.5) * band_height
        y = snap(centre - payload_height / 2, MACRO_STEP_Y)
        inner, outer = payloads[2 * queue], payloads[2 * queue + 1]
        payload_slots.append((inner, inner_x, y, "R0"))
        payload_slots.append((outer, outer_x, y, "MY"))
        pair_centres.append(((inner_x + outer_x + payload_width) / 2, y + payload_height / 2))

    # BUMPS
    worst, offset_x, offset_y, bumps = place_bumps(die_width, die_height, pair_centres)
    if args.bump_offset:
        offset_x, offset_y = args.bump_offset
        half = BUMP_PAD / 2
        bumps = bump_grid(die_width - half, die_height - half, offset_x, offset_y)
        if offset_x < half or offset_y < half or not any(n == "VSS" for n, _, _ in bumps):
            sys.exit(f"floorplan.py: the bump offset {offset_x} {offset_y} leaves a pad off the die or no VSS bump")
        worst = max(max(nearest(bumps, "VDD", x, y), nearest(bumps, "VSS", x, y)) for x, y in pair_centres)

    # In a core too short for a pair a band, two pairs stand about each bump row,
    # GAP apart, queue 0 north, so each pair has the pad of its row beside it.
    if args.pairs_at_bumps is not None:
        rows_y = sorted({y for _, _, y in bumps}, reverse=True)
        if len(rows_y) != 2:
            sys.exit(f"floorplan.py: {len(rows_y)} bump rows; pairs about the rows need two")
        centres = []
        for row_y in rows_y:
            step = (payload_height + args.pairs_at_bumps) / 2
            centres += [row_y + step, row_y - step]
        payload_slots = []
        pair_centres = []
        for queue, centre in enumerate(centres):
            y = snap(centre - payload_height / 2, MACRO_STEP_Y)
            if y < core_bottom + HALO or y + payload_height > core_top - HALO:
                sys.exit(f"floorplan.py: the pair of queue {queue} at y {y} leaves the core's halo")
            inner, outer = payloads[2 * queue], payloads[2 * queue + 1]
            payload_slots.append((inner, inner_x, y, "R0"))
            payload_slots.append((outer, outer_x, y, "MY"))
            pair_centres.append(((inner_x + outer_x + payload_width) / 2, y + payload_height / 2))
        worst = max(max(nearest(bumps, "VDD", x, y), nearest(bumps, "VSS", x, y)) for x, y in pair_centres)

    # The outer pairs sit farthest from the bump rows, so they may be pulled inward, and
    # both columns may move west toward the bump column between them and the logic.
    pull = snap(args.payload_pull, MACRO_STEP_Y)
    west = snap(args.payload_west, GRID_X)
    if pull or west:
        for index, (name, x, y, orient) in enumerate(payload_slots):
            step = -pull if index < 2 else pull if index >= 6 else 0
            payload_slots[index] = (name, round(x - west, 4), round(y + step, 4), orient)

    # PINS
    # Edges follow the data flow. The crossing bus is centred on its channel, the
    # clock and core reset on the north edge's centre, AXI east of them.
    middle = die_width / 2
    pins = [
        ("uop_* retire_* recover_*", "left:*"),
        ("issue_* load_*", "right:*"),
        ("xbus_in_*", f"bottom:{channel_left:.3f}-{channel_right:.3f}"),
        ("xbus_out_*", f"top:{channel_left:.3f}-{channel_right:.3f}"),
        ("clk rst_n", f"top:{middle - 2:.3f}-{middle + 2:.3f}"),
        ("s_axi_*", f"top:{middle + 4:.3f}-{inner_x - 4:.3f}"),
        ("scan_* test_mode", f"bottom:{channel_right + 4:.3f}-{inner_x - 4:.3f}"),
    ]

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    stamp = f"Generated by flow/floorplan.py from {args.netlist}; do not edit."

    (out / "floorplan.mk").write_text(
        f"# {stamp}\n"
        f"export DIE_AREA = 0 0 {die_width} {die_height}\n"
        f"export CORE_AREA = {core_left} {core_bottom} {core_right:.4f} {core_top:.4f}\n")

    lines = [f"# {stamp}", "", "# CHECKPOINT SRAMS"]
    lines.append(f"set checkpoints [lsort -dictionary [lmap cell [get_cells -hierarchical "
                 f"-filter \"ref_name == {CHECKPOINT}\"] {{get_full_name $cell}}]]")
    for index, (_, x, y, orient) in enumerate(checkpoint_slots):
        lines.append(f"place_macro -macro_name [lindex $checkpoints {index}] -location {{{x} {y}}} "
                     f"-orientation {orient} -exact")
    lines += ["", "# PAYLOAD SRAMS, INNER AND OUTER OF EACH QUEUE BAND"]
    lines.append(f"set payloads [lsort -dictionary [lmap cell [get_cells -hierarchical "
                 f"-filter \"ref_name == {PAYLOAD}\"] {{get_full_name $cell}}]]")
    for index, (_, x, y, orient) in enumerate(payload_slots):
        lines.append(f"place_macro -macro_name [lindex $payloads {index}] -location {{{x} {y}}} "
                     f"-orientation {orient} -exact")
    lines += ["", "foreach macro [concat $checkpoints $payloads] {",
              "  [[ord::get_db_block] findInst $macro] setPlacementStatus FIRM", "}", ""]
    (out / "macros.tcl").write_text("\n".join(lines))

    lines = [f"# {stamp}", ""]
    for names, region in pins:
        lines.append(f"set_io_pin_constraint -pin_names [get_ports {{{names}}}] -region {region}")
    (out / "pins.tcl").write_text("\n".join(lines) + "\n")

    lines = [f"# {stamp}", "",
             f"set ::bus_fence {{{' '.join(f'{v:.4f}' for v in fence)}}}",
             f"set ::payload_channel {{{inner_x + payload_width - west:.4f} {outer_x - west:.4f}}}",
             f"set ::bump_pad {BUMP_PAD}",
             "set ::bumps {"]
    lines += [f"  {{{net} {x} {y}}}" for net, x, y in bumps]
    lines.append("}")
    (out / "regions.tcl").write_text("\n".join(lines) + "\n")

    summary = [
        f"cell area           {cell_area:10.1f} um2 ({len(instances) - 12} cells)",
        f"macro area          {macro_area:10.1f} um2",
        f"core                {core_width} x {core_height} um ({rows} rows, {sites} sites)",
        f"die                 {die_width} x {die_height} um",
        f"utilization         {100 * (cell_area + macro_area) / (core_width * core_height):10.1f} %",
        f"bus channel         x {channel_left} to {channel_right} um ({channel_width:.1f} um needed)",
        f"bus fence           {fence} ({bus_area:.1f} um2 of cells)",
        f"checkpoint column   x {checkpoint_x} um, MY",
        f"payload columns     inner x {inner_x} R0, outer x {outer_x} MY, channel "
        f"{outer_x - inner_x - payload_width:.2f} um",
        f"bump offset         {offset_x} {offset_y} um, worst pair to a bump of each rail {worst:.1f} um",
    ]
    if args.pairs_at_bumps is not None:
        summary.append(f"payload pairs       two about each bump row, {args.pairs_at_bumps} um apart across it")
    if args.payload_pull or args.payload_west:
        summary.append(f"payload moves       {args.payload_west} um west, outer pairs {args.payload_pull} um inward; "
                       f"pins and bumps as for the columns above")
    (out / "floorplan.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
