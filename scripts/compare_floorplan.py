#!/usr/bin/env python3
"""Hold a level's final DEF, and the slice abstract, to the outline, pins and macro placement of a reference release."""

import argparse
import os
import re
import sys
from decimal import Decimal, InvalidOperation

SIDES = ("north", "east", "south", "west")
PLACEMENTS = ("PLACED", "FIXED", "COVER")
TOKEN = re.compile(r"\(|\)|[^\s()]+")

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

# pin keywords that carry neither geometry nor placement
PIN_ATTRIBUTES = ("NET", "SPECIAL", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN")


class ParseError(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def fail(self, text):
        print(f"FAIL {text}")
        self.failures += 1

    def note(self, text):
        print(text)


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="final DEF of the reference release")
    parser.add_argument("candidate", help="final DEF of the same level in the new layout")
    parser.add_argument("--macro", action="append", default=[], metavar="MASTER",
                        help="master of a hard macro whose instances must keep their placement")
    parser.add_argument("--lef-reference", help="abstract LEF of the reference release")
    parser.add_argument("--lef-candidate", help="abstract LEF of the new layout")
    parser.add_argument("--loose-pin-status", action="store_true",
                        help="a pin that changed only between PLACED and FIXED is a note, not a failure")
    parser.add_argument("--added-pin", action="append", default=[], metavar="EDGE:NAMES",
                        help="pins that only the candidate has, on this die edge; left out of the pin order")
    parser.add_argument("--other-macros", action="store_true",
                        help="the levels hold different macros by design, so no macro placement is compared")
    return parser.parse_args()


def read_text(path):
    if not os.path.isfile(path):
        raise ParseError(f"{path} does not exist")
    with open(path) as handle:
        return handle.read()


def points(tokens, owner):
    found = []
    position = 0
    while position < len(tokens):
        if tokens[position] != "(":
            position += 1
            continue
        if position + 3 >= len(tokens) or tokens[position + 3] != ")":
            raise ParseError(f"{owner}: cannot read the point in '{' '.join(tokens)}'")
        values = []
        for index, word in enumerate(tokens[position + 1:position + 3]):
            if word == "*" and found:
                values.append(found[-1][index])
            else:
                try:
                    values.append(int(word))
                except ValueError:
                    raise ParseError(f"{owner}: '{word}' is not a coordinate") from None
        found.append(tuple(values))
        position += 4
    return found


def section(text, name, path):
    found = re.search(r"^[ \t]*" + name + r"\s+(\d+)\s*;(.*?)^[ \t]*END\s+" + name + r"\b", text, re.S | re.M)
    if found is None:
        raise ParseError(f"{path} has no {name} section")
    statements = [" ".join(item.split()) for item in found.group(2).split(";")]
    statements = [item for item in statements if item]
    if len(statements) != int(found.group(1)):
        raise ParseError(f"{path}: read {len(statements)} {name.lower()}, the DEF declares {found.group(1)}")
    return statements


def keyword_groups(tokens, start, owner):
    """Split '+ KEYWORD body ...' into (keyword, body) pairs."""
    groups = []
    position = start
    while position < len(tokens):
        if tokens[position] != "+" or position + 1 >= len(tokens):
            raise ParseError(f"{owner}: unexpected '{' '.join(tokens[position:position + 4])}'")
        end = position + 2
        while end < len(tokens) and tokens[end] != "+":
            end += 1
        groups.append((tokens[position + 1], tokens[position + 2:end]))
        position = end
    return groups


def read_pin(statement, path):
    tokens = TOKEN.findall(statement)
    if len(tokens) < 2 or tokens[0] != "-":
        raise ParseError(f"{path}: cannot read the pin entry '{statement[:80]}'")
    name = tokens[1]
    pin = {"name": name, "direction": "", "use": "SIGNAL", "ports": []}
    port = None

    for keyword, body in keyword_groups(tokens, 2, f"pin {name}"):
        if keyword == "PORT":
            port = {"shapes": [], "status": None}
            pin["ports"].append(port)
            continue
        if keyword in ("LAYER", "POLYGON", "VIA") or keyword in PLACEMENTS:
            if port is None:
                port = {"shapes": [], "status": None}
                pin["ports"].append(port)
            if keyword in PLACEMENTS:
                location = points(body, f"pin {name}")
                if len(location) != 1 or len(body) != 5 or body[4] not in ORIENTATIONS:
                    raise ParseError(f"pin {name}: cannot read the placement '{' '.join(body)}'")
                port["status"] = keyword
                port["location"] = location[0]
                port["orient"] = body[4]
            else:
                if not body or not points(body, f"pin {name}"):
                    raise ParseError(f"pin {name}: the {keyword} shape has no points")
                port["shapes"].append((keyword,) + tuple(body))
        elif keyword == "DIRECTION":
            pin["direction"] = " ".join(body)
        elif keyword == "USE":
            pin["use"] = " ".join(body)
        elif keyword in PIN_ATTRIBUTES or keyword.startswith("ANTENNA"):
            pass
        else:
            raise ParseError(f"pin {name}: the keyword {keyword} is not read by this script")

    if not pin["ports"]:
        raise ParseError(f"pin {name} has no shape")
    for port in pin["ports"]:
        if not port["shapes"]:
            raise ParseError(f"pin {name} has a port without a shape")
        if port["status"] is None:
            raise ParseError(f"pin {name} is not placed")
        port["box"] = port_box(port)
    return pin


def port_box(port):
    turn = ORIENTATIONS[port["orient"]]
    x0, y0 = port["location"]
    corners = []
    for shape in port["shapes"]:
        for x, y in points(list(shape), "pin shape"):
            dx, dy = turn(x, y)
            corners.append((x0 + dx, y0 + dy))
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path, masters):
    text = read_text(path)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
    for keyword, found in (("DESIGN", design), ("UNITS", units), ("DIEAREA", die)):
        if found is None:
            raise ParseError(f"{path} has no {keyword} statement")

    outline = points(TOKEN.findall(die.group(1)), f"{path} DIEAREA")
    if len(outline) < 2:
        raise ParseError(f"{path}: cannot read the DIEAREA '{die.group(1).strip()}'")
    xs = sorted({x for x, _ in outline})
    ys = sorted({y for _, y in outline})
    if len(xs) != 2 or len(ys) != 2:
        raise ParseError(f"{path}: the DIEAREA {die.group(1).strip()} is not a rectangle")

    pins = {}
    for statement in section(text, "PINS", path):
        pin = read_pin(statement, path)
        if pin["name"] in pins:
            raise ParseError(f"{path}: the pin {pin['name']} is declared twice")
        pins[pin["name"]] = pin

    macros = {}
    for statement in section(text, "COMPONENTS", path):
        words = statement.split(None, 3)
        if len(words) < 3 or words[0] != "-":
            raise ParseError(f"{path}: cannot read the component entry '{statement[:80]}'")
        if words[2] in masters:
            macros[words[1]] = read_component(statement, path)

    return {
        "design": design.group(1),
        "units": int(units.group(1)),
        "outline": outline,
        "die": (xs[0], ys[0], xs[1], ys[1]),
        "pins": pins,
        "macros": macros,
    }


