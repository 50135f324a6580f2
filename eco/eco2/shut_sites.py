#!/usr/bin/env python3
"""Sites of new cells that the router could not serve, appended to the list of closed sites.

A new cell is closed out when a pin of it had no access under the held wiring, or when it
stands within a micron of a routing violation of the routed nets. A pin shut in on one site
mostly is on the next ones along the row too, under the same M2 wire, so the closed box reaches
three microns either side, and two rows above and below.
"""
import argparse
import re
import sys

MARGIN_X = 3000
MARGIN_Y = 540
REACH = 1000

parser = argparse.ArgumentParser()
parser.add_argument("log", help="log of the routing session")
parser.add_argument("cells", help="the new cells and their boxes")
parser.add_argument("drc", help="the router's violations")
parser.add_argument("nets", help="the routed nets")
parser.add_argument("closed", help="closed sites, appended to")
parser.add_argument("--no-access", required=True,
                    help="regular expression of the router's message for a pin it cannot reach, the instance as group 1")
arguments = parser.parse_args()
no_access = re.compile(arguments.no_access)

boxes = {}
for line in open(arguments.cells):
    fields = line.rstrip("\n").split("\t")
    if len(fields) != 6:
        sys.exit(f"unparsed line in {arguments.cells}: {line.rstrip()}")
    boxes[fields[0].replace("\\", "")] = tuple(int(value) for value in fields[2:])
routed = {line.strip().replace("\\", "") for line in open(arguments.nets) if line.strip()}

shut = set()
for line in open(arguments.log):
    match = no_access.search(line)
    if match:
        name = match.group(1).replace("\\", "")
        if name not in boxes:
            sys.exit(f"{name} is shut in but is not a new cell")
        shut.add(name)

violations = 0
text = open(arguments.drc).read()
for sources, box in re.findall(r"srcs:([^\n]*)\n\s*bbox = \(([^)]*\)\s*-\s*\([^)]*)\)", text):
    names = [name.replace("\\", "") for name in re.findall(r"(?:net|inst):(\S+)", sources)]
    if not any(name in routed or name in boxes for name in names):
        continue
    violations += 1
    numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*", box)]
    if len(numbers) != 4:
        sys.exit(f"unparsed violation box: {box}")
    x_low, y_low, x_high, y_high = (round(value * 1000) for value in numbers)
    for name, (cell_x_low, cell_y_low, cell_x_high, cell_y_high) in boxes.items():
        if (cell_x_low - REACH <= x_high and cell_x_high + REACH >= x_low
                and cell_y_low - REACH <= y_high and cell_y_high + REACH >= y_low):
            shut.add(name)

if not shut:
    sys.exit(f"the route failed, with {violations} violations of the routed nets and no new cell shut in or beside one")
with open(arguments.closed, "a") as file:
    for name in sorted(shut):
        x_low, y_low, x_high, y_high = boxes[name]
        file.write(f"{x_low - MARGIN_X} {y_low - MARGIN_Y} {x_high + MARGIN_X} {y_high + MARGIN_Y}\n")
print(f"ECO: {len(shut)} new cells shut in or beside {violations} routing violations, their sites closed for the next round")
