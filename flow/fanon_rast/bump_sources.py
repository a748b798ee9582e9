#!/usr/bin/env python3
import argparse
import math
import re
import sys

# BUMP ARRAY
# The specification's array over the slice, in um from the slice's lower-left corner.
PITCH = 50.0
FIRST_X = 35.136
FIRST_Y = 28.3
COLUMNS = 19
ROWS = 3
PAD_DIAMETER = 25.0
POINT_STEP = 2.0
LAYER = "M9"
SPECIFIED = (PITCH, FIRST_X, FIRST_Y, COLUMNS, ROWS)

# CENTRED ARRAYS
# An array at another pitch is centred on the outline that the specification's array was centred on (release
# 1.2), with as many columns and rows as keep every pad on that outline. At 50 um this is the specification's
# array again, so the pitch alone differs between arrays. A top with an outline of its own (the 1,200 MHz grade)
# centres its array by the same rule on the die area of its DEF (--centred).
CENTRED_WIDTH = 970.272
CENTRED_HEIGHT = 156.6
CENTRED_OUTLINE = (0.0, 0.0, CENTRED_WIDTH, CENTRED_HEIGHT)

NET_LINE = re.compile(r"^-\s+(\S+)")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
STRIPE = re.compile(r"\b(M\d+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")


def bump_rail(column, row):
    return "VDD" if (column + row) % 2 == 0 else "VSS"


def centred_array(pitch, outline=CENTRED_OUTLINE):
    x_low, y_low, x_high, y_high = outline
    width = x_high - x_low
    height = y_high - y_low
    columns = int(math.floor((width - PAD_DIAMETER) / pitch + 1e-9)) + 1
    rows = int(math.floor((height - PAD_DIAMETER) / pitch + 1e-9)) + 1
    if columns < 1 or rows < 1:
        raise ValueError(f"a {PAD_DIAMETER:g} um pad does not fit on the {width:.3f} x {height:.3f} um outline")
    first_x = round(x_low + (width - (columns - 1) * pitch) / 2, 3)
    first_y = round(y_low + (height - (rows - 1) * pitch) / 2, 3)
    return pitch, first_x, first_y, columns, rows


def read_outline(path):
    """Die area of the DEF in um: (x_low, y_low, x_high, y_high)."""
    units = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                if units is None:
                    raise ValueError(f"{path}: DIEAREA ahead of the UNITS line")
                points = [(int(x), int(y)) for x, y in POINT.findall(text)]
                if len(points) < 2:
                    raise ValueError(f"{path}: cannot read '{text}'")
                xs = [x / units for x, y in points]
                ys = [y / units for x, y in points]
                return min(xs), min(ys), max(xs), max(ys)
            elif text.startswith(("COMPONENTS", "PINS")):
                break
    raise ValueError(f"{path}: no DIEAREA")


def bumps(array=SPECIFIED):
    pitch, first_x, first_y, columns, rows = array
    for row in range(rows):
        for column in range(columns):
            yield column, row, first_x + column * pitch, first_y + row * pitch, bump_rail(column, row)


def read_straps(path):
    """Vertical straps of LAYER on each supply net: (x, y_low, y_high, width) in um."""
    units = None
    straps = {"VDD": [], "VSS": []}
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("SPECIALNETS"):
                in_special = True
            elif text.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                name = NET_LINE.match(text)
                if name:
                    net = name.group(1)
                shape = STRIPE.search(text)
                if shape and shape.group(1) == LAYER and net in straps:
                    width, x1, y1 = (int(shape.group(i)) for i in (2, 3, 4))
                    x2 = x1 if shape.group(5) == "*" else int(shape.group(5))
                    y2 = y1 if shape.group(6) == "*" else int(shape.group(6))
                    if x1 != x2:
                        raise ValueError(f"{path}: a {LAYER} strap of {net} is not vertical: {text}")
                    straps[net].append((x1 / units, min(y1, y2) / units, max(y1, y2) / units, width / units))
    if units is None:
        raise ValueError(f"{path}: no UNITS line")
    for rail, found in straps.items():
        if not found:
            raise ValueError(f"{path}: no {LAYER} strap on {rail}")
    return straps