def read_component(statement, path):
    tokens = TOKEN.findall(statement)
    name = tokens[1]
    component = {"master": tokens[2], "status": "UNPLACED", "location": None, "orient": None}
    for keyword, body in keyword_groups(tokens, 3, f"{path} component {name}"):
        if keyword in PLACEMENTS:
            location = points(body, f"component {name}")
            if len(location) != 1 or len(body) != 5:
                raise ParseError(f"component {name}: cannot read the placement '{' '.join(body)}'")
            component.update(status=keyword, location=location[0], orient=body[4])
    return component


def sides_of(box, die):
    xmin, ymin, xmax, ymax = box
    touching = []
    if ymax >= die[3]:
        touching.append("north")
    if xmax >= die[2]:
        touching.append("east")
    if ymin <= die[1]:
        touching.append("south")
    if xmin <= die[0]:
        touching.append("west")
    return touching


def pin_order(design):
    """Pin names along each side, west to east and south to north, one entry a port."""
    order = {side: [] for side in SIDES + ("inside",)}
    for pin in design["pins"].values():
        for port in pin["ports"]:
            xmin, ymin, xmax, ymax = port["box"]
            touching = sides_of(port["box"], design["die"])
            for side in touching or ["inside"]:
                along = xmin + xmax if side in ("north", "south", "inside") else ymin + ymax
                order[side].append((along, pin["name"]))
    return {side: [name for _, name in sorted(entries)] for side, entries in order.items()}


def describe_port(port):
    shapes = ", ".join(" ".join(shape) for shape in sorted(port["shapes"])[:3])
    if len(port["shapes"]) > 3:
        shapes += f" and {len(port['shapes']) - 3} more"
    x, y = port["location"]
    return f"{shapes} {port['status']} ( {x} {y} ) {port['orient']}"


def port_key(port, with_status):
    return (port["status"] if with_status else "", port["location"], port["orient"], tuple(sorted(port["shapes"])))


