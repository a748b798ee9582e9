#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter

LANE = re.compile(r"^row\\?\[(\d+)\\?\]\.column\\?\[(\d+)\\?\]\.u_lane$")
SENDERS = ("vout_", "rout_")
RECEIVERS = ("vin_", "rin_")


class Unreadable(Exception):
    pass


def read_nets(path):
    """Yield (name, connections, wired) for each net of the DEF's NETS section."""
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    with handle:
        in_nets = False
        declared = None
        seen = 0
        text = []
        for line in handle:
            if not in_nets:
                match = re.match(r"^NETS (\d+) ;", line)
                if match:
                    in_nets = True
                    declared = int(match.group(1))
                continue
            if line.startswith("END NETS"):
                if seen != declared:
                    raise Unreadable(f"{path}: {seen} nets read, {declared} declared")
                return
            text.append(line)
            if line.rstrip().endswith(";"):
                entry = " ".join(text)
                text = []
                match = re.match(r"\s*-\s+(\S+)", entry)
                if not match:
                    raise Unreadable(f"{path}: cannot parse '{entry[:80]}'")
                connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+", 1)[0])
                wired = "+ ROUTED" in entry or "+ FIXED" in entry or "+ COVER" in entry
                seen += 1
                yield match.group(1), connections, wired
        raise Unreadable(f"{path}: no complete NETS section")


def seam_of(connections):
    """The seam (row, west column) that a net joins, or None."""
    if len(connections) != 2:
        return None
    ends = []
    for instance, pin in connections:
        match = LANE.match(instance)
        if not match:
            return None
        ends.append((int(match.group(1)), int(match.group(2)), pin))
    sender = [end for end in ends if end[2].startswith(SENDERS)]
    receiver = [end for end in ends if end[2].startswith(RECEIVERS)]
    if len(sender) != 1 or len(receiver) != 1:
        return None
    (row, column, out_pin), (in_row, in_column, in_pin) = sender[0], receiver[0]
    if in_row != row or in_column != column + 1:
        return None
    if out_pin.replace("out_", "in_", 1) != in_pin:
        return None
    return row, column


def main():
    parser = argparse.ArgumentParser(description="The top's unwired nets must be exactly the abutted lane seams.")
    parser.add_argument("--def", dest="def_path", required=True, help="the top's routed DEF")
    parser.add_argument("--report", required=True, help="the top's sign-off report.json")
    parser.add_argument("--rows", type=int, default=2)
    parser.add_argument("--columns", type=int, default=8)
    parser.add_argument("--pins", type=int, default=399, help="seam nets between two neighbours")
    args = parser.parse_args()

    try:
        seams = Counter()
        unwired_other = []
        wired_seams = []
        for name, connections, wired in read_nets(args.def_path):
            seam = seam_of(connections)
            if seam is not None:
                seams[seam] += 1
                if wired:
                    wired_seams.append(name)
            elif not wired and len(connections) >= 2:
                unwired_other.append(name)

        try:
            report = json.load(open(args.report))
        except (OSError, ValueError) as error:
            raise Unreadable(f"{args.report}: {error}")
        items = report.get("checks", {}).get("parasitics", {}).get("items")
        if not items:
            raise Unreadable(f"{args.report}: no parasitics items")
        counts = set()
        for item in items:
            match = re.search(r"(\d+) of \d+ loaded nets have no or partial parasitics", item.get("text", ""))
            if match:
                counts.add(int(match.group(1)))
        if not counts:
            raise Unreadable(f"{args.report}: no count of nets without parasitics")
    except Unreadable as error:
        print(f"seam nets: cannot judge: {error}")
        return 2

    expected = args.rows * (args.columns - 1) * args.pins
    failures = []
    for row in range(args.rows):
        for column in range(args.columns - 1):
            if seams[(row, column)] != args.pins:
                failures.append(f"seam row {row} columns {column}-{column + 1}: {seams[(row, column)]} nets, "
                                f"expected {args.pins}")
    if wired_seams:
        failures.append(f"{len(wired_seams)} seam nets carry wire, e.g. {wired_seams[0]}")
    if unwired_other:
        failures.append(f"{len(unwired_other)} other nets have no wire, e.g. {unwired_other[0]}")
    if counts != {sum(seams.values())}:
        failures.append(f"sign-off counts {sorted(counts)} nets without parasitics, the seams hold "
                        f"{sum(seams.values())}")
    print(f"seam nets: {sum(seams.values())} in {len(seams)} seams (expected {expected}), none wired: "
          f"{not wired_seams}; other unwired nets: {len(unwired_other)}; sign-off's count: {sorted(counts)}")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("seam-nets: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
