#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

KINDS = {
    "tielo": ("TIELOx1_ASAP7_75t_R", "L"),
    "nand2_0": ("NAND2x1_ASAP7_75t_R", "Y"),
    "nand2_1": ("NAND2x1_ASAP7_75t_R", "Y"),
    "nor2_0": ("NOR2x1_ASAP7_75t_R", "Y"),
    "nor2_1": ("NOR2x1_ASAP7_75t_R", "Y"),
    "inv1": ("INVx1_ASAP7_75t_R", "Y"),
    "inv4": ("INVx4_ASAP7_75t_R", "Y"),
    "buf2": ("BUFx2_ASAP7_75t_R", "Y"),
    "buf4": ("BUFx4_ASAP7_75t_R", "Y"),
    "aoi21": ("AOI21x1_ASAP7_75t_R", "Y"),
    "oai21": ("OAI21x1_ASAP7_75t_R", "Y"),
    "flop_0": ("SDFHx1_ASAP7_75t_R", "QN"),
    "flop_1": ("SDFHx1_ASAP7_75t_R", "QN"),
    "icg": ("ICGx1_ASAP7_75t_R", "GCLK"),
    "tiehi": ("TIEHIx1_ASAP7_75t_R", "H"),
}
TIES = ("tielo", "tiehi")
SPARE = re.compile(r"^spare_c(\d+)_(\w+)$")
LOW_NET = re.compile(r"^spare_c\d+_low$")
LOGIC_CLASSES = {"CORE", "CORE TIEHIGH", "CORE TIELOW"}
PLACED = {"PLACED", "FIXED", "COVER"}
ROTATED = {"E", "W", "FE", "FW"}
KIT_CELL = re.compile(r"_ASAP7_75t_\w+$")
PORT = "<port>"
ASSIGN = "<assign>"

TOKEN = re.compile(r"\\(\S+)|//[^\n]*|/\*.*?\*/|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|\d+)"
                   r"|(\S)", re.S)


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {getattr(error, 'strerror', None) or error}")


