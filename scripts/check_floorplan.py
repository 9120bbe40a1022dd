#!/usr/bin/env python3
"""Holds a placed block to its floorplan and scan targets."""

import argparse
import fnmatch
import os
import sys

try:
    import odb
except ImportError:
    # odb comes with OpenROAD's own interpreter
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

EDGES = ("north", "south", "east", "west")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", help="placed .odb, or .def with --lef")
    parser.add_argument("--lef", action="append", default=[], help="LEF files for a DEF, technology first")
    parser.add_argument("--utilization", metavar="MIN:MAX", help="cells and macros over the core, in percent")
    parser.add_argument("--halo", metavar="WEST,SOUTH,EAST,NORTH", help="no standard cell this near a macro, in um")
    parser.add_argument("--macro-row", metavar="NAMES", help="macro instances, west to east, in one row")
    parser.add_argument("--macro-flush", choices=EDGES, help="die edge that the macro row touches")
    parser.add_argument("--macro-group", action="append", default=[], metavar="NAMES",
                        help="further macro instances, west to east, in a row of their own")
    parser.add_argument("--macro-core-edge", action="append", default=[], metavar="EDGE:NAMES",
                        help="macro instances that touch this edge of the core")
    parser.add_argument("--macro-orient", action="append", default=[], metavar="PATTERN=ORIENT")
    parser.add_argument("--macro-pins", action="append", default=[], metavar="PATTERN=EDGE",
                        help="edge that the macros' signal pins face")
    parser.add_argument("--pins", action="append", default=[], metavar="EDGE:PATTERNS",
                        help="ports that lie on this die edge; every signal port must be named once")
    parser.add_argument("--pin-reach", action="append", default=[], metavar="EDGE:UM:PATTERNS",
                        help="ports that lie within this distance of a die edge")
    parser.add_argument("--routing-layers", metavar="BOTTOM-TOP", help="signal routing layers")
    parser.add_argument("--supply-layer", help="layer of the supply pins, and the highest supply wiring")
    parser.add_argument("--chains", type=int, help="number of scan chains")
    parser.add_argument("--chain-max", type=int, default=1000, help="longest chain allowed")
    parser.add_argument("--chain-aim", type=int, default=850, help="longest chain aimed at, a note only")
    parser.add_argument("--scan-in", default="scan_in", help="bus of chain inputs")
    parser.add_argument("--scan-out", default="scan_out", help="bus of chain outputs")
    parser.add_argument("--scan-pin", default="SCD", help="scan data pin of a scan flop")
    parser.add_argument("--synchronizer", metavar="PATTERN", help="first stages, on which no chain may end")
    parser.add_argument("--member", metavar="PATTERN", help="every flop on a chain must match this name")
    return parser.parse_args()


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, ok, rule, detail):
        print(("PASS" if ok else "FAIL") + f" {rule}: {detail}")
        if not ok:
            self.failed += 1

    def note(self, rule, detail):
        print(f"NOTE {rule}: {detail}")


def load(arguments):
    if not os.path.isfile(arguments.design):
        sys.exit(f"FAIL input: {arguments.design} does not exist")
    db = odb.dbDatabase.create()
    if arguments.design.endswith(".odb"):
        odb.read_db(db, arguments.design)
    elif arguments.design.endswith(".def"):
        if not arguments.lef:
            sys.exit("FAIL input: a DEF needs --lef")
        for lef in arguments.lef:
            if not os.path.isfile(lef):
                sys.exit(f"FAIL input: {lef} does not exist")
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), arguments.design)
    else:
        sys.exit(f"FAIL input: {arguments.design} is neither .odb nor .def")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"FAIL input: {arguments.design} holds no block")
    return db, chip.getBlock()


def patterns(text):
    return [item for item in text.split(",") if item]


def matches(name, pattern_list):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in pattern_list)


def box_um(rect, scale):
    return (rect.xMin() / scale, rect.yMin() / scale, rect.xMax() / scale, rect.yMax() / scale)


def edge_of(box, outline):
    """The outline edge that a pin box touches, or None."""
    x0, y0, x1, y1 = box
    left, bottom, right, top = outline
    touching = [edge for edge, hit in (("west", x0 <= left), ("east", x1 >= right),
                                       ("south", y0 <= bottom), ("north", y1 >= top)) if hit]
    return touching[0] if len(touching) == 1 else None


