#!/usr/bin/env python3
"""Instances of each stage of a layout run, and what each stage added by kind."""
import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

STAGES = ["3_place", "4_cts", "5_1_grt", "5_2_route_drt", "5_2_route"]
KINDS = [("tree", r"^(clkbuf|clkload|cts_)"), ("hold", r"^hold\d"), ("padded", r"^hold_port"),
         ("eco", r"^eco_hold")]


def names(router, database):
    with tempfile.NamedTemporaryFile("r", suffix=".txt") as listing:
        environment = dict(os.environ, COUNT_DB=str(database), COUNT_OUT=listing.name)
        run = subprocess.run([router, "-exit", "-no_init", str(Path(__file__).with_suffix(".tcl"))],
                             env=environment, capture_output=True, text=True)
        if run.returncode != 0:
            sys.exit(f"stage_counts.py: {database}: {run.stdout[-500:]}{run.stderr[-500:]}")
        return {line.split()[0]: line.split()[1] for line in listing.read().splitlines()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results", help="the flow's results folder")
    parser.add_argument("--router", required=True)
    args = parser.parse_args()

    print(f"{'stage':15} {'instances':>9} {'added':>7} " + " ".join(f"{kind:>7}" for kind, _ in KINDS)
          + f" {'other':>7} {'removed':>7}")
    previous = None
    for stage in STAGES:
        database = Path(args.results) / f"{stage}.odb"
        if not database.is_file():
            print(f"{stage:15} {'not run':>9}")
            continue
        current = names(args.router, database)
        counts = {kind: 0 for kind, _ in KINDS}
        counts["other"] = 0
        added = removed = 0
        if previous is not None:
            for name in current.keys() - previous.keys():
                added += 1
                kind = next((kind for kind, pattern in KINDS if re.search(pattern, name)), "other")
                counts[kind] += 1
            removed = len(previous.keys() - current.keys())
        print(f"{stage:15} {len(current):9d} {added:7d} " + " ".join(f"{counts[kind]:7d}" for kind, _ in KINDS)
              + f" {counts['other']:7d} {removed:7d}")
        previous = current


if __name__ == "__main__":
    main()
