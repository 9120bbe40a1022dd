# Streams the final DEF of the slice to GDS with the kit's layer map, and merges the cells' and the SRAM's GDS.
# Run as klayout -zz -r stream.py with -rd def_file, out_file, top, tech_file, layer_map, lefs and gds.
import sys

import pya

platform = pya.Application.instance().get_config("no_such_key")  # noqa: F841

def stream(def_file, out_file, lef_files, gds_files, top, tech_file, layer_map):
    tech = pya.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    config = options.lefdef_config
    # The kit's .lyt finds LEF files relative to the DEF's folder, and a GDS streamed from elsewhere then loses
    # its vias with no more than a warning. Every path is given whole here.
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.map_file = layer_map

    layout = pya.Layout()
    layout.read(def_file, options)
    top_index = layout.cell(top).cell_index()
    placed = {layout.cell(index).name for index in layout.cell(top).each_child_cell()}
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in gds_files:
        layout.read(gds)

    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(top).copy_tree(layout.cell(top))

    # Some of the SRAM's own leaf cells are empty in the kit's GDS, so only the placed masters are checked.
    errors = 0
    for cell in result.each_cell():
        if cell.name in placed and cell.is_empty():
            print(f"ERROR cell {cell.name} has no layout")
            errors += 1
        if cell.name != top and cell.parent_cells() == 0:
            print(f"ERROR orphan cell {cell.name}")
            errors += 1
    vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA_"))
    print(f"cells {result.cells()}, via cells {vias}")
    if vias == 0:
        print("ERROR no via cells in the stream")
        errors += 1
    if errors:
        sys.exit(1)
    result.write(out_file)
    print(f"written {out_file}")

stream(def_file, out_file, lefs.split(), gds.split(), top, tech_file, layer_map)  # noqa: F821
