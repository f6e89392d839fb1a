#!/usr/bin/env python3
"""Mask layers that differ between two GDS layouts"""

import argparse
import collections
import fnmatch
import gzip
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

GDS_HEADER = b"\x00\x06\x00\x02"
DEFAULT_NAMES = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyp")


class Failure(Exception):
    pass


def say(message):
    print(f"compare_masks: {message}", flush=True)


# Read the layer names of the kit's layer properties
def layer_names(path):
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read layer names from {path}: {error}")
    names = {}
    for properties in tree.iter("properties"):
        source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", properties.findtext("source", ""))
        if source:
            name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", properties.findtext("name", "")).strip()
            if name:
                names[(int(source[1]), int(source[2]))] = name
    if not names:
        raise Failure(f"no layers with a layer/datatype source in {path}")
    return names


# Check the GDS header record, then read the layout
def read_gds(path):
    if not os.path.isfile(path):
        raise Failure(f"no file {path}")
    try:
        with open(path, "rb") as stream:
            head = stream.read(4)
        if head[:2] == b"\x1f\x8b":
            with gzip.open(path, "rb") as stream:
                head = stream.read(4)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    if head != GDS_HEADER:
        raise Failure(f"{path} is not a GDS file, it does not begin with a GDS header record")
    layout = db.Layout()
    start = time.time()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {error}")
    say(f"read {path} in {time.time() - start:.1f} s, {layout.cells()} cells, database unit {layout.dbu:g} um")
    return layout


def top_cell(layout, path, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise Failure(f"no cell {name} in {path}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        found = " ".join(cell.name for cell in tops) or "none"
        raise Failure(f"{path} has {len(tops)} top cells ({found}), so give one with --top")
    return tops[0]


# Find the layers that hierarchy alone proves equal
# A layer is equal when every cell under the top holds the same shapes on it
# and every instance that differs places a subtree without that layer. Other
# layers are compared flat.
def hierarchy_differences(base, base_top, change, change_top, layers):
    geometry, texts = set(), set()
    everything = []
    current = {}
    subtree_layers = {}

    def mark(target):
        return lambda: target.add(current["layer"])

    def placed(layout):
        def note(instance, properties):
            cell = layout.cell(instance.cell_index)
            seen = (id(layout), instance.cell_index)
            if seen not in subtree_layers:
                subtree_layers[seen] = {key for key in layers if not cell.bbox(layout.layer(*key)).empty()}
            found = subtree_layers[seen]
            geometry.update(found)
            texts.update(found)
        return note

    diff = db.LayoutDiff()
    diff.on_begin_layer = lambda info, index_base, index_change: current.update(layer=(info.layer, info.datatype))
    for kind in ("polygon", "box", "path", "edge", "edge_pair"):
        setattr(diff, f"on_begin_{kind}_differences", mark(geometry))
    diff.on_begin_text_differences = mark(texts)
    diff.on_instance_in_a_only = placed(base)
    diff.on_instance_in_b_only = placed(change)
    diff.on_dbu_differs = lambda base_dbu, change_dbu: everything.append(True)

    # Properties, text sizes and text orientations make no mask
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoTextDetails
             | db.LayoutDiff.NoTextOrientation | db.LayoutDiff.NoLayerNames)
    diff.compare(base_top, change_top, flags, 0)
    if everything:
        return set(layers), set(layers)
    return geometry, texts


# Count how often each cell under the top is placed flat
def placements(layout, top):
    tree = {top.cell_index()} | set(top.called_cells())
    placed = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if index in tree:
            for instance in layout.cell(index).each_inst():
                placed[instance.cell_index] += placed[index] * instance.size()
    return placed


def flat_counts(layout, placed, key):
    index = layout.layer(*key)
    shapes, texts = 0, 0
    for cell_index, count in placed.items():
        own = layout.cell(cell_index).shapes(index)
        if not own.is_empty():
            shapes += count * db.Region(own).count()
            texts += count * db.Texts(own).count()
    return shapes, texts


class Total(db.TileOutputReceiver):
    def __init__(self):
        self.value = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.value += value


# XOR one layer flat, tile by tile
def xor_area(base, base_top, change, change_top, key, tile, threads):
    processor = db.TilingProcessor()
    processor.dbu = base.dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    processor.input("base", base_top.begin_shapes_rec(base.layer(*key)))
    processor.input("change", change_top.begin_shapes_rec(change.layer(*key)))
    total = Total()
    processor.output("total", total)
    # Without tiling, which a small layout gets, _tile is nil
    processor.queue("var xor = base ^ change; _output(total, _tile ? xor.area(_tile.bbox) : xor.area)")
    try:
        processor.execute(f"XOR of {key[0]}/{key[1]}")
    except RuntimeError as error:
        raise Failure(f"XOR of {key[0]}/{key[1]} failed: {error}")
    return total.value * base.dbu * base.dbu


def flat_texts(layout, top, key):
    found = collections.Counter()
    shapes = top.begin_shapes_rec(layout.layer(*key))
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, round(text.x * layout.dbu, 6), round(text.y * layout.dbu, 6))] += 1
        shapes.next()
    return found


def layer_keys(key, names):
    name = names.get(key, "")
    keys = {f"{key[0]}/{key[1]}", str(key[0])}
    if name:
        keys.update({name.lower(), name.split()[0].lower()})
    return keys


