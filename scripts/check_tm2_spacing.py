#!/usr/bin/env python3
"""Hold TopMetal2 to the kit's recommended rule TM2.bR.

Lines wider than 5 um keep 5 um from any other TopMetal2 shape wherever the two run side by side for more than
50 um. Straps, rings, pins and via landings all count. The layout is a GDS (layer 134, datatypes 0 and 2) or a
DEF, read with the LEF files given.
"""
import argparse
import os
import sys

import klayout.db as db

WIDTH_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0
GDS_LAYERS = [(134, 0), (134, 2)]


def read_layout(path, lefs):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if path.endswith(".def") or path.endswith(".def.gz"):
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
        config = options.lefdef_config
        config.map_file = os.path.join(platform, "sg13g2.map")
        config.lef_files = [os.path.abspath(lef) for lef in lefs]
        config.read_lef_with_def = False
        options.lefdef_config = config
    layout.read(path, options)
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout", help="GDS or DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF for a DEF, technology first")
    parser.add_argument("--top", help="top cell, default the layout's only top cell")
    args = parser.parse_args()

    if not os.path.isfile(args.layout):
        sys.exit(f"check_tm2_spacing: FAIL, no file {args.layout}")
    layout = read_layout(args.layout, args.lef)
    top = layout.cell(args.top) if args.top else layout.top_cell()
    if top is None:
        sys.exit("check_tm2_spacing: FAIL, no top cell")

    metal = db.Region()
    for number, datatype in GDS_LAYERS:
        index = layout.find_layer(number, datatype)
        if index is not None:
            metal.insert(db.RecursiveShapeIterator(layout, top, index))
    metal.merge()
    if metal.is_empty():
        sys.exit(f"check_tm2_spacing: FAIL, {args.layout} has no TopMetal2 shape in {top.name}")

    dbu = layout.dbu
    half = int(round(WIDTH_UM / 2 / dbu))
    wide = metal.sized(-half).sized(half) & metal
    run = int(round(RUN_UM / dbu)) + 1
    # Edge against edge, because a region check between a layer and a part of itself skips the overlapping shapes.
    found = wide.edges().separation_check(metal.edges(), int(round(SPACE_UM / dbu)), False, db.Metrics.Projection,
                                          None, run, None)
    places = {}
    for pair in found.each():
        places.setdefault(pair.bbox().to_s(), pair)
    pairs = list(places.values())

    print(f"check_tm2_spacing: {top.name}: {metal.count()} TopMetal2 polygons, {wide.count()} wider than "
          f"{WIDTH_UM} um, {len(pairs)} places under {SPACE_UM} um with over {RUN_UM} um of parallel run")
    for index, pair in enumerate(pairs):
        if index == 20:
            print("  ...")
            break
        box = pair.bbox()
        print(f"  violation at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, "
              f"{box.top * dbu:.2f}) um, space {pair.distance() * dbu:.2f} um")
    if pairs:
        print("check_tm2_spacing: FAIL")
        return 1
    print("check_tm2_spacing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