def describe_points(corners):
    return " ".join(f"( {x} {y} )" for x, y in corners)


def compare_header(report, reference, candidate):
    if reference["design"] != candidate["design"]:
        report.fail(f"design: reference {reference['design']}, candidate {candidate['design']}")
    if reference["units"] != candidate["units"]:
        report.fail(f"units: reference {reference['units']}, candidate {candidate['units']} per um")
    if reference["outline"] != candidate["outline"]:
        report.fail(f"DIEAREA: reference {describe_points(reference['outline'])}, "
                    f"candidate {describe_points(candidate['outline'])}")


def compare_pins(report, reference, candidate, loose_status, added=None):
    added = added or {}
    names = reference["pins"].keys() | candidate["pins"].keys()
    for name in sorted(names - candidate["pins"].keys()):
        report.fail(f"pin {name}: missing from the candidate")
    for name in sorted(names - reference["pins"].keys()):
        if name not in added:
            report.fail(f"pin {name}: not in the reference")
            continue
        sides = {side for port in candidate["pins"][name]["ports"] for side in sides_of(port["box"], candidate["die"])}
        if sides == {added[name]}:
            report.note(f"pin {name}: added on the {added[name]} edge")
        else:
            report.fail(f"pin {name}: added on {', '.join(sorted(sides)) or 'no edge'}, not the {added[name]} edge")
    for name in sorted(set(added) - candidate["pins"].keys()):
        report.fail(f"pin {name}: named as added, but not in the candidate")

    for name in sorted(reference["pins"].keys() & candidate["pins"].keys()):
        old = reference["pins"][name]
        new = candidate["pins"][name]
        for field in ("direction", "use"):
            if old[field] != new[field]:
                report.fail(f"pin {name}: {field} {old[field]} in the reference, {new[field]} in the candidate")

        old_ports = sorted(old["ports"], key=lambda port: port_key(port, True))
        new_ports = sorted(new["ports"], key=lambda port: port_key(port, True))
        if len(old_ports) != len(new_ports):
            report.fail(f"pin {name}: {len(old_ports)} ports in the reference, {len(new_ports)} in the candidate")
            continue
        if [port_key(port, False) for port in old_ports] != [port_key(port, False) for port in new_ports]:
            differing = [(a, b) for a, b in zip(old_ports, new_ports) if port_key(a, False) != port_key(b, False)]
            first_old, first_new = differing[0]
            report.fail(f"pin {name}: {len(differing)} of {len(old_ports)} ports differ, reference "
                        f"{describe_port(first_old)}, candidate {describe_port(first_new)}")
            continue
        statuses = [(a["status"], b["status"]) for a, b in zip(old_ports, new_ports) if a["status"] != b["status"]]
        if statuses:
            text = f"pin {name}: status {statuses[0][0]} in the reference, {statuses[0][1]} in the candidate"
            if loose_status:
                report.note(f"note {text}")
            else:
                report.fail(text)

    old_order = pin_order(reference)
    new_order = pin_order(candidate)
    if added:
        new_order = {side: [name for name in names if name not in added] for side, names in new_order.items()}
    for side in SIDES + ("inside",):
        old = old_order[side]
        new = new_order[side]
        if not old and not new:
            continue
        span = f"{old[0]} to {old[-1]}" if old else "none"
        if old == new:
            report.note(f"order {side}: {len(set(old))} pins, {len(old)} ports, {span}, same in the candidate")
            continue
        index = next((i for i, (a, b) in enumerate(zip(old, new)) if a != b), min(len(old), len(new)))
        report.fail(f"order {side}: {len(old)} ports in the reference, {len(new)} in the candidate, first "
                    f"difference at position {index + 1}: reference {', '.join(old[index:index + 3]) or 'none'}, "
                    f"candidate {', '.join(new[index:index + 3]) or 'none'}")
    return old_order


def compare_macros(report, reference, candidate, masters):
    for master in masters:
        if not any(item["master"] == master for item in reference["macros"].values()):
            report.fail(f"macro master {master}: no instance in the reference")

    names = reference["macros"].keys() | candidate["macros"].keys()
    for name in sorted(names):
        old = reference["macros"].get(name)
        new = candidate["macros"].get(name)
        if old is None:
            report.fail(f"macro {name}: {new['master']} in the candidate, not in the reference")
            continue
        if new is None:
            report.fail(f"macro {name}: {old['master']} missing from the candidate")
            continue
        for field in ("master", "location", "orient", "status"):
            if old[field] != new[field]:
                report.fail(f"macro {name}: {field} {old[field]} in the reference, {new[field]} in the candidate")
    return len(reference["macros"])