def pad_points(center_x, center_y, straps):
    """Points on each strap's centre line that lie under the round pad."""
    radius = PAD_DIAMETER / 2
    points = []
    for x, y_low, y_high, width in straps:
        offset = abs(x - center_x)
        if offset > radius - width / 2:
            continue
        half_chord = math.sqrt(radius * radius - offset * offset)
        low = max(center_y - half_chord, y_low)
        high = min(center_y + half_chord, y_high)
        count = int(math.floor((high - low) / POINT_STEP)) + 1
        start = (low + high) / 2 - (count - 1) * POINT_STEP / 2
        for index in range(count):
            points.append((x, round(start + index * POINT_STEP, 3)))
    return points


def main():
    parser = argparse.ArgumentParser(description="Supply feed points under the bump array, for the top's IR check.")
    parser.add_argument("--def", dest="def_path", required=True, help="the top's routed DEF")
    parser.add_argument("--out", required=True, help="TOML file to write")
    parser.add_argument("--table", help="bump table to write (column, row, x, y, rail, points)")
    parser.add_argument("--pitch", type=float, help="analysis array at this pitch in um, in place of the specified one")
    parser.add_argument("--centred", action="store_true",
                        help=f"centre the array on the DEF's die area, at {PITCH:g} um unless --pitch is given")
    args = parser.parse_args()
    if args.pitch is not None and args.pitch < PAD_DIAMETER:
        parser.error(f"pads of {PAD_DIAMETER:g} um overlap at a pitch of {args.pitch:g} um")

    try:
        if args.centred:
            outline = read_outline(args.def_path)
            array = centred_array(PITCH if args.pitch is None else args.pitch, outline)
        else:
            outline = CENTRED_OUTLINE
            array = SPECIFIED if args.pitch is None else centred_array(args.pitch)
        straps = read_straps(args.def_path)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    sources = {"VDD": [], "VSS": []}
    rows = []
    for column, row, x, y, rail in bumps(array):
        points = pad_points(x, y, straps[rail])
        if not points:
            print(f"FAIL: bump {column},{row} ({rail} at {x:.3f}, {y:.3f}) has no {rail} strap under its pad")
            return 1
        sources[rail].extend(points)
        rows.append((column, row, x, y, rail, len(points)))

    pitch, first_x, first_y, columns, row_count = array
    size = f"{outline[2] - outline[0]:.3f} x {outline[3] - outline[1]:.3f} um"
    if args.centred and args.pitch is None:
        header = ["Generated by flow/fanon_rast/bump_sources.py --centred from the top's routed DEF: its own array of",
                  f"{columns} x {row_count} bumps on a {pitch:g} um pitch, centred on the {size} die area with the first",
                  f"at ({first_x:.3f}, {first_y:.3f}), rails as in the specification's array. Each bump feeds its rail's M9",
                  "straps at points under its pad."]
    elif args.centred:
        header = [f"Analysis only, not for sign-off: {columns} x {row_count} bumps on a {pitch:g} um pitch, centred on",
                  f"the {size} die area with the first at ({first_x:.3f}, {first_y:.3f}), rails as in the specification's",
                  "array. Generated by flow/fanon_rast/bump_sources.py --centred --pitch from the top's routed DEF."]
    elif args.pitch is None:
        header = ["Generated by flow/fanon_rast/bump_sources.py from the top's routed DEF: the bump array of the",
                  "specification, each bump feeding its rail's M9 straps at points under its pad."]
    else:
        header = [f"Analysis only, not for sign-off: {columns} x {row_count} bumps on a {pitch:g} um pitch, first at",
                  f"({first_x:.3f}, {first_y:.3f}), rails as in the specification's array. Generated by",
                  "flow/fanon_rast/bump_sources.py --pitch from the top's routed DEF."]
    with open(args.out, "w") as handle:
        for line in header:
            handle.write(f"# {line}\n")
        handle.write("[power]\n")
        for rail in ("VDD", "VSS"):
            handle.write(f"sources.{rail} = [\n")
            for x, y in sources[rail]:
                handle.write(f'  ["{LAYER}", {x:.3f}, {y:.3f}],\n')
            handle.write("]\n")
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("column\trow\tx_um\ty_um\trail\tpoints\n")
            for column, row, x, y, rail, count in rows:
                handle.write(f"{column}\t{row}\t{x:.3f}\t{y:.3f}\t{rail}\t{count}\n")
    print(f"{len(rows)} bumps, {len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS feed points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
