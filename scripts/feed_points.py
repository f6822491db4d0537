#!/usr/bin/env python3
import argparse
import sys
import tomllib

NETS = ("VDD", "VSS")


def read_points(path):
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ValueError(f"{path}: {error}") from None
    sources = data.get("power", {}).get("sources", {})
    points = {}
    for net in NETS:
        entries = sources.get(net)
        if not entries:
            raise ValueError(f"{path}: no feed points for {net}")
        try:
            points[net] = {(layer, round(float(x), 3), round(float(y), 3)) for layer, x, y in entries}
        except (TypeError, ValueError):
            raise ValueError(f"{path}: a {net} feed point is not [layer, x, y]") from None
        if len(points[net]) != len(entries):
            raise ValueError(f"{path}: {net} lists a feed point twice")
    return points


def main():
    parser = argparse.ArgumentParser(description="Compare the supply feed points of two sign-off fragments.")
    parser.add_argument("expected")
    parser.add_argument("actual")
    args = parser.parse_args()

    try:
        expected = read_points(args.expected)
        actual = read_points(args.actual)
    except ValueError as error:
        print(f"FAIL  input  {error}")
        print("FEED POINTS FAIL")
        return 2

    differences = 0
    for net in NETS:
        missing = sorted(expected[net] - actual[net])
        extra = sorted(actual[net] - expected[net])
        differences += len(missing) + len(extra)
        state = "PASS" if not missing and not extra else "FAIL"
        print(f"{state}  {net}  {len(expected[net])} expected, {len(actual[net])} found, "
              f"{len(missing)} missing, {len(extra)} extra")
        for point in missing[:5]:
            print(f"      missing {point}")
        for point in extra[:5]:
            print(f"      extra   {point}")
    print("FEED POINTS PASS" if differences == 0 else "FEED POINTS FAIL")
    return 0 if differences == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
