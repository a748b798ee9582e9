#!/usr/bin/env python3
import argparse
import re
import sys

SLVT_SUFFIX = "_ASAP7_75t_SL"
CELL_PATTERN = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")
PLACED = {"PLACED", "FIXED", "COVER"}


def read_components(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path}: no COMPONENTS section")
    declared = int(match.group(1))
    components = []
    for entry in match.group(2).split(";"):
        tokens = entry.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 3:
            raise ValueError(f"{path}: cannot parse component entry '{' '.join(tokens[:6])}'")
        status = next((word for word in tokens[3:] if word in PLACED or word == "UNPLACED"), "UNPLACED")
        components.append((tokens[1], tokens[2], status))
    if len(components) != declared:
        raise ValueError(f"{path}: {len(components)} components read, {declared} declared")
    return components


def count(path, lane_master):
    counts = {"cells": 0, "slvt": 0, "physical": 0, "lanes": 0, "macros": 0}
    unplaced = []
    for name, master, status in read_components(path):
        if master == lane_master:
            counts["lanes"] += 1
            continue
        if not CELL_PATTERN.search(master):
            counts["macros"] += 1
            continue
        if master.startswith(PHYSICAL_PREFIXES):
            counts["physical"] += 1
            continue
        if status not in PLACED:
            unplaced.append(name)
            continue
        counts["cells"] += 1
        if master.endswith(SLVT_SUFFIX):
            counts["slvt"] += 1
    return counts, unplaced


def share(slvt, cells):
    return 100.0 * slvt / cells if cells else float("nan")


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells per level and over the whole design.")
    parser.add_argument("--lane", required=True, help="the lane's final DEF")
    parser.add_argument("--top", required=True, help="the top's final DEF")
    parser.add_argument("--lane-master", default="rast_lane")
    parser.add_argument("--lanes", type=int, default=16, help="lane instances expected at the top")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        lane, lane_unplaced = count(args.lane, args.lane_master)
        top, top_unplaced = count(args.top, args.lane_master)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    failures = []
    if lane["lanes"]:
        failures.append(f"{args.lane} holds {lane['lanes']} {args.lane_master} instances, so it is no lane DEF")
    if top["lanes"] != args.lanes:
        failures.append(f"{args.top} holds {top['lanes']} {args.lane_master} instances, {args.lanes} expected")
    for label, unplaced in (("lane", lane_unplaced), ("top", top_unplaced)):
        if unplaced:
            failures.append(f"{label}: {len(unplaced)} cells unplaced, e.g. {unplaced[0]}")
    for label, counts in (("lane", lane), ("top", top)):
        if not counts["cells"]:
            failures.append(f"{label}: no placed standard cells")

    whole_slvt = top["slvt"] + top["lanes"] * lane["slvt"]
    whole_cells = top["cells"] + top["lanes"] * lane["cells"]
    rows = [
        ("rast_lane", lane["slvt"], lane["cells"], lane["physical"], lane["macros"]),
        ("fanon_rast own", top["slvt"], top["cells"], top["physical"], top["macros"]),
        (f"whole ({top['lanes']} lanes + top)", whole_slvt, whole_cells,
         top["physical"] + top["lanes"] * lane["physical"], top["macros"] + top["lanes"] * lane["macros"]),
    ]

    # REPORT
    print("Placed standard cells, fill, decap and tap cells excluded; macros and the lane instances counted apart.")
    print(f"{'level':28} {'SLVT':>8} {'cells':>8} {'share %':>8} {'excluded':>9} {'macros':>7}  limit {args.limit:g} %")
    for label, slvt, cells, physical, macros in rows:
        percent = share(slvt, cells)
        verdict = "PASS" if percent <= args.limit else "FAIL"
        if verdict == "FAIL":
            failures.append(f"{label}: SLVT share {percent:.2f} % over {args.limit:g} %")
        print(f"{label:28} {slvt:8d} {cells:8d} {percent:8.2f} {physical:9d} {macros:7d}  {verdict}")

    for failure in failures:
        print(f"FAIL: {failure}")
    print("vt-check: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
