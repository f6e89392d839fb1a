"""Draw the static drop of a supply net from sign-off's voltage table."""

import argparse
import csv
import math
import struct
import sys
import zlib
from pathlib import Path

import numpy

COLUMNS = ("Layer", "X location", "Y location", "Voltage")

# Glyphs of 5 x 7 pixels and two rows of descender, one hex byte a row, bit 4 leftmost
FONT = {
    " ": "00000000000000", "?": "0e110102040004", ".": "00000000000c0c", ",": "00000000000c0408",
    ":": "000c0c000c0c00", "-": "0000000e000000", "+": "0004041f040400", "=": "00001f001f0000",
    "/": "00010204081000", "%": "18190204081303", "(": "02040808080402", ")": "08040202020408",
    "_": "0000000000001f",
    "0": "0e11131519110e", "1": "040c040404040e", "2": "0e11010204081f", "3": "1f02040201110e",
    "4": "02060a121f0202", "5": "1f101e0101110e", "6": "0608101e11110e", "7": "1f010204080808",
    "8": "0e11110e11110e", "9": "0e11110f01020c",
    "A": "0e11111f111111", "B": "1e11111e11111e", "C": "0e11101010110e", "D": "1c12111111121c",
    "E": "1f10101e10101f", "F": "1f10101e101010", "G": "0e11101711110f", "H": "1111111f111111",
    "I": "0e04040404040e", "J": "0702020202120c", "K": "11121418141211", "L": "1010101010101f",
    "M": "111b1515111111", "N": "11111915131111", "O": "0e11111111110e", "P": "1e11111e101010",
    "Q": "0e11111115120d", "R": "1e11111e141211", "S": "0f10100e01011e", "T": "1f040404040404",
    "U": "1111111111110e", "V": "1111110a0a0404", "W": "1111111515150a", "X": "11110a040a1111",
    "Y": "11110a04040404", "Z": "1f01020408101f",
    "a": "00000e010f110f", "b": "1010161911111e", "c": "00000e1010110e", "d": "01010d1311110f",
    "e": "00000e111f100e", "f": "0609081c080808", "g": "00000f1111110f010e", "h": "10101619111111",
    "i": "04000c0404040e", "j": "02000602020202120c", "k": "10101214181412", "l": "0c04040404040e",
    "m": "00001a15151515", "n": "00001619111111", "o": "00000e1111110e", "p": "00001e1111111e1010",
    "q": "00000f1111110f0101", "r": "00001619101010", "s": "00000e100e011e", "t": "08081c08080906",
    "u": "0000111111130d", "v": "00001111110a04", "w": "0000111115150a", "x": "0000110a040a11",
    "y": "0000111111110f010e", "z": "00001f0204081f",
}

# Text is drawn at twice the font's size
TEXT_SCALE = 2
CAP_HEIGHT = 7 * TEXT_SCALE
LINE_HEIGHT = 9 * TEXT_SCALE
ADVANCE = 6 * TEXT_SCALE

BLACK = (0, 0, 0)
GREY = (200, 200, 200)


class Failure(Exception):
    pass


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


def read_pins(path, supply, scale):
    try:
        table = open(path, newline="")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    xs, ys, drops = [], [], []
    with table:
        reader = csv.reader(table)
        header = next(reader, None)
        if header is None:
            raise Failure(f"{path} is empty")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise Failure(f"{path}: the header lacks {', '.join(missing)}: {','.join(header)}")
        layer, x, y, voltage = (header.index(name) for name in COLUMNS)

        # Read the pins of the lowest layer
        for fields in reader:
            if len(fields) != len(header):
                raise Failure(f"{path}:{reader.line_num}: {len(fields)} fields where the header has "
                              f"{len(header)}: {','.join(fields)!r}")
            if fields[layer] != "M1":
                continue
            try:
                values = [float(fields[column]) for column in (x, y, voltage)]
            except ValueError:
                values = []
            if len(values) < 3 or not all(math.isfinite(value) for value in values):
                raise Failure(f"{path}:{reader.line_num}: no number in {','.join(fields)!r}")
            xs.append(values[0])
            ys.append(values[1])
            drops.append(scale * abs(supply - values[2]))
    if not drops:
        raise Failure(f"no M1 pins in {path}")
    return numpy.array(xs), numpy.array(ys), numpy.array(drops)


# Round steps from zero to the top, about count of them
def ticks(top, count):
    rough = top / count
    power = 10.0 ** math.floor(math.log10(rough))
    step = next(factor * power for factor in (1, 2, 2.5, 5, 10) if factor * power >= rough * 0.999)
    digits = max(0, -math.floor(math.log10(step) + 1e-9) + (1 if step / power == 2.5 else 0))
    values = numpy.arange(0.0, top + step * 1e-6, step)
    return [(value, f"{value:.{digits}f}") for value in values]