def statement_end(words, position, path):
    try:
        return words.index(";", position)
    except ValueError:
        raise ParseError(f"{path}: no ';' after '{' '.join(words[position:position + 6])}'") from None


def read_lef(path):
    words = read_text(path).replace(";", " ; ").split()
    macros = {}
    position = 0
    while position < len(words):
        word = words[position]
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"):
            position = statement_end(words, position, path) + 1
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            position += 1
            while position < len(words) and words[position:position + 2] != ["END", word]:
                position += 1
            if position >= len(words):
                raise ParseError(f"{path}: no END {word}")
            position += 2
        elif word == "MACRO" and position + 1 < len(words):
            name = words[position + 1]
            position, macros[name] = read_lef_macro(words, position + 2, name, path)
        elif word == "END" and words[position + 1:position + 2] == ["LIBRARY"]:
            break
        else:
            raise ParseError(f"{path}: the statement '{' '.join(words[position:position + 4])}' is not read")
    if not macros:
        raise ParseError(f"{path} holds no MACRO")
    return macros


def read_lef_macro(words, position, name, path):
    macro = {"size": None, "origin": None, "pins": {}}
    while position < len(words):
        word = words[position]
        if word == "END" and words[position + 1:position + 2] == [name]:
            if macro["size"] is None:
                raise ParseError(f"{path}: the macro {name} has no SIZE")
            if not macro["pins"]:
                raise ParseError(f"{path}: the macro {name} has no PIN")
            return position + 2, macro
        if word == "PIN" and position + 1 < len(words):
            pin = words[position + 1]
            position, ports = read_lef_pin(words, position + 2, pin, path)
            if pin in macro["pins"]:
                raise ParseError(f"{path}: the pin {pin} is declared twice")
            macro["pins"][pin] = ports
        elif word == "OBS":
            while position < len(words) and words[position] != "END":
                position += 1
            position += 1
        elif word in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE", "ORIGIN", "SIZE"):
            end = statement_end(words, position, path)
            body = words[position + 1:end]
            if word == "SIZE":
                if len(body) != 3 or body[1] != "BY":
                    raise ParseError(f"{path}: cannot read the SIZE of {name}")
                macro["size"] = (decimal(body[0], path), decimal(body[2], path))
            elif word == "ORIGIN":
                macro["origin"] = tuple(decimal(value, path) for value in body)
            position = end + 1
        else:
            raise ParseError(f"{path}: the macro statement '{' '.join(words[position:position + 4])}' is not read")
    raise ParseError(f"{path}: no END {name}")


def read_lef_pin(words, position, pin, path):
    ports = []
    while position < len(words):
        word = words[position]
        if word == "END" and words[position + 1:position + 2] == [pin]:
            if not ports:
                raise ParseError(f"{path}: the pin {pin} has no PORT")
            return position + 2, ports
        if word == "PORT":
            position, port = read_lef_port(words, position + 1, pin, path)
            ports.append(port)
        else:
            position = statement_end(words, position, path) + 1
    raise ParseError(f"{path}: no END {pin}")


def read_lef_port(words, position, pin, path):
    layer = None
    port_class = ""
    shapes = []
    while position < len(words):
        word = words[position]
        if word == "END":
            if not shapes:
                raise ParseError(f"{path}: a PORT of {pin} has no shape")
            return position + 1, (port_class, tuple(sorted(shapes)))
        end = statement_end(words, position, path)
        body = words[position + 1:end]
        if word == "LAYER":
            layer = " ".join(body)
        elif word == "CLASS":
            port_class = " ".join(body)
        elif word == "WIDTH":
            layer = f"{layer} WIDTH {' '.join(body)}"
        elif word in ("RECT", "POLYGON", "PATH", "VIA"):
            if layer is None and word != "VIA":
                raise ParseError(f"{path}: a {word} of {pin} comes before any LAYER")
            values = tuple(format(decimal(value, path).normalize(), "f") if looks_numeric(value) else value
                           for value in body)
            if not any(looks_numeric(value) for value in body):
                raise ParseError(f"{path}: a {word} of {pin} has no coordinates")
            shapes.append((layer or "", word, values))
        else:
            raise ParseError(f"{path}: the PORT statement '{word}' of {pin} is not read")
        position = end + 1
    raise ParseError(f"{path}: no END for a PORT of {pin}")


def looks_numeric(text):
    return re.fullmatch(r"-?\d+(\.\d*)?|-?\.\d+", text) is not None


def decimal(text, path):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise ParseError(f"{path}: '{text}' is not a number") from None


