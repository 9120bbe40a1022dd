#!/usr/bin/env python3
"""Draw a merged GDS through every hierarchy level as a 64-colour PNG."""

import argparse
import os
import resource
import struct
import sys
import time
import zlib

os.environ.setdefault("QT_QPA_PLATFORM", "offscreen")
import klayout.db as db
import klayout.lay as lay

# layer, GDS layer/datatype, colour, dither (0 solid, 1 hollow), opacity, bottom first
LAYERS = (
    ("Activ", "1/0", "#2e8b3e", 0, 0.75),
    ("GatPoly", "5/0", "#c0392b", 0, 0.35),
    ("Metal2", "10/0", "#e08a00", 0, 0.22),
    ("Metal3", "30/0", "#8e44ad", 0, 0.18),
    ("Metal4", "50/0", "#1f77b4", 0, 0.22),
    ("Metal5", "67/0", "#8c564b", 0, 0.22),
    ("TopMetal1", "126/0", "#505050", 0, 0.35),
    ("TopMetal2", "134/0", "#b8860b", 0, 0.45),
)
OUTLINE_LAYER = db.LayerInfo(1000, 0, "outline")
OUTLINE_COLOUR = "#000000"
COLOURS = 64


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="merged GDS")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--outline", action="append", default=[], metavar="CELL",
                        help="cell whose placements are outlined, such as a macro")
    parser.add_argument("--window", metavar="X0,Y0,X1,Y1", help="part to draw, in um; the whole top cell if not given")
    parser.add_argument("--oversampling", type=int, default=3,
                        help="subpixels a side; shapes far below a pixel then shade it instead of filling it")
    parser.add_argument("--max-kb", type=float, default=300, help="largest PNG allowed")
    return parser.parse_args()


def peak_memory_mb():
    return resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024


def add_outlines(layout, top, names):
    """Draw the boxes of every placement of the named cells on a layer of their own."""
    layer = layout.layer(OUTLINE_LAYER)
    counts = {}
    for name in names:
        cell = layout.cell(name)
        if cell is None:
            raise SystemExit(f"gds_picture: FAIL, no cell {name} in the layout")
        instances = top.begin_instances_rec()
        instances.targets = [cell.cell_index()]
        counts[name] = 0
        while not instances.at_end():
            if instances.inst_cell().cell_index() == cell.cell_index():
                box = (instances.trans() * instances.inst_trans()) * cell.bbox()
                top.shapes(layer).insert(db.Polygon(box))
                counts[name] += 1
            instances.next()
        if counts[name] == 0:
            raise SystemExit(f"gds_picture: FAIL, {name} is not placed under {top.name}")
    return counts


def render(view, source, colour, dither, line_width, width, height, oversampling, window):
    view.clear_layers()
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = dither
    node.width = line_width
    view.insert_layer(view.end_layers(), node)
    pixels = view.get_pixels_with_options(width, height, 1, oversampling, 0.0, window)

    # to_bytes gives the width and height as two 32-bit words, then the pixels as BGRA
    data = pixels.to_bytes()
    if struct.unpack("<II", data[:8]) != (width, height) or len(data) != 8 + width * height * 4:
        raise SystemExit(f"gds_picture: FAIL, the view gave {len(data)} bytes for {width} x {height} pixels")
    return data[8:]


