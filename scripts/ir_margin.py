#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

# The target is 19 mV at 1.25 times the virus power. The static drop is linear in the
# current, so the drop measured at the virus power is scaled by the same factor.
POWER_FACTOR = 1.25
DROP_MAX_MV = 19.0


def value_of(figure):
    return figure.get("value") if isinstance(figure, dict) else figure


def rail_drops(result, path):
    """The drop of each supply net in mV, from the items of the ir check."""
    drops = {}
    for item in result.get("items", []):
        name = str(item.get("name", ""))
        if not name.startswith("drop/"):
            continue
        found = re.search(r"([-+0-9.eE]+) mV\b", str(item.get("text", "")))
        if not found:
            raise ValueError(f"{path}: ir item {name} gives no drop in mV ({item.get('text', '')!r})")
        drops[name.split("/", 1)[1]] = float(found.group(1))
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", nargs="?", default=str(ROOT / "build" / "signoff" / "isq" / "report.json"))
    args = parser.parse_args()

    try:
        path = Path(args.report)
        if not path.is_file():
            raise ValueError(f"no sign-off report at {path}")
        report = json.loads(path.read_text())
        result = report.get("checks", {}).get("ir")
        if not isinstance(result, dict):
            raise ValueError(f"{path}: the run has no ir check")
        drops = rail_drops(result, path)
        figure = value_of(report.get("figures", {}).get("ir_drop_mv"))
        if not drops:
            if not isinstance(figure, (int, float)):
                raise ValueError(f"{path}: no drop per rail and no figure ir_drop_mv")
            drops = {"worst rail": float(figure)}
    except (ValueError, OSError, AttributeError) as error:
        print(f"FAIL  input          {error}")
        print("IR MARGIN FAIL")
        return 2

    print(f"report  {path} (verdict {report.get('verdict', 'not given')}, ir check {result.get('status', 'not given')})")
    passed = True
    for rail, drop in sorted(drops.items()):
        scaled = POWER_FACTOR * drop
        good = scaled <= DROP_MAX_MV
        passed &= good
        print(f"{'PASS' if good else 'FAIL'}  {rail:14s} {drop:.2f} mV at the signed-off power, {scaled:.2f} mV at "
              f"{POWER_FACTOR:g} times (at most {DROP_MAX_MV:g})")
    print(f"IR MARGIN {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
