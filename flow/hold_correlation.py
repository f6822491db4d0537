#!/usr/bin/env python3
"""Hold slack of the extracted layout against the global routes' estimate, end by end."""
import argparse
import math
import sys


def read(path):
    slacks = {}
    for line in open(path):
        name, hold, _ = line.split()
        value = float(hold)
        if math.isfinite(value) and abs(value) < 1e5:
            slacks[name] = value
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimate")
    parser.add_argument("extracted")
    parser.add_argument("--below", type=float, default=40.0, help="ends with an estimated hold slack under this (ps)")
    args = parser.parse_args()

    estimate, extracted = read(args.estimate), read(args.extracted)
    deltas = sorted(extracted[name] - slack for name, slack in estimate.items()
                    if name in extracted and slack < args.below)
    if not deltas:
        sys.exit("hold_correlation.py: no common ends")
    count = len(deltas)
    print(f"{count} ends under {args.below:g} ps by the estimate, extracted minus estimate (ps):")
    for share in (0.001, 0.01, 0.05, 0.5, 0.95, 0.99):
        print(f"  {100 * share:5.1f}%  {deltas[int(share * count)]:+6.2f}")
    for name, values in (("estimate", estimate), ("extracted", extracted)):
        bands = [sum(1 for value in values.values() if low <= value < low + 5) for low in range(0, 40, 5)]
        print(f"{name:10} ends by 5 ps band from 0 to 40 ps: {' '.join(str(band) for band in bands)}")


if __name__ == "__main__":
    main()
