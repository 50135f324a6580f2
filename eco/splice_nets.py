#!/usr/bin/env python3
import argparse
import re
import sys


def sections(lines):
    """Line ranges of the VIAS and NETS sections."""
    found = {}
    start = None
    for number, line in enumerate(lines):
        match = re.match(r"^(VIAS|NETS)\s+\d+\s*;", line)
        if match:
            start = (match.group(1), number)
        elif start and re.match(r"^END\s+" + start[0] + r"\b", line):
            found[start[0]] = (start[1], number)
            start = None
    for name in ("VIAS", "NETS"):
        if name not in found:
            sys.exit(f"no {name} section")
    return found


def entries(lines, first, last):
    """Entries of a section as (name, first line, line after the last)."""
    result = []
    number = first + 1
    while number < last:
        match = re.match(r"^\s*-\s+(\S+)", lines[number])
        if not match:
            sys.exit(f"unparsed line {number + 1}: {lines[number].rstrip()}")
        begin = number
        while not lines[number].rstrip().endswith(";"):
            number += 1
            if number >= last:
                sys.exit(f"entry {match.group(1)} has no end")
        number += 1
        result.append((match.group(1), begin, number))
    return result


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF whose other nets and everything else are kept")
    parser.add_argument("routed", help="DEF that holds the new wiring")
    parser.add_argument("nets", help="file of net names, one to a line")
    parser.add_argument("output")
    arguments = parser.parse_args()

    names = [line.strip() for line in open(arguments.nets) if line.strip()]
    start = open(arguments.start).read().splitlines(keepends=True)
    routed = open(arguments.routed).read().splitlines(keepends=True)
    start_sections = sections(start)
    routed_sections = sections(routed)

    routed_nets = {unescape(name): (begin, end) for name, begin, end in entries(routed, *routed_sections["NETS"])}
    start_nets = entries(start, *start_sections["NETS"])
    wanted = set(names)
    missing = [name for name in names if name not in routed_nets]
    if missing:
        sys.exit(f"not in the routed DEF: {' '.join(missing[:5])}")

    # vias that the new wiring uses and the start lacks
    start_vias = {name for name, _, _ in entries(start, *start_sections["VIAS"])}
    routed_vias = {name: (begin, end) for name, begin, end in entries(routed, *routed_sections["VIAS"])}
    new_vias = [name for name in routed_vias if name not in start_vias]

    output = []
    replaced = 0
    vias_first, vias_last = start_sections["VIAS"]
    nets_first, nets_last = start_sections["NETS"]
    kept_nets = {begin: (name, end) for name, begin, end in start_nets}
    number = 0
    while number < len(start):
        if number == vias_first and new_vias:
            count = int(re.match(r"^VIAS\s+(\d+)", start[number]).group(1))
            output.append(f"VIAS {count + len(new_vias)} ;\n")
            number += 1
            continue
        if number == vias_last and new_vias:
            for name in new_vias:
                begin, end = routed_vias[name]
                output.extend(routed[begin:end])
        if nets_first < number < nets_last and number in kept_nets:
            name, end = kept_nets[number]
            if unescape(name) in wanted:
                begin, routed_end = routed_nets[unescape(name)]
                output.extend(routed[begin:routed_end])
                replaced += 1
                number = end
                continue
        output.append(start[number])
        number += 1
    if replaced != len(wanted):
        sys.exit(f"replaced {replaced} of {len(wanted)} nets")
    with open(arguments.output, "w") as file:
        file.writelines(output)
    print(f"spliced {replaced} nets, {len(new_vias)} new vias")


if __name__ == "__main__":
    main()
