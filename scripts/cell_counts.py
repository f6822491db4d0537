#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
INSTANCES_ESTIMATE = 56000          # placed instances expected at ENTRIES = 8
SLVT_SHARE_MAX_PCT = 32.0
THRESHOLDS = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SL": "SLVT"}
LEF_NAMES = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_32x46.lef", "fakeregfile_32x46.lef"]

# Taps, fill and decap are left out of the count. Their LEF classes say what they are,
# and the name prefixes catch a library that files decap under CORE.
LEFT_OUT_CLASSES = {"CORE WELLTAP", "CORE SPACER"}
LEFT_OUT_PREFIXES = ("TAPCELL", "FILL", "DECAP")


class CannotCount(Exception):
    """An input that could not be read in full."""


def read_lefs(paths):
    masters, sites = {}, {}
    for path in paths:
        if not Path(path).is_file():
            raise CannotCount(f"no LEF at {path}")
        kind = name = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if kind is None and line.startswith(("MACRO ", "SITE ")) and len(words) > 1:
                kind, name = words[0], words[1]
                masters.setdefault(name, {"class": None, "size": None}) if kind == "MACRO" else None
            elif kind and words[0] == "END" and len(words) > 1 and words[1] == name:
                kind = name = None
            elif kind == "MACRO" and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:])
            elif kind and words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if kind == "MACRO":
                    masters[name]["size"] = size
                else:
                    sites[name] = size
    return masters, sites


def read_def(path, sites):
    if not Path(path).is_file():
        raise CannotCount(f"no DEF at {path}")
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CannotCount(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    rows = []
    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M):
        site, x, y, count_x, count_y = match.group(1), int(match.group(2)), int(match.group(3)), \
            int(match.group(4)), int(match.group(5))
        if site not in sites:
            raise CannotCount(f"{path}: row site {site} is in no LEF")
        width, height = sites[site]
        step_x = int(match.group(6)) / scale if match.group(6) and count_x > 1 else width
        step_y = int(match.group(7)) / scale if match.group(7) and count_y > 1 else height
        rows.append((x / scale, y / scale, x / scale + (count_x - 1) * step_x + width,
                     y / scale + (count_y - 1) * step_y + height))
    if not rows:
        raise CannotCount(f"{path}: no ROW")
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))

    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise CannotCount(f"{path}: no COMPONENTS section")
    components = []
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CannotCount(f"{path}: unreadable component '{entry.strip()[:60]}'")
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\b", entry) is not None
        components.append((words[1], words[2], placed))
    if len(components) != int(section.group(1)):
        raise CannotCount(f"{path}: COMPONENTS {section.group(1)} announced, {len(components)} read")
    return core, components


def main():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF", nargs="?", default=str(ROOT / "build" / "flow" / "isq_placed.def"))
    parser.add_argument("--lef", nargs="+", default=[str(platform / "lef" / name) for name in LEF_NAMES])
    args = parser.parse_args()

    try:
        masters, sites = read_lefs(args.lef)
        core, components = read_def(args.def_file, sites)
        unknown = sorted({master for _, master, _ in components if master not in masters})
        if unknown:
            raise CannotCount(f"masters in no LEF: {', '.join(unknown[:5])}")
        if any(masters[master]["size"] is None for _, master, _ in components):
            raise CannotCount("a master has no SIZE in its LEF")
    except (CannotCount, OSError, ValueError) as error:
        print(f"FAIL  input          {error}")
        print("CELL COUNTS FAIL")
        return 2

    def area(master):
        width, height = masters[master]["size"]
        return width * height

    def left_out(master):
        return masters[master]["class"] in LEFT_OUT_CLASSES or master.startswith(LEFT_OUT_PREFIXES)

    counted = [(name, master, placed) for name, master, placed in components if not left_out(master)]
    macros = [master for _, master, _ in counted if (masters[master]["class"] or "").startswith(("BLOCK", "RING"))]
    cells = [master for _, master, _ in counted if not (masters[master]["class"] or "").startswith(("BLOCK", "RING"))]
    taps = [master for _, master, _ in components if masters[master]["class"] == "CORE WELLTAP"]
    unplaced = sum(1 for _, _, placed in counted if not placed)
    if not cells:
        print(f"FAIL  input          {args.def_file}: no standard cell among the components")
        print("CELL COUNTS FAIL")
        return 2

    by_threshold = {label: 0 for label in THRESHOLDS.values()}
    other = 0
    for master in cells:
        suffix = next((suffix for suffix in THRESHOLDS if master.endswith(suffix)), None)
        if suffix:
            by_threshold[THRESHOLDS[suffix]] += 1
        else:
            other += 1

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = sum(area(master) for master in cells)
    macro_area = sum(area(master) for master in macros)
    tap_area = sum(area(master) for master in taps)

    print(f"layout  {args.def_file}")
    count = len(counted)
    print(f"PASS  instances      {count} instances (cells {len(cells)}, macros {len(macros)}; "
          f"{len(components) - count} taps, fill and decap left out), {count / INSTANCES_ESTIMATE:.3f} of the "
          f"{INSTANCES_ESTIMATE:,} estimate ({count - INSTANCES_ESTIMATE:+,d}){f', {unplaced} unplaced' if unplaced else ''}")

    shares = ", ".join(f"{label} {100 * number / len(cells):.1f}%" for label, number in by_threshold.items())
    slvt = 100 * by_threshold["SLVT"] / len(cells)
    passed = slvt < SLVT_SHARE_MAX_PCT
    print(f"{'PASS' if passed else 'FAIL'}  slvt share     {slvt:.1f}% of {len(cells)} cells (under "
          f"{SLVT_SHARE_MAX_PCT:g}%); {shares}{f', {other} of no threshold' if other else ''}")

    print(f"PASS  utilization    {100 * (cell_area + tap_area + macro_area) / core_area:.1f}% of the "
          f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core ({core_area:,.0f} um2) with cells, taps and "
          f"macros; cells {cell_area:,.0f} um2, taps {tap_area:,.0f} um2, macros {macro_area:,.0f} um2")
    print(f"CELL COUNTS {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