# LIBRARY
def read_lef(folder):
    """Size, class and pin directions of every macro in the kit's LEF files."""
    if not folder.is_dir():
        raise Unreadable(f"{folder}: no such folder")
    paths = sorted(folder.glob("*.lef"))
    if not paths:
        raise Unreadable(f"{folder}: no LEF files")
    macros = {}
    for path in paths:
        macro = None
        pin = None
        for number, line in enumerate(read_text(path).splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = {"name": words[1], "class": None, "size": None, "pins": {}}
                pin = None
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                match = re.match(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line.strip())
                if not match:
                    raise Unreadable(f"{path}:{number}: cannot parse '{line.strip()}'")
                macro["size"] = (float(match.group(1)), float(match.group(2)))
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                macro["pins"][pin] = None
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro["name"]:
                    if macro["size"] is None or macro["class"] is None:
                        raise Unreadable(f"{path}: macro {macro['name']} has no SIZE or CLASS")
                    macros[macro["name"]] = macro
                    macro = None
        if macro is not None:
            raise Unreadable(f"{path}: macro {macro['name']} has no END")
    if not macros:
        raise Unreadable(f"{folder}: no macro in its LEF files")
    return macros


# NETLIST
def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastindex
        if kind is None:
            continue
        tokens.append((kind, match.group(kind)))
    return tokens


class Statement:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def fail(self, why):
        text = " ".join(token for _, token in self.tokens[:12])
        raise Unreadable(f"{self.path}: {why} in '{text}'")

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.fail("statement ends early")
        token = self.tokens[self.index][1]
        if expected is not None and token != expected:
            self.fail(f"'{expected}' expected, '{token}' found")
        self.index += 1
        return token

    def number(self):
        kind, token = self.tokens[self.index] if self.index < len(self.tokens) else (None, None)
        if kind != 3 or not token.isdigit():
            self.fail("number expected")
        self.index += 1
        return int(token)

    def name(self):
        kind, token = self.tokens[self.index] if self.index < len(self.tokens) else (None, None)
        if kind not in (1, 2):
            self.fail("name expected")
        self.index += 1
        return token

    def expression(self, ranges):
        """The net bits of a connection, with None for a constant bit."""
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = self.expression(ranges)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(ranges)
            self.take("}")
            return bits
        if self.index < len(self.tokens) and self.tokens[self.index][0] == 3:
            self.take()
            return [None]
        name = self.name()
        if self.peek() != "[":
            if name in ranges:
                high, low = ranges[name]
                step = 1 if high < low else -1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [name]
        self.take("[")
        high = self.number()
        low = high
        if self.peek() == ":":
            self.take(":")
            low = self.number()
        self.take("]")
        step = 1 if high < low else -1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def statements(tokens, path, module):
    """The statements of one module, each a list of tokens without its semicolon."""
    start = None
    for index in range(len(tokens) - 1):
        if tokens[index][1] == "module" and tokens[index + 1][1] == module:
            start = index
            break
    if start is None:
        raise Unreadable(f"{path}: no module {module}")
    current = []
    for kind, token in tokens[start:]:
        if token == "endmodule" and not current:
            return
        if token == ";":
            yield current
            current = []
        else:
            current.append((kind, token))
    raise Unreadable(f"{path}: module {module} has no endmodule")


def read_netlist(path, module):
    """Instances with their masters and pin connections, and every net's connections."""
    tokens = tokenize(read_text(path))
    instances = {}
    connections = defaultdict(list)
    ranges = {}
    body = []
    for tokens_of in statements(tokens, path, module):
        statement = Statement(tokens_of, path)
        head = statement.peek()
        if head in ("module", "wire", "input", "output", "inout"):
            if head != "module":
                statement.take()
                high = low = None
                if statement.peek() == "[":
                    statement.take("[")
                    high = statement.number()
                    statement.take(":")
                    low = statement.number()
                    statement.take("]")
                while True:
                    name = statement.name()
                    bits = [name]
                    if high is not None:
                        ranges[name] = (high, low)
                        step = 1 if high < low else -1
                        bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                    if head != "wire":
                        for bit in bits:
                            connections[bit].append((PORT, head))
                    if statement.peek() is None:
                        break
                    statement.take(",")
            continue
        body.append(statement)

    for statement in body:
        head = statement.peek()
        if head == "assign":
            statement.take()
            left = statement.expression(ranges)
            statement.take("=")
            right = statement.expression(ranges)
            if statement.peek() is not None:
                statement.fail("one assignment expected")
            for bit in left + right:
                if bit is not None:
                    connections[bit].append((ASSIGN, ""))
            continue
        if head in ("supply0", "supply1", "tri", "reg", "parameter", "localparam"):
            statement.fail(f"'{head}' is not read")
        master = statement.name()
        if statement.peek() == "#":
            statement.fail("parameters are not read")
        name = statement.name()
        statement.take("(")
        pins = {}
        while statement.peek() != ")":
            statement.take(".")
            pin = statement.name()
            statement.take("(")
            bits = statement.expression(ranges) if statement.peek() != ")" else []
            statement.take(")")
            pins[pin] = bits
            for bit in bits:
                if bit is not None:
                    connections[bit].append((name, pin))
            if statement.peek() == ",":
                statement.take(",")
        statement.take(")")
        if statement.peek() is not None:
            statement.fail("instance continues past its port list")
        if name in instances:
            raise Unreadable(f"{path}: instance {name} twice")
        instances[name] = (master, pins)
    if not instances:
        raise Unreadable(f"{path}: no instance in module {module}")
    return instances, connections


# LAYOUT
def read_components(path, design):
    text = read_text(path)
    if not re.search(r"^END DESIGN\s*$", text, re.M):
        raise Unreadable(f"{path}: no END DESIGN, so the file is cut short")
    match = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    if not match or match.group(1) != design:
        raise Unreadable(f"{path}: no DESIGN {design}")
    match = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)\s*;", text, re.M)
    if not match:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
    units = int(match.group(1))
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise Unreadable(f"{path}: no complete COMPONENTS section")
    declared = int(match.group(1))
    components = {}
    for entry in match.group(2).split(";"):
        tokens = entry.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 3:
            raise Unreadable(f"{path}: cannot parse component entry '{' '.join(tokens[:6])}'")
        name = re.sub(r"\\(.)", r"\1", tokens[1])
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        if place:
            status = place.group(1)
            x, y = int(place.group(2)) / units, int(place.group(3)) / units
            orient = place.group(4)
        else:
            status = "UNPLACED"
            x = y = orient = None
        components[name] = (tokens[2], status, x, y, orient)
    if len(components) != declared:
        raise Unreadable(f"{path}: {len(components)} components read, {declared} declared")
    if not components:
        raise Unreadable(f"{path}: no components")
    return components