def multiply(picture, layer, opacity):
    """Lay a layer drawn on white over the picture like a tinted film, so every layer below stays visible."""
    lighten = bytes(255 - round(opacity * (255 - value)) for value in range(256))
    layer = layer.translate(lighten)
    return bytes(a * b // 255 for a, b in zip(picture, layer))


def quantize(data, width, height):
    """Reduce BGRA pixels to a palette of the most frequent colours, nearest colour for the rest."""
    buckets = {}
    for offset in range(0, len(data), 4):
        key = data[offset:offset + 3]
        buckets[key] = buckets.get(key, 0) + 1

    # merge near colours before choosing, so anti-aliased fringes do not take palette places
    groups = {}
    for key, count in buckets.items():
        blue, green, red = key
        group = groups.setdefault((red >> 4, green >> 4, blue >> 4), [0, 0, 0, 0])
        group[0] += count
        group[1] += red * count
        group[2] += green * count
        group[3] += blue * count
    chosen = sorted(groups.values(), key=lambda group: -group[0])[:COLOURS]
    palette = [(red // count, green // count, blue // count) for count, red, green, blue in chosen]

    index_of = {}
    for key in buckets:
        blue, green, red = key
        index_of[key] = min(range(len(palette)), key=lambda index: (palette[index][0] - red) ** 2
                            + (palette[index][1] - green) ** 2 + (palette[index][2] - blue) ** 2)

    rows = bytearray()
    stride = width * 4
    for row in range(height):
        rows.append(0)
        line = data[row * stride:(row + 1) * stride]
        rows.extend(index_of[line[offset:offset + 3]] for offset in range(0, stride, 4))
    return palette, bytes(rows)


def write_png8(path, width, height, palette, rows):
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    colours = b"".join(bytes(colour) for colour in palette)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", header))
        png.write(chunk(b"PLTE", colours))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    arguments = parse_arguments()
    if not os.path.isfile(arguments.gds):
        raise SystemExit(f"gds_picture: FAIL, {arguments.gds} does not exist")
    print(f"gds_picture: {arguments.gds}, {os.path.getsize(arguments.gds) / 1e6:.1f} MB")

    started = time.time()
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("drop-small-cells", "false")
    index = view.load_layout(arguments.gds, True)
    cellview = view.cellview(index)
    layout = cellview.layout()
    top = layout.cell(arguments.top)
    if top is None:
        raise SystemExit(f"gds_picture: FAIL, no cell {arguments.top} in {arguments.gds}")
    cellview.cell = top
    print(f"loaded in {time.time() - started:.1f} s, {layout.cells()} cells, peak memory {peak_memory_mb():.0f} MB")

    counts = add_outlines(layout, top, arguments.outline)
    for name, count in counts.items():
        print(f"outlined {count} placements of {name}")

    if arguments.window:
        try:
            x0, y0, x1, y1 = (float(value) for value in arguments.window.split(","))
        except ValueError:
            raise SystemExit(f"gds_picture: FAIL, cannot read the window '{arguments.window}'") from None
        window = db.DBox(x0, y0, x1, y1)
    else:
        window = top.dbbox()
    if window.empty() or window.width() <= 0 or window.height() <= 0:
        raise SystemExit("gds_picture: FAIL, nothing to draw")

    # a margin of one percent keeps the die edge and the edge pins inside the picture
    window = window.enlarged(window.width() * 0.01, window.width() * 0.01)
    width = arguments.width
    height = max(1, round(width * window.height() / window.width()))
    view.max_hier()
    view.zoom_box(window)

    drawing = time.time()
    picture = b"\xff" * (width * height * 4)
    for name, source, colour, dither, opacity in LAYERS:
        layer = layout.find_layer(db.LayerInfo(*(int(number) for number in source.split("/"))))
        if layer is None or layout.begin_shapes(top, layer).at_end():
            print(f"note: no {name} ({source}) shapes under {arguments.top}")
            continue
        data = render(view, f"{source}@1", colour, dither, 1, width, height, arguments.oversampling, window)
        picture = multiply(picture, data, opacity)
    if counts:
        line_width = 2 * arguments.oversampling if width >= 1200 else arguments.oversampling
        source = f"{OUTLINE_LAYER.layer}/{OUTLINE_LAYER.datatype}@1"
        data = render(view, source, OUTLINE_COLOUR, 1, line_width, width, height, arguments.oversampling, window)
        picture = multiply(picture, data, 1.0)
    print(f"drawn in {time.time() - drawing:.1f} s, {width} x {height} pixels, {len(LAYERS)} layers, "
          f"hierarchy levels 0 to {view.max_hier_levels}")

    palette, rows = quantize(picture, width, height)
    write_png8(arguments.out, width, height, palette, rows)
    size = os.path.getsize(arguments.out) / 1024
    print(f"wrote {arguments.out}, {len(palette)} colours, {size:.0f} kB, in {time.time() - started:.1f} s, "
          f"peak memory {peak_memory_mb():.0f} MB")
    if size > arguments.max_kb:
        print(f"gds_picture: FAIL, {size:.0f} kB is over {arguments.max_kb:.0f} kB")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
