#!/usr/bin/env python3
"""Mark the spare groups on a layout picture."""

import argparse
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_spares import SPARE, CheckError, read_def, read_lefs  # noqa: E402
from ir_map import write_png  # noqa: E402

MAGENTA = numpy.array([255, 40, 255], numpy.uint8)


def read_ppm(path):
    data = Path(path).read_bytes()
    fields = data.split(maxsplit=4)
    if len(fields) < 5 or fields[0] != b"P6" or fields[3] != b"255":
        raise CheckError(f"{path} is not an 8-bit binary PPM")
    width, height = int(fields[1]), int(fields[2])
    pixels = numpy.frombuffer(fields[4][: width * height * 3], numpy.uint8)
    if pixels.size != width * height * 3:
        raise CheckError(f"{path} is short of pixels")
    return pixels.reshape(height, width, 3).copy()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("picture", help="PPM of the die area, drawn at --resolution")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--resolution", type=float, required=True, help="microns a pixel")
    parser.add_argument("--height", type=float, required=True, help="die height in microns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        pixels = read_ppm(args.picture)
        cells, _ = read_def(args.def_file, read_lefs(args.lef))
    except (CheckError, OSError, ValueError) as error:
        print(f"mark_spares: ERROR {error}")
        return 1

    # Outline each group, 1.5 um clear of its cells
    groups = {}
    for name, cell in cells.items():
        match = SPARE.match(name)
        if match:
            groups.setdefault(int(match.group(1)), []).append((cell["x"], cell["y"]))
    if not groups:
        print("mark_spares: ERROR no spare_g* cell in the layout")
        return 1
    rows, columns, _ = pixels.shape
    thickness = 3
    for points in groups.values():
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        left = int((min(xs) - 1.5) / args.resolution)
        right = int((max(xs) + 1.5) / args.resolution)
        top = int((args.height - max(ys) - 1.5) / args.resolution)
        bottom = int((args.height - min(ys) + 1.5) / args.resolution)
        left, top = max(left, 0), max(top, 0)
        right, bottom = min(right, columns - 1), min(bottom, rows - 1)
        pixels[top:top + thickness, left:right + 1] = MAGENTA
        pixels[bottom - thickness + 1:bottom + 1, left:right + 1] = MAGENTA
        pixels[top:bottom + 1, left:left + thickness] = MAGENTA
        pixels[top:bottom + 1, right - thickness + 1:right + 1] = MAGENTA
    write_png(args.out, pixels)
    print(f"mark_spares: {len(groups)} groups marked in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