def distance_to_edge(box, outline, edge):
    x0, y0, x1, y1 = box
    left, bottom, right, top = outline
    return {"west": x0 - left, "east": right - x1, "south": y0 - bottom, "north": top - y1}[edge]


def check_utilization(report, block, arguments, scale):
    core = block.getCoreArea()
    core_area = core.dx() / scale * core.dy() / scale
    if core_area <= 0:
        report.check(False, "utilization", "the block has no core area")
        return
    cells = 0.0
    macros = 0.0
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if "fill" in name or "decap" in name:
            continue
        if not inst.isPlaced():
            unplaced += 1
        area = master.getWidth() / scale * master.getHeight() / scale
        if master.isBlock():
            macros += area
        else:
            cells += area
    report.check(unplaced == 0, "placed", f"{unplaced} instances unplaced")
    percent = 100.0 * (cells + macros) / core_area
    low, high = (float(value) for value in arguments.utilization.split(":"))
    report.check(low <= percent <= high, "utilization",
                 f"{percent:.1f}% ({cells:.0f} um2 cells, {macros:.0f} um2 macros, core {core_area:.0f} um2; "
                 f"allowed {low:g} to {high:g}%)")


def check_macros(report, block, arguments, scale):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    by_name = {inst.getName(): inst for inst in macros}
    die = box_um(block.getDieArea(), scale)

    for inst in macros:
        x0, y0, x1, y1 = box_um(inst.getBBox(), scale)
        inside = die[0] <= x0 and die[1] <= y0 and x1 <= die[2] and y1 <= die[3]
        fixed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
        report.check(inside and fixed, f"macro {inst.getName()}",
                     f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}), {inst.getOrient()}, {inst.getPlacementStatus()}")

    if arguments.macro_row:
        names = patterns(arguments.macro_row)
        missing = [name for name in names if name not in by_name]
        report.check(not missing, "macro row members", f"missing {missing}" if missing else " ".join(names))
        row = [by_name[name] for name in names if name in by_name]
        if row:
            bottoms = {inst.getBBox().yMin() for inst in row}
            report.check(len(bottoms) == 1, "macro row", f"bottom edges at {sorted(b / scale for b in bottoms)} um")
            lefts = [inst.getBBox().xMin() for inst in row]
            report.check(lefts == sorted(lefts), "macro order", "west to east as listed" if lefts == sorted(lefts)
                         else f"x {[left / scale for left in lefts]} um")
            for first, second in zip(row, row[1:]):
                overlap = first.getBBox().xMax() > second.getBBox().xMin()
                report.check(not overlap, f"macro spacing {first.getName()}",
                             f"{(second.getBBox().xMin() - first.getBBox().xMax()) / scale:.2f} um to {second.getName()}")
            if arguments.macro_flush:
                gaps = [distance_to_edge(box_um(inst.getBBox(), scale), die, arguments.macro_flush) for inst in row]
                report.check(all(abs(gap) < 0.01 for gap in gaps), "macro row flush",
                             f"{arguments.macro_flush} die edge gaps {[round(gap, 3) for gap in gaps]} um")

    for names in arguments.macro_group:
        check_group(report, by_name, patterns(names), scale)

    core = box_um(block.getCoreArea(), scale)
    for rule in arguments.macro_core_edge:
        edge, names = rule.split(":", 1)
        if edge not in EDGES:
            sys.exit(f"FAIL arguments: unknown edge in --macro-core-edge {rule}")
        chosen = [by_name[name] for name in patterns(names) if name in by_name]
        missing = [name for name in patterns(names) if name not in by_name]
        gaps = [distance_to_edge(box_um(inst.getBBox(), scale), core, edge) for inst in chosen]
        report.check(not missing and all(abs(gap) < 0.01 for gap in gaps), f"macros on the {edge} core edge",
                     f"missing {missing}" if missing else f"gaps {[round(gap, 3) for gap in gaps]} um")

    for rule in arguments.macro_orient:
        pattern, orient = rule.split("=")
        chosen = [inst for inst in macros if fnmatch.fnmatchcase(inst.getName(), pattern)]
        wrong = [f"{inst.getName()} {inst.getOrient()}" for inst in chosen if inst.getOrient() != orient]
        report.check(chosen and not wrong, f"macro orientation {pattern}",
                     f"{len(chosen)} macros, wrong: {wrong}" if wrong or not chosen else f"{len(chosen)} in {orient}")

    for rule in arguments.macro_pins:
        pattern, edge = rule.split("=")
        chosen = [inst for inst in macros if fnmatch.fnmatchcase(inst.getName(), pattern)]
        report.check(bool(chosen), f"macro pins {pattern}", f"{len(chosen)} macros")
        for inst in chosen:
            master = inst.getMaster()
            sides = {}
            for mterm in master.getMTerms():
                if mterm.getSigType() not in ("SIGNAL", "CLOCK"):
                    continue
                for mpin in mterm.getMPins():
                    for shape in mpin.getGeometry():
                        box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                        side = edge_of(box, (0, 0, master.getWidth(), master.getHeight()))
                        side = turned(side, inst.getOrient())
                        sides[side] = sides.get(side, 0) + 1
            report.check(set(sides) == {edge}, f"macro pins {inst.getName()}",
                         ", ".join(f"{count} on {side or 'no edge'}" for side, count in sorted(sides.items(), key=str)))


