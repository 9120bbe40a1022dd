#!/usr/bin/env python3
"""Write the signal pins of a placed level as a CSV, by die edge, in order along it and with their offset."""
import argparse
import csv
import re
import sys

SIDES = ("north", "east", "south", "west")

# orientation of a pin's shapes about its placement point, as OpenDB reads them
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
    "FW": lambda x, y: (y, x),
}

POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"


class PinError(Exception):
    pass


def read_def(path):
    with open(path) as text:
        data = text.read()

    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", data, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", data, re.M)
    die = re.search(r"^\s*DIEAREA\s+((?:" + POINT + r"\s*)+);", data, re.M)
    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS", data, re.S | re.M)
    for name, found in (("DESIGN", design), ("UNITS", units), ("DIEAREA", die), ("PINS", section)):
        if found is None:
            raise PinError(f"{path} has no {name} statement")

    points = [(int(x), int(y)) for x, y in re.findall(POINT, die.group(1))]
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(xs) != 2 or len(ys) != 2:
        raise PinError(f"{path}: the die area {die.group(1).strip()} is not a rectangle")
    box = (xs[0], ys[0], xs[1], ys[1])

    pins = []
    for entry in section.group(2).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        if not entry.startswith("- "):
            raise PinError(f"{path}: cannot read the pin entry '{entry[:80]}'")
        pins.append(read_pin(entry))
    if len(pins) != int(section.group(1)):
        raise PinError(f"{path}: read {len(pins)} pins, the DEF declares {section.group(1)}")
    return design.group(1), int(units.group(1)), box, pins


def read_pin(entry):
    name = entry.split()[1]
    direction = re.search(r"\+ DIRECTION (\S+)", entry)
    use = re.search(r"\+ USE (\S+)", entry)

    # shapes of each port, whether the pin has PORT statements or not
    ports = []
    for port in re.split(r"\+ PORT\b", entry)[1:] or [entry]:
        layers = re.findall(r"\+ LAYER (\S+)(?: \+ (?:SPACING|DESIGNRULEWIDTH) \d+)? " + POINT + " " + POINT, port)
        placement = re.search(r"\+ (?:PLACED|FIXED|COVER) " + POINT + r" (\S+)", port)
        if not layers:
            raise PinError(f"pin {name} has a port without a LAYER shape, which this script does not read")
        if placement is None:
            raise PinError(f"pin {name} is not placed")
        x, y, orientation = int(placement.group(1)), int(placement.group(2)), placement.group(3)
        if orientation not in ORIENTATIONS:
            raise PinError(f"pin {name} has the unknown orientation {orientation}")
        turn = ORIENTATIONS[orientation]
        for layer, *corners in layers:
            xa, ya = turn(int(corners[0]), int(corners[1]))
            xb, yb = turn(int(corners[2]), int(corners[3]))
            ports.append((layer, (x + min(xa, xb), y + min(ya, yb), x + max(xa, xb), y + max(ya, yb))))

    return {
        "name": name,
        "direction": direction.group(1).lower() if direction else "",
        "use": use.group(1).upper() if use else "SIGNAL",
        "ports": ports,
    }


def side_of(shape, die):
    xmin, ymin, xmax, ymax = shape
    touching = []
    if ymax == die[3]:
        touching.append("north")
    if xmax == die[2]:
        touching.append("east")
    if ymin == die[1]:
        touching.append("south")
    if xmin == die[0]:
        touching.append("west")
    return touching


def lef_size(path, macro):
    size = None
    current = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                current = words[1]
            elif current == macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                size = (float(words[1]), float(words[3].rstrip(";")))
    if size is None:
        raise PinError(f"{path} has no SIZE for the macro {macro}")
    return size


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", required=True, help="the level's abstract LEF, whose SIZE must match the DEF's die")
    parser.add_argument("--out", required=True, help="CSV to write")
    args = parser.parse_args()

    try:
        design, units, die, pins = read_def(args.def_file)
        width, height = lef_size(args.lef, design)
        if abs(width - (die[2] - die[0]) / units) > 1 / units or abs(height - (die[3] - die[1]) / units) > 1 / units:
            raise PinError(f"{args.lef} gives {design} a size of {width} x {height} um, the DEF's die is "
                           f"{(die[2] - die[0]) / units} x {(die[3] - die[1]) / units} um")

        rows = []
        supplies = 0
        for pin in pins:
            # supply pins are straps and area pins, given by the LEF, not edge pins
            if pin["use"] in ("POWER", "GROUND"):
                supplies += 1
                continue
            sides = {side for _, shape in pin["ports"] for side in side_of(shape, die)}
            if len(sides) != 1:
                where = ", ".join(f"{layer} {shape}" for layer, shape in pin["ports"])
                problem = "touches no die edge" if not sides else f"touches the {' and '.join(sorted(sides))} edges"
                raise PinError(f"pin {pin['name']} {problem} ({where}, die {die})")
            if pin["direction"] not in ("input", "output", "inout"):
                raise PinError(f"pin {pin['name']} has no direction")
            layer, shape = pin["ports"][0]
            rows.append({
                "name": pin["name"],
                "direction": pin["direction"],
                "side": sides.pop(),
                "layer": layer,
                "x": (shape[0] + shape[2]) / 2 / units,
                "y": (shape[1] + shape[3]) / 2 / units,
            })
        if not rows:
            raise PinError(f"{args.def_file} has no signal pin")
    except (OSError, PinError) as error:
        sys.exit(f"pin_order: {error}")

    # order from west to east along north and south, from south to north along east and west
    names = sorted(rows, key=lambda row: row["name"])
    for side in SIDES:
        along = "x" if side in ("north", "south") else "y"
        for order, row in enumerate(sorted((row for row in names if row["side"] == side), key=lambda row: row[along]), 1):
            row["order"] = order

    rows.sort(key=lambda row: (SIDES.index(row["side"]), row["order"]))
    with open(args.out, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["name", "direction", "side", "order", "offset_um", "layer", "x_um", "y_um"])
        for row in rows:
            offset = row["x"] - die[0] / units if row["side"] in ("north", "south") else row["y"] - die[1] / units
            writer.writerow([row["name"], row["direction"], row["side"], row["order"], f"{offset:.3f}", row["layer"],
                             f"{row['x']:.3f}", f"{row['y']:.3f}"])

    counts = ", ".join(f"{sum(row['side'] == side for row in rows)} {side}" for side in SIDES)
    print(f"pin_order: {design}: {len(rows)} signal pins ({counts}), {supplies} supply pins left to the LEF, "
          f"written to {args.out}")


if __name__ == "__main__":
    main()
