#!/usr/bin/env python3
import argparse
import os
import sys
import tomllib

RAILS = ("VDD", "VSS")
LAYER = "M9"


def read_sources(path):
    """Feed points of each rail from a bump file: {rail: [(x, y), ...]} in um."""
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    sources = config.get("power", {}).get("sources", {})
    points = {}
    for rail in RAILS:
        entries = sources.get(rail)
        if not entries:
            raise ValueError(f"{path}: no feed points for {rail}")
        points[rail] = []
        for entry in entries:
            if len(entry) != 3 or entry[0] != LAYER:
                raise ValueError(f"{path}: {rail} point {entry} is not [\"{LAYER}\", x, y]")
            points[rail].append((float(entry[1]), float(entry[2])))
    return points


def main():
    parser = argparse.ArgumentParser(description="Source files for analyze_power_grid -vsrc from the top's bump file.")
    parser.add_argument("--bumps", required=True, help="bump file with [power] sources of each rail")
    parser.add_argument("--out", required=True, help="folder for RAIL.vsrc")
    parser.add_argument("--size", type=float, default=2.0, help="side of the square fed at each point, in um")
    parser.add_argument("--volts", type=float, default=0.7, help="supply of the power rail")
    args = parser.parse_args()
    if args.size <= 0:
        parser.error("--size must be positive")

    try:
        points = read_sources(args.bumps)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL: {error}")
        return 1

    os.makedirs(args.out, exist_ok=True)
    for rail in RAILS:
        volts = args.volts if rail == "VDD" else 0.0
        with open(os.path.join(args.out, f"{rail}.vsrc"), "w") as handle:
            for x, y in points[rail]:
                handle.write(f"{x:.3f}, {y:.3f}, {args.size:g}, {volts:g}\n")
    print(f"{len(points['VDD'])} VDD and {len(points['VSS'])} VSS feed points, {args.size:g} um squares")
    return 0


if __name__ == "__main__":
    sys.exit(main())
