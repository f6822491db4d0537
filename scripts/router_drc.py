#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

TYPE = re.compile(r"violation type: (\S.*)$")
SOURCES = re.compile(r"\tsrcs:( \S+)*$")
BOX = re.compile(r"\tbbox = \(-?[\d.]+, -?[\d.]+\) - \(-?[\d.]+, -?[\d.]+\) on Layer (\S+)$")


def read_report(path):
    """Each violation of the router's report as (type, layer)."""
    lines = path.read_text().splitlines()
    if len(lines) % 3:
        raise ValueError(f"{path}: {len(lines)} lines, not whole violations of three lines")
    violations = []
    for start in range(0, len(lines), 3):
        kind = TYPE.match(lines[start])
        sources = SOURCES.match(lines[start + 1])
        box = BOX.match(lines[start + 2])
        if not (kind and sources and box):
            raise ValueError(f"{path}: line {start + 1} does not start a violation: {lines[start]!r}")
        violations.append((kind.group(1), box.group(1)))
    return violations


def read_summary(path):
    found = re.search(r"^markers (\d+)$", path.read_text(), re.M)
    if not found:
        raise ValueError(f"{path}: no marker count")
    return int(found.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("summary")
    args = parser.parse_args()

    try:
        violations = read_report(Path(args.report))
        markers = read_summary(Path(args.summary))
        if markers != len(violations):
            raise ValueError(f"{args.report} lists {len(violations)} violations, the database holds {markers}")
    except (ValueError, OSError) as error:
        print(f"FAIL  input  {error}")
        print("ROUTER DRC FAIL")
        return 2

    for (kind, layer), count in sorted(collections.Counter(violations).items()):
        print(f"FAIL  {layer:<4} {kind}: {count}")
    print(f"{len(violations)} violations in {args.report}")
    print("ROUTER DRC PASS" if not violations else "ROUTER DRC FAIL")
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
