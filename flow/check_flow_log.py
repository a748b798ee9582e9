#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Fails a placement run on an unconstrained endpoint, a constraint "
                                 "that matches nothing, an illegal placement or an unconnected supply.")
parser.add_argument("logs", nargs="+")
args = parser.parse_args()

problems = []
setup_blocks = 0
connected = set()
for path in args.logs:
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit("check_flow_log: cannot read %s: %s" % (path, error))
    inside = False
    for line in lines:
        if line.strip() == "CHECK SETUP BEGIN":
            inside = True
            setup_blocks += 1
            continue
        if line.strip() == "CHECK SETUP END":
            inside = False
            continue
        if inside and line.strip():
            problems.append("%s: timing setup: %s" % (path, line.strip()))
        if re.search(r"\[WARNING STA-\d+\].*(not found|does nothing|matches nothing)", line):
            problems.append("%s: constraint: %s" % (path, line.strip()))
        if re.search(r"\[ERROR", line):
            problems.append("%s: error: %s" % (path, line.strip()))
        if re.search(r"\[(WARNING|ERROR) (DPL|PSM)-\d+\]", line):
            problems.append("%s: placement or supply: %s" % (path, line.strip()))
        found = re.search(r"PSM-0040\] All shapes on net (\S+) are connected", line)
        if found:
            connected.add(found.group(1))

if setup_blocks == 0:
    problems.append("no timing setup check was found in the logs")
for net in ("VDD", "VSS"):
    if net not in connected:
        problems.append("supply net %s was not seen connected" % net)

for problem in problems:
    print("FAIL " + problem)
print("%d passed, %d failed" % (0 if problems else 1, len(problems)))
sys.exit(1 if problems else 0)
