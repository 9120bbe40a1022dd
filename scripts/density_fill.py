#!/usr/bin/env python3
"""Metal fill of a finished level, written to a copy of its GDS for the density deck.

Run with the Python that carries the klayout module. The shapes, spacings and
keep-outs follow the fill macros of the IHP SG13G2 PDK (Metal and TopMetal
filler), with the block outline in place of the seal ring.
"""

import argparse
import sys
import time

import klayout.db as db

SRAM_PREFIX = "RM_IHPSG13_"
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)

# layer: (drawing layer, big square, small square, fill spacing, spacing to metal)
METALS = {
    "Metal1": (8, 3.5, 1.0, 1.5, 0.42),
    "Metal2": (10, 3.5, 1.0, 1.5, 0.42),
    "Metal3": (30, 4.0, 1.0, 2.0, 0.42),
    "Metal4": (50, 4.0, 1.0, 2.0, 0.42),
    "Metal5": (67, 4.0, 1.0, 2.0, 0.42),
}
TOP_METALS = {"TopMetal1": 126, "TopMetal2": 134}
TOP_FILL = (5.0, 10.0)
TOP_SPACING = 3.05
TOP_TO_METAL = 3.0

# the SRAM abstract blocks Metal1 to Metal4 only
SRAM_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4")


def um(layout, value):
    return int(round(value / layout.dbu))


def shapes(layout, cell, layer, datatype, skip=None):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    iterator = cell.begin_shapes_rec(index)
    if skip:
        iterator.unselect_cells(skip)
    return db.Region(iterator)


def fill_cell(layout, name, layer, width, height):
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(layer, 22)).insert(db.Box(0, 0, um(layout, width), um(layout, height)))
    return cell


def keepout(layout, cell, layer, to_metal, extra, skip=None):
    region = shapes(layout, cell, layer, 0, skip).sized(um(layout, to_metal), 2)
    region += shapes(layout, cell, layer, 22, skip).sized(um(layout, to_metal), 2)
    region += shapes(layout, cell, layer, 23) + shapes(layout, cell, layer, 24)
    trans = shapes(layout, cell, *TRANS)
    region += trans + trans.sized(um(layout, 1.0), 2)
    region += shapes(layout, cell, *NO_METAL_FILL)
    return (region + extra).merged()


# The origin moves from pass to pass to reach narrow gaps, and the margin keeps the fill spacing between passes.
def place(layout, cell, region, name, layer, width, height, spacing):
    pattern = fill_cell(layout, name, layer, width, height)
    margin = um(layout, spacing)
    cell.fill_region_multi(region, pattern.cell_index(), db.Box(0, 0, um(layout, width), um(layout, height)),
                           db.Vector(um(layout, width + spacing), 0), db.Vector(0, um(layout, height + spacing)),
                           db.Vector(margin, margin), None, db.Box())
    count = 0
    for parent in pattern.each_parent_inst():
        instance = parent.inst()
        count += instance.na * instance.nb if instance.is_regular_array() else 1
    return count


def fill_metal(layout, cell, name, area, blocked, skip=None):
    layer, big, small, spacing, _ = METALS[name]
    free = area - blocked
    count = place(layout, cell, free, f"{cell.name}_{name}_FILL_BIG", layer, big, big, spacing)
    big_fill = shapes(layout, cell, layer, 22, skip).sized(um(layout, spacing))
    count += place(layout, cell, free - big_fill, f"{cell.name}_{name}_FILL_SMALL", layer, small, small, spacing)
    return count, free


def fill_top_metal(layout, cell, name, area):
    layer = TOP_METALS[name]
    blocked = keepout(layout, cell, layer, TOP_TO_METAL, shapes(layout, cell, *TRANS).sized(um(layout, 4.9), 2))
    width, height = TOP_FILL
    free = area - blocked
    return place(layout, cell, free, f"{cell.name}_{name}_FILL", layer, width, height, TOP_SPACING), free


def outlines(cell, prefix):
    region = db.Region()
    for instance in cell.each_inst():
        if instance.cell.name.startswith(prefix):
            region.insert(instance.bbox())
    return region


def log(message, start):
    print(f"density_fill: {message} ({time.time() - start:.0f} s)", flush=True)


# shares of the filled cell's outline, the drawn metal without the fill
def log_layer(layout, cell, name, layer, result, start, skip=None):
    count, free = result
    outline = cell.bbox().area()
    drawn = shapes(layout, cell, layer, 0, skip).merged().area() / outline
    fill = shapes(layout, cell, layer, 22, skip).area() / outline
    log(f"{cell.name} {name}: drawn {100 * drawn:.2f}%, free {100 * free.area() / outline:.2f}%, "
        f"fill {100 * fill:.2f}% in {count} shapes", start)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--level", choices=("mce_slice", "mce_top"), required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    start = time.time()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    if top.name != args.level:
        sys.exit(f"density_fill: the top cell of {args.gds} is {top.name}, not {args.level}")
    slice_cell = layout.cell("mce_slice")
    if slice_cell is None or not list(outlines(slice_cell, SRAM_PREFIX).each()):
        sys.exit("density_fill: no mce_slice cell with SRAM macros in the layout")
    log(f"read {args.gds}", start)

    # slice metal, inside the slice cell so that the top takes it along
    sram = outlines(slice_cell, SRAM_PREFIX)
    for name, (layer, _, _, spacing, to_metal) in METALS.items():
        area = db.Region(slice_cell.bbox()).sized(-um(layout, spacing))
        blocked = keepout(layout, slice_cell, layer, to_metal, sram if name in SRAM_LAYERS else db.Region())
        log_layer(layout, slice_cell, name, layer, fill_metal(layout, slice_cell, name, area, blocked), start)

    # The top's TopMetal1 lands on the slice straps, so the top metals are filled flat in the level's own top cell.
    # TopMetal2 belongs to the top alone.
    top_metals = ["TopMetal1"]
    if args.level == "mce_top":
        slices = outlines(top, "mce_slice")
        for name, (layer, _, _, spacing, to_metal) in METALS.items():
            area = db.Region(top.bbox()).sized(-um(layout, spacing))
            blocked = keepout(layout, top, layer, to_metal, slices.sized(um(layout, spacing)), "mce_slice")
            result = fill_metal(layout, top, name, area, blocked, "mce_slice")
            log_layer(layout, top, name, layer, result, start, "mce_slice")
        top_metals.append("TopMetal2")
    for name in top_metals:
        area = db.Region(top.bbox()).sized(-um(layout, TOP_SPACING))
        log_layer(layout, top, name, TOP_METALS[name], fill_top_metal(layout, top, name, area), start)

    layout.write(args.out)
    log(f"wrote {args.out}", start)


if __name__ == "__main__":
    main()