# USED SPARES
USED_COLUMNS = ["cell", "cluster", "master", "role", "output"]


def read_used(path):
    """Rows of the metal revision's list of used spares, by cell name."""
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != USED_COLUMNS:
        raise Unreadable(f"{path}: the first line must be the header {', '.join(USED_COLUMNS)}, tab-separated")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(USED_COLUMNS) or any(not field or field != field.strip() for field in fields):
            raise Unreadable(f"{path}:{number}: cannot parse '{line}'")
        if fields[0] in rows:
            raise Unreadable(f"{path}:{number}: {fields[0]} listed twice")
        rows[fields[0]] = dict(zip(USED_COLUMNS, fields))
    if not rows:
        raise Unreadable(f"{path}: no spare listed")
    return rows


def centre(component, macro):
    _, _, x, y, orient = component
    width, height = macro["size"]
    if orient in ROTATED:
        width, height = height, width
    return x + width / 2, y + height / 2


def main():
    parser = argparse.ArgumentParser(description="Spare cell clusters of one level: count, ties, open outputs, reach.")
    parser.add_argument("--level", required=True, help="module and DEF design name")
    parser.add_argument("--netlist", required=True, help="routed Verilog netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--clusters", type=int, required=True, help="clusters expected")
    parser.add_argument("--max-distance", type=float, required=True,
                        help="largest Manhattan distance in um from a logic cell to the nearest cluster centre")
    parser.add_argument("--used", help="TSV of the spares that a metal revision connects (cell, cluster, master, "
                                       "role, output)")
    parser.add_argument("--out", help="summary TSV")
    args = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        print("FAIL: PLATFORM_DIR is not set, so the kit's LEF files cannot be read")
        print("spare-check: FAIL")
        return 1
    try:
        macros = read_lef(Path(platform) / "lef")
        instances, connections = read_netlist(args.netlist, args.level)
        components = read_components(args.def_path, args.level)
        used = read_used(args.used) if args.used else {}
    except Unreadable as error:
        print(f"FAIL: {error}")
        print("spare-check: FAIL")
        return 1
    failures = []

    # CLUSTERS
    clusters = defaultdict(dict)
    for name, (master, pins) in instances.items():
        match = SPARE.match(name)
        if not match:
            continue
        number, kind = match.groups()
        if kind not in KINDS:
            failures.append(f"{name}: no spare kind '{kind}'")
            continue
        clusters[number][kind] = name
    for name in components:
        match = SPARE.match(name)
        if match and name not in instances:
            failures.append(f"{name}: in the DEF but not in the netlist")
    expected = [f"{number:02d}" for number in range(args.clusters)]
    for number in sorted(clusters, key=int):
        if number not in expected:
            failures.append(f"spare_c{number}: cluster beyond the {args.clusters} expected")
    for number in expected:
        if number not in clusters:
            failures.append(f"spare_c{number}: cluster missing")
            continue
        for kind in KINDS:
            if kind not in clusters[number]:
                failures.append(f"spare_c{number}: no {kind}")

    # MASTERS AND PLACEMENT
    spare_names = {name for cells in clusters.values() for name in cells.values()}
    by_type = Counter()
    used_by_type = Counter()
    wrong_masters = defaultdict(list)
    spare_area = 0.0
    unused_area = 0.0
    for number, cells in sorted(clusters.items(), key=lambda item: int(item[0])):
        for kind, name in cells.items():
            master = instances[name][0]
            by_type[master] += 1
            if name in used:
                used_by_type[master] += 1
            if master != KINDS[kind][0]:
                wrong_masters[(master, KINDS[kind][0])].append(name)
            if master not in macros:
                failures.append(f"{name}: master {master} is in none of the kit's LEF files")
                continue
            component = components.get(name)
            if component is None:
                failures.append(f"{name}: not in the DEF")
                continue
            if component[0] != master:
                failures.append(f"{name}: {component[0]} in the DEF, {master} in the netlist")
            if component[1] not in ("FIXED", "PLACED"):
                failures.append(f"{name}: {component[1]} in the DEF, FIXED or PLACED expected")
            area = macros[master]["size"][0] * macros[master]["size"][1]
            spare_area += area
            if name not in used:
                unused_area += area
    for (master, wanted), names in sorted(wrong_masters.items()):
        failures.append(f"{len(names)} spare cells are {master}, {wanted} expected, e.g. {names[0]}")

    # USED LIST AGAINST NETLIST AND LAYOUT
    for name, row in used.items():
        match = SPARE.match(name)
        if name not in instances:
            where = "the DEF only" if name in components else "neither the netlist nor the DEF"
            failures.append(f"{name}: listed as used but in {where}")
            continue
        if not match or match.group(2) not in KINDS:
            failures.append(f"{name}: listed as used but not a spare cell")
            continue
        number, kind = match.groups()
        master, pins = instances[name]
        if row["cluster"] != f"spare_c{number}":
            failures.append(f"{name}: listed in cluster {row['cluster']}, spare_c{number} by its name")
        if row["master"] != master:
            failures.append(f"{name}: listed as {row['master']}, {master} in the netlist")
        component = components.get(name)
        if component and component[0] != row["master"]:
            failures.append(f"{name}: listed as {row['master']}, {component[0]} in the DEF")
        output = KINDS[kind][1]
        bits = pins.get(output, [])
        if bits != [row["output"]]:
            found = ", ".join(bit or "a constant" for bit in bits) or "nothing"
            failures.append(f"{name}/{output}: listed as driving {row['output']}, on {found} in the netlist")
        elif not [item for item in connections.get(bits[0], []) if item != (name, output)]:
            failures.append(f"{name}/{output}: listed as used but {bits[0]} has no load")

    # CONNECTIONS
    # A listed spare may take any driven net on its inputs and drive logic. Every other spare keeps its inputs on
    # its own cluster's tie net and its outputs open.
    def driven(net):
        for other, pin in connections.get(net, []):
            if other == PORT:
                if pin in ("input", "inout"):
                    return True
                continue
            if other == ASSIGN:
                return True
            macro = macros.get(instances[other][0])
            if macro is None or macro["pins"].get(pin) in ("OUTPUT", "INOUT"):
                return True
        return False

    ties = {name for number, cells in clusters.items() for kind, name in cells.items() if kind in TIES}
    flop_clocks = {}
    for number, cells in sorted(clusters.items(), key=lambda item: int(item[0])):
        low = f"spare_c{number}_low"
        for kind, name in cells.items():
            master, pins = instances[name]
            macro = macros.get(master)
            if macro is None:
                continue
            output = KINDS[kind][1]
            listed = name in used
            unlisted = f" ({name} is not listed as used)" if args.used else ""
            for pin, direction in macro["pins"].items():
                bits = pins.get(pin, [])
                if direction == "INPUT":
                    if not bits:
                        failures.append(f"{name}/{pin}: unconnected")
                    elif kind.startswith("flop") and pin == "CLK":
                        net = bits[0]
                        if len(bits) != 1 or net is None:
                            failures.append(f"{name}/{pin}: not on one clock net")
                        elif LOW_NET.match(net):
                            failures.append(f"{name}/{pin}: on the tie net {net}")
                        elif any(other in ties for other, _ in connections[net]):
                            failures.append(f"{name}/{pin}: {net} reaches a spare tie cell")
                        elif not driven(net):
                            failures.append(f"{name}/{pin}: {net} has no driver")
                        else:
                            flop_clocks.setdefault(number, set()).add(net)
                    elif listed:
                        for bit in bits:
                            if bit is None:
                                failures.append(f"{name}/{pin}: tied to a constant")
                            elif not driven(bit):
                                failures.append(f"{name}/{pin}: {bit} has no driver")
                    elif bits != [low]:
                        found = ", ".join(bit or "a constant" for bit in bits)
                        failures.append(f"{name}/{pin}: on {found}, {low} expected{unlisted}")
                elif direction == "OUTPUT" and pin == output and kind == "tielo":
                    if not listed and bits != [low]:
                        failures.append(f"{name}/{pin}: drives {bits or 'nothing'}, {low} expected{unlisted}")
                elif direction == "OUTPUT" and not listed:
                    for bit in bits:
                        if bit is None:
                            failures.append(f"{name}/{pin}: tied to a constant")
                            continue
                        loads = [item for item in connections[bit] if item != (name, pin)]
                        if loads:
                            other, other_pin = loads[0]
                            failures.append(f"{name}/{pin}: on {bit} with {len(loads)} other pins, "
                                            f"e.g. {other}/{other_pin}".rstrip("/") + unlisted)
            for pin in pins:
                if pin not in macro["pins"]:
                    failures.append(f"{name}: no pin {pin} on {master}")

        # Tie net
        # Listed spares of any cluster may tie an input to it, and any input may use it once its tie cell is listed.
        for other, pin in connections.get(low, []):
            if other == cells.get("tielo") and pin == "L":
                continue
            spare = SPARE.match(other)
            direction = None
            if other in instances and instances[other][0] in macros:
                direction = macros[instances[other][0]]["pins"].get(pin)
            if direction == "INPUT" and (other in used or cells.get("tielo") in used):
                continue
            if not spare or spare.group(1) != number or direction != "INPUT":
                failures.append(f"{low}: connects {other}/{pin}".rstrip("/"))

    # REACH
    logic = []
    unknown = Counter()
    logic_area = 0.0
    for name, component in components.items():
        master, status = component[0], component[1]
        if name in spare_names or status not in PLACED:
            continue
        macro = macros.get(master)
        if macro is None:
            unknown[master] += 1
            continue
        if macro["class"] not in LOGIC_CLASSES:
            continue
        logic.append((name, centre(component, macro)))
        logic_area += macro["size"][0] * macro["size"][1]
    for master, count in unknown.items():
        if KIT_CELL.search(master):
            failures.append(f"{master}: {count} cells of a master that the kit's LEF files lack")
    if not logic:
        failures.append(f"{args.def_path}: no placed logic cell")

    centres = {}
    for number, cells in clusters.items():
        points = []
        for name in cells.values():
            component = components.get(name)
            macro = macros.get(component[0]) if component else None
            if macro and component[1] in PLACED:
                points.append(centre(component, macro))
        if len(points) == len(KINDS):
            centres[number] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    worst = None
    if not centres:
        failures.append("no complete and placed cluster to measure from")
    elif logic:
        for name, (x, y) in logic:
            distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centres.values())
            if worst is None or distance > worst[0]:
                worst = (distance, name, x, y)
        if worst[0] > args.max_distance:
            failures.append(f"{worst[1]} at ({worst[2]:.3f}, {worst[3]:.3f}) is {worst[0]:.2f} um from the nearest "
                            f"cluster, limit {args.max_distance:g} um")

    # REPORT
    # Used spares stay spare cells in every figure: the logic cells and area leave out all spares, so that the
    # logic count matches the layout without the revision. Both shares are of the same total, all spares and logic.
    unused_names = spare_names - set(used)
    header = (f"Spare cells of {args.level}: {len(clusters)} clusters ({args.clusters} expected), "
              f"{len(spare_names)} cells")
    if args.used:
        header += f", {len(spare_names & set(used))} used by {args.used}, {len(unused_names)} unused"
    print(header)
    print(f"{'cell':22} {'count':>6} {'used':>6} {'unused':>6}")
    for master, count in sorted(by_type.items()):
        print(f"{master:22} {count:6d} {used_by_type[master]:6d} {count - used_by_type[master]:6d}")
    print()
    print(f"{'cluster':10} {'cells':>5} {'used':>5} {'centre x um':>12} {'centre y um':>12}  flop clock; used cells")
    for number in sorted(clusters, key=int):
        x, y = centres.get(number, (float("nan"), float("nan")))
        clock = ", ".join(sorted(flop_clocks.get(number, []))) or "-"
        taken = [kind for kind, name in clusters[number].items() if name in used]
        line = f"spare_c{number:<3} {len(clusters[number]):5d} {len(taken):5d} {x:12.3f} {y:12.3f}  {clock}"
        print(line + ("; " + " ".join(taken) if taken else ""))
    print()
    total = spare_area + logic_area
    share = 100.0 * spare_area / total if total else float("nan")
    unused_share = 100.0 * unused_area / total if total else float("nan")
    print(f"spare area {spare_area:.3f} um2 (unused {unused_area:.3f} um2), logic area {logic_area:.3f} um2 in "
          f"{len(logic)} cells, spares {share:.2f} % of the two (unused {unused_share:.2f} %)")
    if unknown:
        print("left out as blocks, their masters in no kit LEF: "
              + ", ".join(f"{master} {count}" for master, count in sorted(unknown.items())))
    if worst:
        print(f"farthest logic cell from a cluster centre (Manhattan): {worst[1]} at "
              f"({worst[2]:.3f}, {worst[3]:.3f}) um, {worst[0]:.2f} um, limit {args.max_distance:g} um")

    # Figures first, then a blank line and the unused spares by cluster and master
    if args.out:
        rows = [("level", args.level), ("clusters", len(clusters)), ("spare_cells", len(spare_names))]
        rows += [(f"cells_{master}", count) for master, count in sorted(by_type.items())]
        rows += [("spare_area_um2", f"{spare_area:.3f}"), ("logic_cells", len(logic)),
                 ("logic_area_um2", f"{logic_area:.3f}"), ("spare_share_pct", f"{share:.3f}")]
        rows += [("used_list", args.used or "-"), ("used_spare_cells", len(spare_names) - len(unused_names)),
                 ("unused_spare_cells", len(unused_names)), ("unused_spare_area_um2", f"{unused_area:.3f}"),
                 ("unused_spare_share_pct", f"{unused_share:.3f}")]
        if worst:
            rows += [("max_distance_um", f"{worst[0]:.3f}"), ("max_distance_cell", worst[1]),
                     ("max_distance_x_um", f"{worst[2]:.3f}"), ("max_distance_y_um", f"{worst[3]:.3f}")]
        rows.append(("result", "FAIL" if failures else "PASS"))
        rows.append(())

        masters = sorted(by_type)
        rows.append(["cluster", "used", "unused"] + [f"unused_{master}" for master in masters] + ["used_cells"])
        for number in sorted(clusters, key=int):
            names = clusters[number].values()
            left = Counter(instances[name][0] for name in names if name not in used)
            taken = [name for name in names if name in used]
            rows.append([f"spare_c{number}", len(taken), sum(left.values())] + [left[master] for master in masters]
                        + [",".join(taken) or "-"])
        rows.append(["all", len(spare_names) - len(unused_names), len(unused_names)]
                    + [by_type[master] - used_by_type[master] for master in masters] + ["-"])
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text("".join("\t".join(str(value) for value in row) + "\n" for row in rows))

    shown = 20
    for failure in failures[:shown]:
        print(f"FAIL: {failure}")
    if len(failures) > shown:
        print(f"FAIL: {len(failures) - shown} more")
    print("spare-check: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