def check_group(report, by_name, names, scale):
    missing = [name for name in names if name not in by_name]
    report.check(not missing, "macro group members", f"missing {missing}" if missing else " ".join(names))
    group = [by_name[name] for name in names if name in by_name]
    if not group:
        return
    bottoms = {inst.getBBox().yMin() for inst in group}
    report.check(len(bottoms) == 1, "macro group row", f"bottom edges at {sorted(b / scale for b in bottoms)} um")
    lefts = [inst.getBBox().xMin() for inst in group]
    report.check(lefts == sorted(lefts), "macro group order", "west to east as listed" if lefts == sorted(lefts)
                 else f"x {[left / scale for left in lefts]} um")
    for first, second in zip(group, group[1:]):
        overlap = first.getBBox().xMax() > second.getBBox().xMin()
        report.check(not overlap, f"macro spacing {first.getName()}",
                     f"{(second.getBBox().xMin() - first.getBBox().xMax()) / scale:.2f} um to {second.getName()}")


def turned(edge, orient):
    """Where a master's edge ends up in an instance of this orientation."""
    mirrors = {"R0": {}, "MX": {"north": "south", "south": "north"}, "MY": {"east": "west", "west": "east"},
               "R180": {"north": "south", "south": "north", "east": "west", "west": "east"}}
    if orient not in mirrors:
        sys.exit(f"FAIL arguments: orientation {orient} is not handled")
    return mirrors[orient].get(edge, edge)


def check_halo(report, block, arguments, scale):
    west, south, east, north = (float(value) * scale for value in arguments.halo.split(","))
    zones = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            zones.append((inst.getName(), box.xMin() - west, box.yMin() - south, box.xMax() + east, box.yMax() + north))
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in zones:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                intruders.append(f"{inst.getName()} near {name}")
                break
    report.check(not intruders, "macro halo", f"{len(intruders)} cells inside {arguments.halo} um"
                 + (f", first {intruders[:3]}" if intruders else ""))


def check_pins(report, block, arguments, scale):
    die = box_um(block.getDieArea(), scale)
    placed = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box_um(box, scale) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        placed[bterm.getName()] = boxes
    if arguments.pins:
        claimed = {}
        for rule in arguments.pins:
            edge, names = rule.split(":", 1)
            if edge not in EDGES:
                sys.exit(f"FAIL arguments: unknown edge in --pins {rule}")
            chosen = [name for name in placed if matches(name, patterns(names))]
            report.check(bool(chosen), f"pins {rule}", f"{len(chosen)} ports")
            wrong = []
            for name in chosen:
                claimed.setdefault(name, []).append(rule)
                boxes = placed[name]
                if not boxes or any(edge_of(box, die) != edge for box in boxes):
                    wrong.append(name)
            report.check(not wrong, f"pin edge {edge}", f"{len(chosen) - len(wrong)} of {len(chosen)} on the {edge} edge"
                         + (f", not: {wrong[:5]}" if wrong else ""))
        stray = sorted(name for name in placed if name not in claimed)
        double = sorted(name for name, rules in claimed.items() if len(rules) > 1)
        report.check(not stray and not double, "pins named once",
                     f"unnamed {stray[:5]}, named twice {double[:5]}" if stray or double else f"{len(placed)} ports")
    for rule in arguments.pin_reach:
        edge, distance, names = rule.split(":", 2)
        chosen = [name for name in placed if matches(name, patterns(names))]
        far = [name for name in chosen
               if not placed[name] or max(distance_to_edge(box, die, edge) for box in placed[name]) > float(distance)]
        report.check(chosen and not far, f"pin reach {rule}",
                     f"{len(chosen) - len(far)} of {len(chosen)} within {distance} um of the {edge} edge"
                     + (f", not: {far[:5]}" if far else ""))


