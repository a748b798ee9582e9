#!/usr/bin/env python3
"""Replace cells that carry one net on two or more input pins by the library cell of that function.

Synthesis maps some functions onto a wider cell with inputs joined, for example a two-and-two AND-OR onto an
AO32 whose A2 and A3 share one net. The layout tool's delay calculation times joined pins as switching together
(a slower series stack, a faster parallel one); sign-off's timer takes each pin alone. Where such a cell lies
between a lane's port and its registers, the lane's timing view carries the layout tool's delay and differs from
flat timing (release 1.4 run: 13.6 ps at SS setup, 18.8 ps at SS hold on rin_data[0]). A cell with distinct
inputs is timed alike by both.

For each instance with joined inputs, the function over its distinct nets is computed from the Liberty function
and compared, by truth table over every assignment of nets to pins, with each single-output combinational cell of
the same threshold voltage and drive strength that has as many inputs and is not barred. The smallest match
replaces the cell under the same instance name. Instances without a match are kept and counted.

Usage: tied_pins.py --lib FILE... [--dont-use PATTERN...] --in NETLIST --out NETLIST --report FILE
"""
import argparse
import fnmatch
import gzip
import itertools
import re
import sys
from collections import Counter
from pathlib import Path


class Unreadable(Exception):
    pass


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def group_body(text, start):
    """Index just past the brace that closes the group whose opening brace is at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise Unreadable("unbalanced braces")


def read_cells(paths):
    """Single-output combinational cells: name -> (area, inputs, output, function)."""
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = group_body(text, match.end() - 1)
            body = text[match.end():end]
            area = re.search(r"\barea\s*:\s*([\d.eE+-]+)", body)
            if area is None:
                raise Unreadable(f"{path}: cell {name} has no area")
            sequential = re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body)
            inputs = []
            outputs = []
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_end = group_body(body, pin.end() - 1)
                pin_body = body[pin.end():pin_end]
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
                if direction is None:
                    raise Unreadable(f"{path}: cell {name} pin {pin.group(1)} has no direction")
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction.group(1) == "input":
                    inputs.append(pin.group(1))
                elif direction.group(1) == "output":
                    outputs.append((pin.group(1), function.group(1) if function else None))
                else:
                    outputs.append((pin.group(1), None))
            if sequential or len(outputs) != 1 or outputs[0][1] is None or not inputs:
                cells[name] = None
                continue
            cells[name] = (float(area.group(1)), tuple(inputs), outputs[0][0], outputs[0][1])
    return cells


def compile_function(function, inputs):
    """A Liberty sum of products (!, *, +, ^, parentheses) as a Python function of a dict of pin values."""
    tokens = re.findall(r"\w+|[!*+^()&|']|\S", function)
    python = []
    for token in tokens:
        if token in inputs:
            python.append(f"v[{token!r}]")
        elif token in ("*", "&"):
            python.append(" and ")
        elif token in ("+", "|"):
            python.append(" or ")
        elif token == "^":
            python.append(" != ")
        elif token == "!":
            python.append(" not ")
        elif token in ("(", ")"):
            python.append(token)
        elif token in ("0", "1"):
            python.append("True" if token == "1" else "False")
        else:
            raise Unreadable(f"function {function!r}: token {token!r} not understood")
    code = compile("".join(python).strip(), "<function>", "eval")
    return lambda v: bool(eval(code, {}, {"v": v}))


def truth_table(evaluate, pins_of_variable, count):
    """Output for each assignment of count variables; pins_of_variable[i] lists the pins that variable i drives."""
    rows = []
    for bits in range(1 << count):
        values = {}
        for variable, pins in enumerate(pins_of_variable):
            for pin in pins:
                values[pin] = bool(bits >> variable & 1)
        rows.append(evaluate(values))
    return tuple(rows)


CELL_NAME = re.compile(r"^(.*?)(x\d+(?:p\d+)?|xp\d+)(_ASAP7_75t_\w+)$")


def family(name):
    match = CELL_NAME.match(name)
    return (match.group(2), match.group(3)) if match else None


def escaped(net):
    """An escaped identifier ends at white space, so it keeps one before the closing parenthesis."""
    return net + " " if net.startswith("\\") else net


def parse_pins(text):
    pins = []
    for match in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", text):
        pins.append((match.group(1), match.group(2).strip()))
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--dont-use", nargs="*", default=[])
    parser.add_argument("--in", dest="netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_cells(args.lib)
    allowed = {name: cell for name, cell in cells.items()
               if cell is not None and family(name) is not None
               and not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.dont_use)}
    evaluators = {name: compile_function(cell[3], cell[1]) for name, cell in allowed.items()}
    compiled = {}

    def evaluator(name):
        if name not in compiled:
            compiled[name] = compile_function(cells[name][3], cells[name][1])
        return compiled[name]

    text = Path(args.netlist).read_text()
    instance = re.compile(r"^(\s*)([A-Za-z]\w*)\s+(\\\S+\s|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
    choices = {}
    replaced = Counter()
    kept = Counter()
    pieces = []
    position = 0
    instances = 0
    for match in instance.finditer(text):
        indent, master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        if master not in cells:
            continue
        instances += 1
        cell = cells[master]
        if cell is None:
            continue
        area, inputs, output, function = cell
        connections = parse_pins(body)
        pin_names = [pin for pin, _ in connections]
        if sorted(pin_names) != sorted(inputs + (output,)):
            raise Unreadable(f"{name.strip()} ({master}): pins {pin_names} against {inputs + (output,)}")
        net_of = dict(connections)
        nets = []
        for pin in inputs:
            if net_of[pin] not in nets:
                nets.append(net_of[pin])
        if len(nets) == len(inputs):
            continue
        if any(re.fullmatch(r"\d+'[bh][01]", net) or net == "" for net in nets):
            kept[(master, "constant")] += 1
            continue
        groups = tuple(tuple(pin for pin in inputs if net_of[pin] == net) for net in nets)
        key = (master, groups)
        if key not in choices:
            target = truth_table(evaluator(master), groups, len(groups))
            drive, flavor = family(master) or (None, None)
            best = None
            for candidate, (candidate_area, candidate_inputs, _, _) in sorted(allowed.items()):
                if len(candidate_inputs) != len(groups) or family(candidate) != (drive, flavor):
                    continue
                if best is not None and candidate_area >= best[1]:
                    continue
                for order in itertools.permutations(candidate_inputs):
                    if truth_table(evaluators[candidate], [(pin,) for pin in order], len(groups)) == target:
                        best = (candidate, candidate_area, order)
                        break
            choices[key] = best
        best = choices[key]
        label = "=".join(next(group for group in groups if len(group) > 1))
        if best is None:
            kept[(master, label)] += 1
            continue
        candidate, _, order = best
        new_output = cells[candidate][2]
        lines = [f"{indent}{candidate} {name}{'' if name.endswith(' ') else ' '}("]
        lines += [f"    .{pin}({escaped(nets[index])})," for index, pin in enumerate(order)]
        lines.append(f"    .{new_output}({escaped(net_of[output])})")
        pieces.append(text[position:match.start()])
        pieces.append("\n".join(lines) + "\n  );")
        position = match.end()
        replaced[(master, label, candidate)] += 1
    pieces.append(text[position:])
    if instances == 0:
        raise Unreadable(f"{args.netlist}: no library cell found")

    header = ("// Cells with inputs joined on one net replaced by the library cell of the same function:\n"
              f"// written by flow/tied_pins.py from {Path(args.netlist).name}.\n")
    result = "".join(pieces)
    # The synthesis tool's own first line, which names its version, stays first.
    first, newline, rest = result.partition("\n")
    if first.startswith("/*") and "generated-by" in first:
        result = first + newline + header + rest
    else:
        result = header + result
    Path(args.out).write_text(result)
    with open(args.report, "w") as report:
        report.write("original\tjoined pins\treplacement\tinstances\n")
        for (master, label, candidate), count in sorted(replaced.items()):
            report.write(f"{master}\t{label}\t{candidate}\t{count}\n")
        for (master, label), count in sorted(kept.items()):
            report.write(f"{master}\t{label}\tkept: no cell of this function, drive and voltage\t{count}\n")
    print(f"tied pins: {sum(replaced.values())} instances replaced, {sum(kept.values())} kept, "
          f"of {instances} library cells")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unreadable as error:
        print(f"tied_pins: {error}", file=sys.stderr)
        sys.exit(1)