def lettering(text):
    width = ADVANCE * len(text) - TEXT_SCALE
    mask = numpy.zeros((9, 6 * len(text)), bool)
    for place, char in enumerate(text):
        rows = bytes.fromhex(FONT.get(char, FONT["?"]))
        for row, bits in enumerate(rows):
            for column in range(5):
                mask[row, 6 * place + column] = bits >> (4 - column) & 1
    return mask.repeat(TEXT_SCALE, axis=0).repeat(TEXT_SCALE, axis=1)[:, :width]


def stamp(canvas, mask, left, top, ink=BLACK):
    height, width = mask.shape
    canvas[top:top + height, left:left + width][mask] = ink


# Place text by its left, centre or right end and the middle of its capitals
def label(canvas, text, x, y, align="left"):
    mask = lettering(text)
    width = mask.shape[1]
    left = {"left": x, "centre": x - width // 2, "right": x - width}[align]
    stamp(canvas, mask, int(left), int(y) - CAP_HEIGHT // 2)


def text_width(text):
    return ADVANCE * len(text) - TEXT_SCALE


def box(canvas, left, top, width, height, ink=BLACK):
    canvas[top:top + height, left:left + width] = ink


def outline(canvas, left, top, width, height, thickness=1):
    box(canvas, left, top, width, thickness)
    box(canvas, left, top + height - thickness, width, thickness)
    box(canvas, left, top, thickness, height)
    box(canvas, left + width - thickness, top, thickness, height)


# Labels of a colour bar: round steps and the top, dropping steps too near the top
def bar_labels(top, top_text, length):
    marks = [(value, text) for value, text in ticks(top, 6) if (top - value) / top * length >= LINE_HEIGHT]
    return marks + [(top, top_text)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="ir/NET.voltage.csv")
    parser.add_argument("--supply", type=float, required=True, help="nominal voltage of the net, 0 for a ground")
    parser.add_argument("--scale", type=float, default=1.0, help="load factor: static drop scales with the current")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--bin", type=float, default=1.0, help="square of the die that one cell of the map covers, in um")
    parser.add_argument("--pixels", type=int, default=800, help="picture width, at most")
    parser.add_argument("--nominal", type=float, default=0.7, help="core supply that percentages refer to, in V")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if min(args.width, args.height, args.bin, args.scale, args.nominal) <= 0 or args.pixels <= 0:
            raise Failure("width, height, bin, scale, nominal and pixels must be positive")
        net = Path(args.table).name.split(".")[0]
        print(f"ir_map: reading {args.table}")
        xs, ys, drops = read_pins(args.table, args.supply, args.scale)
    except Failure as error:
        sys.exit(f"ir_map: {error}")
    worst = drops.max()
    worst_x, worst_y = xs[drops.argmax()], ys[drops.argmax()]
    worst_mv = 1000 * worst
    worst_pct = 100 * worst / args.nominal
    print(f"ir_map: {len(drops)} pins at {args.scale} times the load, worst drop {worst_mv:.2f} mV "
          f"({worst_pct:.3f} % of {args.nominal:.2f} V) at ({worst_x:.1f}, {worst_y:.1f}) um")

    # Take the worst drop in each bin, north up
    columns = int(numpy.ceil(args.width / args.bin))
    rows = int(numpy.ceil(args.height / args.bin))
    worst_bin = numpy.full((rows, columns), -1.0)
    column = numpy.clip((xs / args.bin).astype(int), 0, columns - 1)
    row = numpy.clip(rows - 1 - (ys / args.bin).astype(int), 0, rows - 1)
    numpy.maximum.at(worst_bin, (row, column), drops)

    # Grey where no cell pin lies, each bin a square of pixels
    # A net without any drop is drawn against a 1 mV scale to avoid dividing by zero.
    span = worst if worst > 0 else 0.001
    zoom = max(1, args.pixels // columns)
    covered = worst_bin >= 0
    map_pixels = numpy.full((rows, columns, 3), GREY, numpy.uint8)
    map_pixels[covered] = colour(worst_bin[covered] / span)
    map_pixels = map_pixels.repeat(zoom, axis=0).repeat(zoom, axis=1)
    map_height, map_width, _ = map_pixels.shape
    um_to_px = zoom / args.bin

    # Lay out the title, the axes and the colour bar around the map
    x_marks = ticks(args.width, 6)
    y_marks = ticks(args.height, 6)
    tick = 6
    y_text = max(text_width(text) for _, text in y_marks)
    map_left = 10 + LINE_HEIGHT + 10 + y_text + 6 + tick
    map_top = 10 + LINE_HEIGHT + 16
    map_bottom = map_top + map_height

    bar_top = map_top + LINE_HEIGHT + 14
    legend_height = 28 + 3 * LINE_HEIGHT
    bar_length = max(4 * LINE_HEIGHT, map_bottom - bar_top - legend_height)
    mv_marks = bar_labels(span * 1000, f"{span * 1000:.2f}", bar_length)
    pct_marks = bar_labels(span * 100 / args.nominal, f"{span * 100 / args.nominal:.2f}", bar_length)
    mv_text = max(text_width(text) for _, text in mv_marks + [(0, "mV")])
    pct_text = max(text_width(text) for _, text in pct_marks)
    bar_left = map_left + map_width + 20 + mv_text + 6 + tick
    bar_width = 20
    pct_left = bar_left + bar_width + tick + 7
    legend_text = f"({worst_x:.1f}, {worst_y:.1f}) um"
    title = (f"{net} static drop at {args.scale:g} x load: worst {worst_mv:.2f} mV "
             f"({worst_pct:.2f} % of {args.nominal:.2f} V)")
    pct_header = f"% of {args.nominal:.2f} V"
    width = max(pct_left + max(pct_text, text_width(pct_header)) + 10,
                bar_left + text_width(legend_text) + 10, map_left + text_width(title) + 10)
    height = max(map_bottom + tick + 6 + 2 * LINE_HEIGHT + 16, bar_top + bar_length + legend_height + 10)
    canvas = numpy.full((height, width, 3), 255, numpy.uint8)
    canvas[map_top:map_bottom, map_left:map_left + map_width] = map_pixels
    label(canvas, title, map_left, 10 + CAP_HEIGHT // 2)

    # Draw the x axis under the map
    box(canvas, map_left - 1, map_bottom, map_width + 1, 1)
    for value, text in x_marks:
        position = map_left + int(round(value * um_to_px))
        box(canvas, position, map_bottom, 1, tick)
        label(canvas, text, position, map_bottom + tick + 4 + CAP_HEIGHT // 2, "centre")
    label(canvas, "x (um)", map_left + map_width // 2, map_bottom + tick + 4 + LINE_HEIGHT + 8 + CAP_HEIGHT // 2,
          "centre")

    # Draw the y axis left of the map, its name turned a quarter
    box(canvas, map_left - 1, map_top, 1, map_height + 1)
    for value, text in y_marks:
        position = map_bottom - int(round(value * um_to_px))
        box(canvas, map_left - 1 - tick, position, tick, 1)
        label(canvas, text, map_left - 1 - tick - 4, position, "right")
    turned = numpy.rot90(lettering("y (um)"))
    stamp(canvas, turned, 10, map_top + map_height // 2 - turned.shape[0] // 2)

    # Mark the worst pin
    worst_left = map_left + int(worst_x * um_to_px)
    worst_top = map_bottom - int(worst_y * um_to_px)
    size = max(9, 2 * zoom + 5)
    outline(canvas, worst_left - size // 2, worst_top - size // 2, size, size, 2)

    # Draw the colour bar, mV on its left and percent of the supply on its right
    bar_bottom = bar_top + bar_length
    shares = numpy.linspace(1.0, 0.0, bar_length)[:, None].repeat(bar_width, axis=1)
    canvas[bar_top:bar_bottom, bar_left:bar_left + bar_width] = colour(shares)
    outline(canvas, bar_left - 1, bar_top - 1, bar_width + 2, bar_length + 2)
    label(canvas, "mV", bar_left - tick - 7, map_top + CAP_HEIGHT // 2, "right")
    label(canvas, pct_header, pct_left, map_top + CAP_HEIGHT // 2)
    for marks, side in ((mv_marks, "left"), (pct_marks, "right")):
        top_value = marks[-1][0]
        for value, text in marks:
            position = bar_bottom - 1 - int(round(value / top_value * (bar_length - 1)))
            if side == "left":
                box(canvas, bar_left - 1 - tick, position, tick, 1)
                label(canvas, text, bar_left - tick - 7, position, "right")
            else:
                box(canvas, bar_left + bar_width + 1, position, tick, 1)
                label(canvas, text, pct_left, position)

    # Explain the grey and the worst pin's mark under the bar
    legend_top = bar_bottom + 10
    box(canvas, bar_left, legend_top, bar_width, CAP_HEIGHT, GREY)
    label(canvas, "no pin", bar_left + bar_width + 8, legend_top + CAP_HEIGHT // 2)
    legend_top += LINE_HEIGHT + 6
    outline(canvas, bar_left + bar_width // 2 - 6, legend_top, 13, 13, 2)
    label(canvas, "worst", bar_left + bar_width + 8, legend_top + 6)
    label(canvas, legend_text, bar_left, legend_top + 6 + LINE_HEIGHT + 6)

    try:
        write_png(args.out, canvas)
    except OSError as error:
        sys.exit(f"ir_map: cannot write {args.out}: {error.strerror}")
    print(f"ir_map: wrote {args.out}, {width} x {height} px, scale 0 to {1000 * span:.2f} mV")


if __name__ == "__main__":
    main()
