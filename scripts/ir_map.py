"""Draw the static drop of a supply net from sign-off's voltage table."""

import argparse
import csv
import struct
import sys
import zlib

import numpy


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


# Blue through green and yellow to red
def colour(share):
    stops = numpy.array([[40, 40, 160], [40, 160, 200], [60, 190, 60], [240, 220, 40], [220, 40, 30]], float)
    position = numpy.clip(share, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.minimum(position.astype(int), len(stops) - 2)
    part = (position - low)[..., None]
    return (stops[low] * (1 - part) + stops[low + 1] * part).astype(numpy.uint8)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="ir/NET.voltage.csv")
    parser.add_argument("--supply", type=float, required=True, help="nominal voltage of the net, 0 for a ground")
    parser.add_argument("--scale", type=float, default=1.0, help="load factor: static drop scales with the current")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--bin", type=float, default=1.0, help="square of the die that one cell of the map covers, in um")
    parser.add_argument("--pixels", type=int, default=800, help="picture width, at most")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the pins of the lowest layer
    xs, ys, drops = [], [], []
    with open(args.table) as table:
        for row in csv.DictReader(table):
            if row["Layer"] != "M1":
                continue
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(args.scale * abs(args.supply - float(row["Voltage"])))
    if not drops:
        sys.exit(f"ir_map: no M1 pins in {args.table}")
    xs, ys, drops = numpy.array(xs), numpy.array(ys), numpy.array(drops)
    print(f"ir_map: {len(drops)} pins at {args.scale} times the load, worst drop {1000 * drops.max():.2f} mV at "
          f"({xs[drops.argmax()]:.1f}, {ys[drops.argmax()]:.1f}) um")

    # Take the worst drop in each bin, north up
    columns = int(numpy.ceil(args.width / args.bin))
    rows = int(numpy.ceil(args.height / args.bin))
    worst = numpy.full((rows, columns), -1.0)
    column = numpy.clip((xs / args.bin).astype(int), 0, columns - 1)
    row = numpy.clip(rows - 1 - (ys / args.bin).astype(int), 0, rows - 1)
    numpy.maximum.at(worst, (row, column), drops)

    # Grey where no cell pin lies, each bin a square of pixels
    zoom = max(1, args.pixels // columns)
    covered = worst >= 0
    map_pixels = numpy.full((rows, columns, 3), 200, numpy.uint8)
    map_pixels[covered] = colour(worst[covered] / drops.max())
    map_pixels = map_pixels.repeat(zoom, axis=0).repeat(zoom, axis=1)

    # Add a scale bar along the foot, from no drop to the worst
    height, width, _ = map_pixels.shape
    pixels = numpy.full((height + 24, width, 3), 255, numpy.uint8)
    pixels[:height] = map_pixels
    bar = numpy.linspace(0.0, 1.0, width)[None, :].repeat(12, axis=0)
    pixels[height + 6:height + 18] = colour(bar)
    write_png(args.out, pixels)
    print(f"ir_map: wrote {args.out}, {width} x {height + 24} px, scale 0 to {1000 * drops.max():.2f} mV")


if __name__ == "__main__":
    main()