# Match the allowed layers by number, layer/datatype, name or the name's first word
def allowed_layers(items, layers, names):
    tokens = [token.strip().lower() for item in items for token in item.split(",") if token.strip()]
    known = set(names) | set(layers)
    allowed = set()
    for token in tokens:
        matched = {key for key in known if any(fnmatch.fnmatchcase(name, token) for name in layer_keys(key, names))}
        if not matched:
            raise Failure(f"--expect-only names no known layer: {token}")
        allowed |= matched
    return allowed


def label(key, names):
    name = names.get(key)
    return f"{key[0]}/{key[1]} ({name})" if name else f"{key[0]}/{key[1]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="GDS of the base layout")
    parser.add_argument("change", help="GDS of the changed layout")
    parser.add_argument("report", help="report file to write")
    parser.add_argument("--top", help="top cell (default: the top cell of each file, which must agree)")
    parser.add_argument("--expect-only", action="append", default=[], metavar="LAYERS",
                        help="comma-separated layers that may differ (M2, V1, 'M2 pin', 20, 20/0, M*), fail on any other")
    parser.add_argument("--layer-names", default=DEFAULT_NAMES, help=f"KLayout layer properties (default {DEFAULT_NAMES})")
    parser.add_argument("--flat", action="store_true", help="XOR every layer flat, without the hierarchy check")
    parser.add_argument("--tile", type=float, default=30.0, help="tile size of the flat XOR in um (default 30)")
    parser.add_argument("--threads", type=int, default=4, help="threads of the flat XOR (default 4)")
    args = parser.parse_args()
    start = time.time()

    try:
        names = layer_names(args.layer_names)
        base = read_gds(args.base)
        change = read_gds(args.change)
        base_top = top_cell(base, args.base, args.top)
        change_top = top_cell(change, args.change, args.top)
        if base_top.name != change_top.name:
            raise Failure(f"top cells differ: {base_top.name} in {args.base}, {change_top.name} in {args.change}")
        top = base_top.name

        # Give both layouts every layer of either
        layers = sorted({(info.layer, info.datatype) for layout in (base, change) for info in layout.layer_infos()})
        for key in layers:
            base.layer(*key)
            change.layer(*key)
        allowed = allowed_layers(args.expect_only, layers, names) if args.expect_only else None
        say(f"top {top}, {len(layers)} layers")

        # Count placements and compare the hierarchy
        base_placed = placements(base, base_top)
        change_placed = placements(change, change_top)
        if args.flat:
            geometry, texts = set(layers), set(layers)
            say("every layer compared flat")
        else:
            checked = time.time()
            geometry, texts = hierarchy_differences(base, base_top, change, change_top, layers)
            say(f"hierarchy compared in {time.time() - checked:.1f} s: {len(geometry | texts)} layers to compare flat, "
                f"the other {len(set(layers) - geometry - texts)} are equal in every cell and placement")

        # Compare each layer
        rows = []
        for key in layers:
            begun = time.time()
            counts = flat_counts(base, base_placed, key) + flat_counts(change, change_placed, key)
            area = 0.0
            if key in geometry and (counts[0] or counts[2]):
                area = xor_area(base, base_top, change, change_top, key, args.tile, args.threads)
            moved = 0
            if key in texts and (counts[1] or counts[3]):
                base_texts = flat_texts(base, base_top, key)
                change_texts = flat_texts(change, change_top, key)
                moved = sum(((base_texts - change_texts) + (change_texts - base_texts)).values())
            method = "flat" if key in geometry | texts else "hierarchy"
            verdict = "differs" if area > 0 or moved else "same"
            rows.append((key, counts, area, moved, method, verdict))
            say(f"{label(key, names)}: {verdict}, XOR {area:.6g} um2, {moved} texts differ, "
                f"{method} in {time.time() - begun:.1f} s")
    except Failure as error:
        sys.exit(f"compare_masks: {error}")
    except RuntimeError as error:
        sys.exit(f"compare_masks: KLayout stopped: {error}")

    # Write the report
    differing = [key for key, _, _, _, _, verdict in rows if verdict == "differs"]
    summary = ", ".join(label(key, names) for key in differing) or "none"
    columns = "{:<8} {:<17} {:>12} {:>14} {:>11} {:>13} {:>11} {:>16}  {:<9}  {}"
    lines = [f"Mask layers of {top}", f"base    {args.base}", f"change  {args.change}", "",
             columns.format("layer", "name", "base shapes", "change shapes", "base texts", "change texts",
                            "XOR um2", "texts differing", "compared", "verdict")]
    for key, counts, area, moved, method, verdict in rows:
        lines.append(columns.format(f"{key[0]}/{key[1]}", names.get(key, "-"), counts[0], counts[2], counts[1],
                                    counts[3], f"{area:.6g}", moved, method, verdict))
    lines += ["", f"differing layers: {summary}"]
    outside = [key for key in differing if allowed is not None and key not in allowed]
    if allowed is not None:
        lines.append(f"differing outside {','.join(args.expect_only)}: "
                     + (", ".join(label(key, names) for key in outside) or "none"))
    try:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    except OSError as error:
        sys.exit(f"compare_masks: cannot write {args.report}: {error}")

    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    say(f"differing layers: {summary}")
    say(f"wrote {args.report} in {time.time() - start:.1f} s, peak memory {peak:.0f} MB")
    if outside:
        sys.exit(f"compare_masks: layers outside {','.join(args.expect_only)} differ: "
                 + ", ".join(label(key, names) for key in outside))


if __name__ == "__main__":
    main()