def check_layers(report, db, block, arguments):
    tech = db.getTech()
    if arguments.routing_layers:
        bottom, top = arguments.routing_layers.split("-")
        low, high = block.getMinRoutingLayer(), block.getMaxRoutingLayer()
        names = [tech.findRoutingLayer(level).getName() if tech.findRoutingLayer(level) else str(level)
                 for level in (low, high)]
        report.check(names == [bottom, top], "routing layers", f"the database routes signals on {names[0]} to {names[1]}")
        top_level = tech.findLayer(top).getRoutingLevel()
        bottom_level = tech.findLayer(bottom).getRoutingLevel()
        outside = []
        for bterm in block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    level = box.getTechLayer().getRoutingLevel()
                    if not bottom_level <= level <= top_level:
                        outside.append(f"{bterm.getName()} {box.getTechLayer().getName()}")
        report.check(not outside, "pin layers", f"{len(outside)} signal pins outside {arguments.routing_layers}"
                     + (f": {outside[:5]}" if outside else ""))
        high_wires = 0
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
                continue
            decoder = odb.dbWireDecoder()
            decoder.begin(net.getWire())
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None and layer.getRoutingLevel() > top_level:
                    high_wires += 1
                    break
        report.check(high_wires == 0, "signal wiring", f"{high_wires} nets wired above {top}")
    if arguments.supply_layer:
        supply_level = tech.findLayer(arguments.supply_layer).getRoutingLevel()
        supplies = [bterm for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")]
        layers = {box.getTechLayer().getName() for bterm in supplies for bpin in bterm.getBPins()
                  for box in bpin.getBoxes()}
        report.check(bool(supplies) and layers == {arguments.supply_layer}, "supply pins",
                     f"{[bterm.getName() for bterm in supplies]} on {sorted(layers)}")
        high = set()
        for net in block.getNets():
            if net.getSigType() not in ("POWER", "GROUND"):
                continue
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia():
                        via = box.getTechVia() or box.getBlockVia()
                        layer = via.getTopLayer()
                    else:
                        layer = box.getTechLayer()
                    if layer.getRoutingLevel() > supply_level:
                        high.add(layer.getName())
        report.check(not high, "supply wiring", f"layers above {arguments.supply_layer}: {sorted(high)}")


def scan_flops(block, scan_pin):
    return {inst.getName(): inst for inst in block.getInsts() if inst.findITerm(scan_pin) is not None}


def follow(net, scan_pin, flops, scan_in_prefix, scan_out_prefix, depth=0):
    """What a scan path reaches from this net, through repeaters: a list of ('flop', inst), ('port', name) or
    ('block', pin), where a block's scan input counts and its other pins don't. A repeater that leads to none of
    these is functional and is left out."""
    if depth > 50:
        return [("end", f"more than 50 repeaters after {net.getName()}")]
    ahead = []
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getIoType() != "INPUT":
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        if mterm.getName() == scan_pin and inst.getName() in flops:
            ahead.append(("flop", inst))
        elif master.isBlock():
            if mterm.getName().startswith(scan_in_prefix + "["):
                ahead.append(("block", f"{inst.getName()}/{mterm.getName()}"))
        elif inst.getName() not in flops and is_repeater(master):
            outputs = [pin for pin in inst.getITerms() if pin.getMTerm().getIoType() == "OUTPUT"]
            if len(outputs) == 1 and outputs[0].getNet() is not None:
                ahead.extend(follow(outputs[0].getNet(), scan_pin, flops, scan_in_prefix, scan_out_prefix, depth + 1))
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith(scan_out_prefix + "["):
            ahead.append(("port", bterm.getName()))
    return ahead


def is_repeater(master):
    name = master.getName()
    return any(part in name for part in ("_buf_", "_inv_", "_dlygate", "_clkbuf_"))


def check_chains(report, block, arguments):
    flops = scan_flops(block, arguments.scan_pin)
    inputs = sorted((bterm for bterm in block.getBTerms() if bterm.getName().startswith(arguments.scan_in + "[")),
                    key=lambda bterm: int(bterm.getName().split("[")[1].rstrip("]")))
    report.check(len(inputs) == arguments.chains, "chain count",
                 f"{len(inputs)} {arguments.scan_in} ports for {arguments.chains} chains")
    on_chain = {}
    longest = 0
    for bterm in inputs:
        index = bterm.getName().split("[")[1].rstrip("]")
        expected_end = f"{arguments.scan_out}[{index}]"
        chain = []
        net = bterm.getNet()
        outcome = ("end", f"{bterm.getName()} drives nothing") if net is None else None
        while outcome is None:
            ahead = follow(net, arguments.scan_pin, flops, arguments.scan_in, arguments.scan_out)
            if len(ahead) != 1:
                outcome = ("end", f"{len(ahead)} scan continuations after {net.getName()}")
                break
            kind, item = ahead[0]
            if kind != "flop":
                outcome = (kind, item)
                break
            if item.getName() in on_chain or item in chain:
                outcome = ("end", f"{item.getName()} reached twice")
                break
            chain.append(item)
            output = item.findITerm("Q")
            if output is None or output.getNet() is None:
                outcome = ("end", f"{item.getName()} has no Q net")
                break
            net = output.getNet()
        for inst in chain:
            on_chain[inst.getName()] = bterm.getName()
        kind, item = outcome
        handed = kind == "block" and not chain
        ends_right = kind == "port" and item == expected_end
        report.check(ends_right or handed, f"chain {bterm.getName()}",
                     f"{len(chain)} flops to {item}" if kind in ("port", "block") else f"{len(chain)} flops, then {item}")
        if kind == "block" and chain:
            report.check(False, f"chain {bterm.getName()} membership", f"enters {item} after {len(chain)} flops")
        if handed:
            continue
        longest = max(longest, len(chain))
        report.check(len(chain) <= arguments.chain_max, f"chain {bterm.getName()} length",
                     f"{len(chain)} flops, at most {arguments.chain_max}")
        if len(chain) > arguments.chain_aim:
            report.note(f"chain {bterm.getName()} length", f"{len(chain)} flops, over the aim of {arguments.chain_aim}")
        if arguments.synchronizer and chain:
            last = chain[-1].getName()
            report.check(not fnmatch.fnmatchcase(last, arguments.synchronizer), f"chain {bterm.getName()} end",
                         f"last flop {last}")
        if arguments.member:
            strangers = [inst.getName() for inst in chain if not fnmatch.fnmatchcase(inst.getName(), arguments.member)]
            report.check(not strangers, f"chain {bterm.getName()} membership",
                         f"{len(strangers)} flops outside {arguments.member}" + (f": {strangers[:3]}" if strangers else ""))
    missing = sorted(name for name in flops if name not in on_chain)
    report.check(bool(flops) and not missing, "flops on chains",
                 f"{len(on_chain)} of {len(flops)} scan flops" + (f", missing {missing[:3]}" if missing else ""))
    if flops:
        print(f"chains: {len(inputs)}, longest {longest} flops")


def main():
    arguments = parse_arguments()
    db, block = load(arguments)
    scale = block.getDbUnitsPerMicron()
    report = Report()
    if arguments.utilization:
        check_utilization(report, block, arguments, scale)
    check_macros(report, block, arguments, scale)
    if arguments.halo:
        check_halo(report, block, arguments, scale)
    check_pins(report, block, arguments, scale)
    check_layers(report, db, block, arguments)
    if arguments.chains is not None:
        check_chains(report, block, arguments)
    if report.failed:
        print(f"check_floorplan: {report.failed} rules failed")
        sys.exit(1)
    print("check_floorplan: all rules passed")


if __name__ == "__main__":
    main()
