#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "fanon_rast"))
import bump_sources  # noqa: E402

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]
MESH_LAYERS = ("M8", "M9")


# The check feeds each rail at a pin around each point, as wide as the strap and as long as the step between
# points (2 um by 2 um on the 2 um straps). Mesh nodes inside those pins are held at the supply, and a bump's
# current is what leaves them. No M9 strap is wider than 2 um, so a square of the step holds every such node.
FEED_HALF = bump_sources.POINT_STEP / 2


def read_points(path):
    with open(path, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    return {rail: [(float(x), float(y)) for layer, x, y in sources[rail] if layer == "M9"] for rail in ("VDD", "VSS")}


def owner(points, bumps):
    """Bump of each feed point: the one whose pad it lies under."""
    owners = {}
    for x, y in points:
        for bump in bumps:
            if math.hypot(x - bump[2], y - bump[3]) <= bump_sources.PAD_DIAMETER / 2:
                owners[(x, y)] = bump
                break
        else:
            raise ValueError(f"feed point ({x}, {y}) lies under no bump")
    return owners


def read_rail(path, points, bumps):
    """Current out of each bump of the rail (A), and the worst segment current on each mesh layer (A)."""
    owners = owner(points, bumps)
    cells = {}
    for (x, y), bump in owners.items():
        cells.setdefault((round(x), round(y)), []).append((x, y, bump))

    def fed_by(layer, x, y):
        if layer != "M9":
            return None
        for key_x in (round(x) - 1, round(x), round(x) + 1):
            for key_y in (round(y) - 1, round(y), round(y) + 1):
                for point_x, point_y, bump in cells.get((key_x, key_y), ()):
                    if abs(x - point_x) <= FEED_HALF + 1e-6 and abs(y - point_y) <= FEED_HALF + 1e-6:
                        return bump
        return None

    carried = {bump: 0.0 for bump in bumps}
    worst = {layer: (0.0, None) for layer in MESH_LAYERS}
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != HEADER:
            raise ValueError(f"{path}: unexpected header")
        for number, row in enumerate(rows, start=2):
            if len(row) != 7:
                raise ValueError(f"{path}:{number}: unreadable line")
            try:
                layer0, x0, y0, layer1, x1, y1, current = (
                    row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), abs(float(row[6])))
            except ValueError:
                raise ValueError(f"{path}:{number}: unreadable line")
            if layer0 == layer1 and layer0 in worst and current > worst[layer0][0]:
                worst[layer0] = (current, (x0, y0, x1, y1))
            if "M9" not in (layer0, layer1):
                continue
            bump0 = fed_by(layer0, x0, y0)
            bump1 = fed_by(layer1, x1, y1)
            if bump0 is not None and bump1 is None:
                carried[bump0] += current
            elif bump1 is not None and bump0 is None:
                carried[bump1] += current
    return carried, worst


def main():
    parser = argparse.ArgumentParser(description="Current of each bump and worst M8/M9 segment, from the IR check.")
    parser.add_argument("--ir", required=True, help="the top's sign-off ir folder (NET.current.csv)")
    parser.add_argument("--sources", required=True, help="the feed points that the check was given")
    parser.add_argument("--report", required=True, help="the same run's report.json, for its power")
    parser.add_argument("--volts", type=float, default=0.7, help="supply at the power corner")
    parser.add_argument("--out", help="table to write")
    parser.add_argument("--centred-on", metavar="DEF",
                        help="sources written for the array centred on this DEF's die area (bump_sources.py --centred)")
    args = parser.parse_args()

    try:
        points = read_points(args.sources)
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL: {args.sources}: {error}")
        return 1
    array = bump_sources.SPECIFIED
    if args.centred_on:
        try:
            array = bump_sources.centred_array(bump_sources.PITCH, bump_sources.read_outline(args.centred_on))
        except (OSError, ValueError) as error:
            print(f"FAIL: {error}")
            return 1
    try:
        with open(args.report) as handle:
            power_mw = float(json.load(handle)["figures"]["power_mw"])
    except (OSError, KeyError, TypeError, ValueError) as error:
        print(f"FAIL: {args.report}: no power figure ({error})")
        return 1
    load_ma = power_mw / args.volts
    lines = ["rail\tcolumn\trow\tx_um\ty_um\tcurrent_mA"]
    failed = False
    for rail in ("VDD", "VSS"):
        bumps = [bump for bump in bump_sources.bumps(array) if bump[4] == rail]
        try:
            carried, worst = read_rail(os.path.join(args.ir, f"{rail}.current.csv"), points[rail], bumps)
        except (OSError, ValueError) as error:
            print(f"FAIL: {error}")
            return 1
        for bump in bumps:
            lines.append(f"{rail}\t{bump[0]}\t{bump[1]}\t{bump[2]:.3f}\t{bump[3]:.3f}\t{carried[bump] * 1e3:.3f}")
            if carried[bump] <= 0.0:
                print(f"FAIL: {rail} bump {bump[0]},{bump[1]} carries no current (no mesh node at its feed points)")
                failed = True
        values = [carried[bump] * 1e3 for bump in bumps]
        print(f"{rail}: {len(bumps)} bumps, {sum(values):.1f} mA in all, {min(values):.2f} to {max(values):.2f} mA a bump")
        # Every milliampere of the rail's load must come out of the bumps.
        if abs(sum(values) - load_ma) > 0.02 * load_ma:
            print(f"FAIL: {rail} bumps carry {sum(values):.1f} mA, but {power_mw:.1f} mW at {args.volts} V is {load_ma:.1f} mA")
            failed = True
        for layer in MESH_LAYERS:
            current, where = worst[layer]
            if where is None:
                print(f"FAIL: {rail} has no {layer} segment in the current file")
                failed = True
                continue
            print(f"{rail}: worst {layer} segment {current * 1e3:.2f} mA, "
                  f"({where[0]:.3f}, {where[1]:.3f}) to ({where[2]:.3f}, {where[3]:.3f})")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("bump-currents: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
