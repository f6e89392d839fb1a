#!/usr/bin/env python3
"""Picture of the wires that a metal change added and removed"""

import argparse
import re
import struct
import sys
import zlib

import klayout.db as db
import numpy

# Colours of the routing layers, lower metals darker
COLOURS = {
    "M1": (120, 120, 120), "M2": (40, 90, 220), "M3": (30, 170, 60), "M4": (230, 150, 20),
    "M5": (200, 40, 40), "M6": (150, 60, 200), "M7": (20, 170, 190),
}
LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0), "M6": (60, 0), "M7": (70, 0)}
VIAS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0)]


def fail(message):
    print(f"change_picture: ERROR: {message}", flush=True)
    sys.exit(1)


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if layout.top_cell() is None:
        fail(f"{path} has no top cell")
    return layout


def region(layout, layer, box):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    clip = db.Region(box.to_itype(layout.dbu))
    return db.Region(layout.top_cell().begin_shapes_rec_touching(index, box)) & clip


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="GDS before the change")
    parser.add_argument("change", help="GDS after the change")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the change, for the spares in use")
    parser.add_argument("--used", required=True, help="the change's connections, whose spare_use lines name the spares")
    parser.add_argument("--area", type=float, nargs=4, required=True, metavar=("X0", "Y0", "X1", "Y1"), help="window in um")
    parser.add_argument("--pixel", type=float, default=0.05, help="um a pixel")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    x0, y0, x1, y1 = args.area
    box = db.DBox(x0, y0, x1, y1)
    width = int(round((x1 - x0) / args.pixel))
    height = int(round((y1 - y0) / args.pixel))
    image = numpy.full((height, width, 3), 255, numpy.uint8)

    def paint(layout, shapes, colour, light):
        dbu = layout.dbu
        for polygon in shapes.each_merged():
            for trapezoid in db.Region(polygon).decompose_trapezoids():
                bbox = trapezoid.bbox()
                left = int((bbox.left * dbu - x0) / args.pixel)
                right = int((bbox.right * dbu - x0) / args.pixel) + 1
                top = height - int((bbox.top * dbu - y0) / args.pixel) - 1
                bottom = height - int((bbox.bottom * dbu - y0) / args.pixel)
                right = max(right, left + 3)
                bottom = max(bottom, top + 3)
                area = image[max(top, 0):max(bottom, 0), max(left, 0):max(right, 0)]
                if light:
                    area[:] = (area.astype(numpy.int32) * 3 + numpy.array(colour) * 1) // 4
                else:
                    area[:] = colour

    # Draw the spares in use as grey boxes
    units = None
    used = set()
    for line in open(args.used):
        match = re.match(r"spare_use\s+\{?(spare_g\d+_[^}\s]+)\}?", line)
        if match:
            used.add(match.group(1))
    if not used:
        fail(f"no spare_use line in {args.used}")
    placed = 0
    with open(args.def_file) as stream:
        for line in stream:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and match.group(1) in used:
                x = int(match.group(3)) / units
                y = int(match.group(4)) / units
                left = int((x - x0) / args.pixel)
                bottom = height - int((y - y0) / args.pixel)
                top = height - int((y + 0.27 - y0) / args.pixel)
                image[max(top, 0):max(bottom, 0), max(left, 0):max(left + int(0.8 / args.pixel), 0)] = (170, 170, 170)
                placed += 1
    if placed != len(used):
        fail(f"found {placed} of the {len(used)} spares in use in {args.def_file}")

    # Draw what each layer lost lightly and what it gained in full colour
    base = read(args.base)
    change = read(args.change)
    for name, layer in LAYERS.items():
        before = region(base, layer, box)
        after = region(change, layer, box)
        removed = before - after
        added = after - before
        paint(base, removed, COLOURS[name], True)
        paint(change, added, COLOURS[name], False)
        print(f"change_picture: {name} {added.area() * change.dbu ** 2:.2f} um2 added, "
              f"{removed.area() * base.dbu ** 2:.2f} um2 removed in the window", flush=True)
    for layer in VIAS:
        added = region(change, layer, box) - region(base, layer, box)
        paint(change, added, (0, 0, 0), False)
    write_png(args.out, image)
    print(f"change_picture: wrote {args.out}, {width} x {height} pixels", flush=True)


if __name__ == "__main__":
    main()