def describe_values(values):
    return " ".join(str(value) for value in values) if values else "none"


def describe_shape(shape):
    return f"{shape[0]} {shape[1]} {' '.join(shape[2])}"


def compare_lef(report, reference_path, candidate_path, added=None):
    added = added or {}
    reference = read_lef(reference_path)
    candidate = read_lef(candidate_path)
    for name in sorted(reference.keys() - candidate.keys()):
        report.fail(f"LEF macro {name}: missing from the candidate")
    for name in sorted(candidate.keys() - reference.keys()):
        report.fail(f"LEF macro {name}: not in the reference")

    compared = 0
    for name in sorted(reference.keys() & candidate.keys()):
        old = reference[name]
        new = candidate[name]
        for field in ("size", "origin"):
            if old[field] != new[field]:
                report.fail(f"LEF macro {name}: {field.upper()} {describe_values(old[field])} in the reference, "
                            f"{describe_values(new[field])} in the candidate")
        for pin in sorted(old["pins"].keys() - new["pins"].keys()):
            report.fail(f"LEF pin {name}/{pin}: missing from the candidate")
        for pin in sorted(new["pins"].keys() - old["pins"].keys()):
            if pin in added:
                report.note(f"LEF pin {name}/{pin}: added")
            else:
                report.fail(f"LEF pin {name}/{pin}: not in the reference")
        for pin in sorted(old["pins"].keys() & new["pins"].keys()):
            compared += 1
            old_ports = sorted(old["pins"][pin])
            new_ports = sorted(new["pins"][pin])
            if old_ports == new_ports:
                continue
            old_shapes = {shape for _, shapes in old_ports for shape in shapes}
            new_shapes = {shape for _, shapes in new_ports for shape in shapes}
            lost = sorted(old_shapes - new_shapes)
            added = sorted(new_shapes - old_shapes)
            detail = f"{len(old_ports)} ports in the reference, {len(new_ports)} in the candidate"
            if lost or added:
                detail = (f"{len(lost)} shapes only in the reference ({describe_shape(lost[0]) if lost else 'none'}), "
                          f"{len(added)} only in the candidate ({describe_shape(added[0]) if added else 'none'})")
            report.fail(f"LEF pin {name}/{pin}: {detail}")
        report.note(f"LEF macro {name}: SIZE {old['size'][0]} BY {old['size'][1]}, {len(old['pins'])} pins")
    return compared


def main():
    arguments = parse_arguments()
    report = Report()
    masters = set(arguments.macro)
    added = {}
    for rule in arguments.added_pin:
        edge, _, names = rule.partition(":")
        if edge not in SIDES or not names:
            report.fail(f"--added-pin {rule}: give EDGE:NAMES with an edge of {', '.join(SIDES)}")
            continue
        added.update((name, edge) for name in names.split(",") if name)
    if arguments.other_macros and masters:
        report.fail("--other-macros and --macro exclude each other")
    elif not masters and not arguments.other_macros:
        report.fail("no --macro master given, so no macro placement would be compared")

    designs = {}
    for role in ("reference", "candidate"):
        path = getattr(arguments, role)
        try:
            designs[role] = read_def(path, masters)
        except ParseError as error:
            report.fail(f"{role} DEF: {error}")

    summary = []
    if len(designs) == 2:
        reference = designs["reference"]
        candidate = designs["candidate"]
        compare_header(report, reference, candidate)
        order = compare_pins(report, reference, candidate, arguments.loose_pin_status, added)
        macros = compare_macros(report, reference, candidate, sorted(masters)) if masters else 0
        sides = ", ".join(f"{side} {len(set(order[side]))}" for side in SIDES)
        if order["inside"]:
            sides += f", inside {len(set(order['inside']))}"
        summary.append(f"pins compared: {len(reference['pins'])} ({sides})")
        if arguments.other_macros:
            summary.append("macros compared: none, the levels hold different macros")
        else:
            summary.append(f"macros compared: {macros} ({', '.join(sorted(masters))})")

    lef_paths = (arguments.lef_reference, arguments.lef_candidate)
    if any(lef_paths) and not all(lef_paths):
        report.fail("LEF: --lef-reference and --lef-candidate must be given together")
    elif all(lef_paths):
        try:
            summary.append(f"LEF pins compared: {compare_lef(report, *lef_paths, added)}")
        except ParseError as error:
            report.fail(f"LEF: {error}")

    for line in summary:
        print(line)
    print(f"compare_floorplan: FAIL, {report.failures} failed" if report.failures else "compare_floorplan: PASS")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
