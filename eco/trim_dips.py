#!/usr/bin/env python3
import argparse
import csv
import re
import sys

LOWEST_CLOCK_LAYER = 6


def main():
    parser = argparse.ArgumentParser(description="cut the listed dips out of the trunks' wiring in a DEF")
    parser.add_argument("start")
    parser.add_argument("sites", help="site list of the dips, in microns")
    parser.add_argument("output")
    parser.add_argument("--tolerance", type=float, default=0.03, help="microns around each site")
    arguments = parser.parse_args()

    lines = open(arguments.start).read().splitlines(keepends=True)
    units = None
    for line in lines[:50]:
        match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
    if units is None:
        sys.exit("no UNITS line")

    boxes = {}
    with open(arguments.sites) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            pad = arguments.tolerance
            box = [round((float(row["x_low"]) - pad) * units), round((float(row["y_low"]) - pad) * units),
                   round((float(row["x_high"]) + pad) * units), round((float(row["y_high"]) + pad) * units)]
            boxes.setdefault(row["net"], []).append(box)

    def inside(point, net_boxes):
        return any(box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3] for box in net_boxes)

    def level(layer):
        match = re.match(r"^M(\d+)$", layer)
        return int(match.group(1)) if match else None

    def via_level(name):
        match = re.match(r"^VIA(\d)(\d)", name)
        return int(match.group(1)) if match else None

    output = []
    trimmed = {}
    in_nets = False
    number = 0
    while number < len(lines):
        line = lines[number]
        if re.match(r"^NETS\s+\d+", line):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        match = re.match(r"^\s*-\s+(\S+)", line) if in_nets else None
        if not match or match.group(1).replace("\\", "") not in boxes:
            output.append(line)
            number += 1
            continue

        name = match.group(1).replace("\\", "")
        begin = number
        while not lines[number].rstrip().endswith(";"):
            number += 1
        entry = "".join(lines[begin:number + 1])
        number += 1
        head, routed, tail = entry.partition("+ ROUTED")
        if not routed:
            sys.exit(f"{name} has no wiring")
        body = tail.rstrip().rstrip(";")
        if "+" in body:
            sys.exit(f"{name}: unparsed attribute after its wiring")

        kept = []
        dropped = 0
        for segment in re.split(r"\bNEW\b", body):
            tokens = segment.split()
            layer = tokens[0]
            points = []
            previous = None
            via = None
            rect = False
            for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|(\bRECT\b)|(\bVIA\w*)", segment):
                if match.group(3):
                    rect = True
                    break
                if match.group(4):
                    via = match.group(4)
                    continue
                x = previous[0] if match.group(1) == "*" else int(match.group(1))
                y = previous[1] if match.group(2) == "*" else int(match.group(2))
                previous = (x, y)
                points.append(previous)
            net_boxes = boxes[name]
            low_wire = level(layer) is not None and level(layer) < LOWEST_CLOCK_LAYER
            low_via = via is not None and via_level(via) is not None and via_level(via) < LOWEST_CLOCK_LAYER
            if points and all(inside(point, net_boxes) for point in points) and (
                    (low_wire and (via is None or low_via)) or (via is not None and low_via and len(points) == 1)):
                dropped += 1
                continue
            kept.append(" ".join(tokens))
        if not dropped:
            sys.exit(f"{name}: no wiring inside its sites")
        trimmed[name] = dropped
        output.append(head.rstrip() + "\n")
        output.append("      + ROUTED " + kept[0] + "\n")
        output.extend("      NEW " + segment + "\n" for segment in kept[1:])
        output.append("      ;\n")

    missing = [name for name in boxes if name not in trimmed]
    if missing:
        sys.exit(f"nets of the site list not in the DEF: {' '.join(missing[:5])}")
    with open(arguments.output, "w") as file:
        file.writelines(output)
    print(f"cut {sum(trimmed.values())} pieces of wire and vias out of {len(trimmed)} trunks")


if __name__ == "__main__":
    main()
