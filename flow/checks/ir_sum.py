#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys

DROP_ITEM = re.compile(r"^drop/(\S+)$")
DROP_TEXT = re.compile(r"^\s*([0-9.eE+-]+)\s*%")


def read_drops(path):
    """Worst drop in percent, and each rail's where the report lists it."""
    with open(path) as handle:
        report = json.load(handle)
    worst = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(worst, (int, float)):
        raise ValueError(f"{path}: no figure ir_drop_pct (was ir run?)")
    rails = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        name = DROP_ITEM.match(item.get("name", ""))
        if not name:
            continue
        value = DROP_TEXT.match(item.get("text", ""))
        if not value:
            raise ValueError(f"{path}: cannot read the drop of {name.group(1)} from '{item.get('text')}'")
        rails[name.group(1)] = float(value.group(1))
    if rails and max(rails.values()) > worst + 1e-3:
        raise ValueError(f"{path}: a rail's drop {max(rails.values()):.4f} % exceeds ir_drop_pct {worst:.4f} %")
    return float(worst), rails, stale_inputs(report)


def stale_inputs(report):
    changed = []
    for name, digest in report.get("inputs", {}).items():
        if not name.endswith(".def"):
            continue
        try:
            with open(name, "rb") as handle:
                current = hashlib.sha256(handle.read()).hexdigest()
        except OSError:
            current = None
        if current != digest:
            changed.append(name)
    return changed


def main():
    parser = argparse.ArgumentParser(description="Supply drop through the hierarchy: lane plus top, per rail.")
    parser.add_argument("--lane", required=True, help="the lane's sign-off report.json")
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    parser.add_argument("--limit", type=float, default=3.0, help="largest sum in percent of the supply")
    args = parser.parse_args()

    try:
        lane_worst, lane_rails, lane_stale = read_drops(args.lane)
        top_worst, top_rails, top_stale = read_drops(args.top)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        print("ir-sum: FAIL")
        return 1

    # Per rail only where both levels name the same rails; otherwise the two worst figures are added.
    if lane_rails and set(lane_rails) == set(top_rails):
        rows = [(rail, lane_rails[rail], top_rails[rail]) for rail in sorted(lane_rails)]
    else:
        rows = [("worst", lane_worst, top_worst)]

    print(f"{'rail':8} {'lane %':>8} {'top %':>8} {'sum %':>8}  limit {args.limit:g} %")
    failed = False
    for rail, lane, top in rows:
        total = lane + top
        verdict = "PASS" if total <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{rail:8} {lane:8.3f} {top:8.3f} {total:8.3f}  {verdict}")
    for name in lane_stale + top_stale:
        print(f"note: {name} has changed since its sign-off report was written")
    print("ir-sum: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
