#!/usr/bin/env python3
"""Holds every supply pin of a block's SRAM banks to the power grid: each Metal4 shape crossed and joined by a via."""

import argparse
import os
import sys

try:
    import odb
except ImportError:
    # odb comes with OpenROAD's own interpreter
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

SUPPLIES = {"VDD!": "VDD", "VDDARRAY!": "VDD", "VSS!": "VSS"}


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="database with the power grid built (pdn.odb or later)")
    parser.add_argument("--master", required=True, help="SRAM master whose instances are checked")
    parser.add_argument("--banks", type=int, required=True, help="number of instances expected")
    parser.add_argument("--pin-layer", default="Metal4", help="layer of the SRAM's supply pins")
    parser.add_argument("--strap-layer", default="Metal5", help="layer of the straps that cross them")
    parser.add_argument("--top-layer", default="TopMetal1", help="layer that the straps climb to")
    return parser.parse_args()


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def placed(box, inst):
    """A master's shape where the instance puts it, for the orientations that rows of macros use."""
    master = inst.getMaster()
    width, height = master.getWidth(), master.getHeight()
    x0, y0, x1, y1 = box
    orient = inst.getOrient()
    if orient in ("MX", "R180"):
        y0, y1 = height - y1, height - y0
    if orient in ("MY", "R180"):
        x0, x1 = width - x1, width - x0
    if orient not in ("R0", "MX", "MY", "R180"):
        sys.exit(f"FAIL {inst.getName()}: orientation {orient} is not handled")
    origin = inst.getBBox()
    return (origin.xMin() + x0, origin.yMin() + y0, origin.xMin() + x1, origin.yMin() + y1)


def grid_shapes(block, net_name, arguments):
    """Via cuts from the pin layer to the strap layer, straps, and vias from the straps up, as boxes in dbu."""
    net = block.findNet(net_name)
    vias, straps, up = [], [], []
    if net is None:
        return vias, straps, up
    for swire in net.getSWires():
        for box in swire.getWires():
            rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                layers = (via.getBottomLayer().getName(), via.getTopLayer().getName())
                if layers == (arguments.pin_layer, arguments.strap_layer):
                    vias.append(rect)
                elif layers[0] == arguments.strap_layer:
                    up.append((rect, layers[1]))
            elif box.getTechLayer().getName() == arguments.strap_layer:
                straps.append(rect)
    return vias, straps, up


def main():
    arguments = parse_arguments()
    if not os.path.isfile(arguments.design):
        print(f"FAIL input: {arguments.design} does not exist")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.design)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"FAIL input: {arguments.design} holds no block")
        sys.exit(1)
    block = chip.getBlock()
    failed = 0

    banks = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == arguments.master),
                   key=lambda inst: inst.getName())
    if len(banks) != arguments.banks:
        print(f"FAIL banks: {len(banks)} instances of {arguments.master}, expected {arguments.banks}")
        failed += 1

    grid = {net: grid_shapes(block, net, arguments) for net in set(SUPPLIES.values())}
    total_pins = 0
    for inst in banks:
        bbox = inst.getBBox()
        bank_box = (bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax())
        for pin_name, net_name in sorted(SUPPLIES.items()):
            iterm = inst.findITerm(pin_name)
            total_pins += 1
            if iterm is None:
                print(f"FAIL {inst.getName()} {pin_name}: no such pin on {arguments.master}")
                failed += 1
                continue
            net = iterm.getNet()
            if net is None or net.getName() != net_name:
                print(f"FAIL {inst.getName()} {pin_name}: on {net.getName() if net else 'no net'}, not {net_name}")
                failed += 1
                continue
            all_vias, all_straps, all_up = grid[net_name]
            vias = [rect for rect in all_vias if overlaps(rect, bank_box)]
            straps = [rect for rect in all_straps if overlaps(rect, bank_box)]
            up = [(rect, layer) for rect, layer in all_up if overlaps(rect, bank_box)]
            shapes = 0
            reached = 0
            via_count = 0
            crossing = set()
            for mpin in iterm.getMTerm().getMPins():
                for shape in mpin.getGeometry():
                    if shape.getTechLayer() is None or shape.getTechLayer().getName() != arguments.pin_layer:
                        continue
                    box = placed((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), inst)
                    shapes += 1
                    hits = sum(1 for via in vias if overlaps(via, box))
                    via_count += hits
                    reached += hits > 0
                    crossing.update(strap for strap in straps if overlaps(strap, box))
            climbs = sum(1 for rect, _ in up if overlaps(rect, bank_box)
                         and any(overlaps(rect, strap) for strap in crossing))
            ok = shapes > 0 and reached == shapes and climbs > 0
            print(f"{'PASS' if ok else 'FAIL'} {inst.getName()} {pin_name} on {net_name}: {reached} of {shapes} "
                  f"{arguments.pin_layer} shapes joined, {via_count} vias, {len(crossing)} {arguments.strap_layer} "
                  f"straps across them, {climbs} vias up from those straps")
            if not ok:
                failed += 1

    print(f"pdn_check_banks: {len(banks)} banks, {total_pins} supply pins")
    if failed:
        print(f"pdn_check_banks: FAIL, {failed} failed")
        sys.exit(1)
    print("pdn_check_banks: PASS")


if __name__ == "__main__":
    main()
