#!/usr/bin/env python3
"""Hold the channel between the west and east slices to the specification's limit of 40 um.

The channel is plain: outside the spine only buffers, inverters, ties, fill and antenna diodes may stand in it.
"""
import argparse
import re
import sys

LIMIT_UM = 40.0
SLICE = "mce_slice"
PLAIN = re.compile(r"^sg13g2_(buf|inv|tiehi|tielo|fill|decap|antennanp)_?")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def read_def(path):
    units, die, components = None, None, []
    with open(path) as text:
        data = text.read()
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", data)
    units = float(match.group(1)) if match else None
    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", data)
    die = tuple(float(value) for value in match.groups()) if match else None
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", data, re.S | re.M)
    if section is None:
        return units, die, None
    placed = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        found = placed.match(entry)
        if found is None:
            name = entry.split()[1]
            raise ValueError(f"component {name} is not placed")
        name, master, _, x, y, orientation = found.groups()
        components.append((name, master, float(x), float(y), orientation))
    if len(components) != int(section.group(1)):
        raise ValueError(f"read {len(components)} components, the DEF declares {section.group(1)}")
    return units, die, components


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the slice and the cells")
    args = parser.parse_args()

    try:
        sizes = lef_sizes(args.lef)
        units, die, components = read_def(args.def_file)
    except (OSError, ValueError) as error:
        sys.exit(f"check_channel: FAIL, {error}")
    if units is None or die is None or components is None:
        sys.exit(f"check_channel: FAIL, {args.def_file} lacks UNITS, DIEAREA or COMPONENTS")
    if SLICE not in sizes:
        sys.exit(f"check_channel: FAIL, no LEF gives the size of {SLICE}")

    width, height = sizes[SLICE]
    slices = []
    for name, master, x, y, orientation in components:
        if master == SLICE:
            if orientation in ("E", "W", "FE", "FW"):
                sys.exit(f"check_channel: FAIL, {name} is rotated ({orientation})")
            slices.append((name, x / units, y / units, x / units + width, y / units + height))
    if len(slices) != 4:
        sys.exit(f"check_channel: FAIL, {len(slices)} slices placed, 4 expected")

    middle = (die[1] + die[3]) / 2 / units
    south = sorted((s for s in slices if s[2] < middle), key=lambda s: s[1])
    north = sorted((s for s in slices if s[2] >= middle), key=lambda s: s[1])
    if len(south) != 2 or len(north) != 2:
        sys.exit("check_channel: FAIL, the slices are not two south and two north of the middle")

    failed = False
    channels = []
    for side, (west, east) in (("south", south), ("north", north)):
        gap = east[1] - west[3]
        channels.append((west[3], east[1], min(west[2], east[2]), max(west[4], east[4])))
        verdict = "ok" if 0.0 <= gap <= LIMIT_UM else "over the limit" if gap > LIMIT_UM else "overlap"
        print(f"check_channel: {side} channel between {west[0]} and {east[0]} is {gap:.2f} um ({verdict})")
        failed |= verdict != "ok"

    logic = []
    for name, master, x, y, _ in components:
        if master == SLICE:
            continue
        if master not in sizes:
            sys.exit(f"check_channel: FAIL, no LEF gives the size of {master}")
        cell_width, cell_height = sizes[master]
        left, bottom = x / units, y / units
        for x0, x1, y0, y1 in channels:
            if left + cell_width > x0 and left < x1 and bottom + cell_height > y0 and bottom < y1:
                if not PLAIN.match(master):
                    logic.append((name, master, left, bottom))
    print(f"check_channel: {len(logic)} logic cells in the channel beside the slices")
    for name, master, left, bottom in logic[:20]:
        print(f"  {name} ({master}) at ({left:.2f}, {bottom:.2f}) um")
    failed |= bool(logic)

    print("check_channel: FAIL" if failed else "check_channel: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
