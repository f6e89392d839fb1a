#!/usr/bin/env python3
"""Spare-cell check of a placed level."""

import argparse
import math
import re
import sys

SPARE = re.compile(r"^spare_g(\d+)_")

# Kinds that every group must hold, by the kit's master names
KINDS = [
    ("inverter", r"^INVx", 1),
    ("buffer", r"^BUFx", 1),
    ("nand2", r"^NAND2x", 1),
    ("nor2", r"^NOR2x", 1),
    ("and2", r"^AND2x", 1),
    ("or2", r"^OR2x", 1),
    ("xor2", r"^XOR2x", 1),
    ("xnor2", r"^XNOR2x", 1),
    ("aoi", r"^AOI", 1),
    ("oai", r"^OAI", 1),
    ("flop", r"^(SDF|DFF)", 2),
    ("clock gate", r"^ICG", 1),
]
TIE = re.compile(r"^TIE(LO|HI)x")


class CheckError(Exception):
    pass


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": None, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    masters[name]["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    if not masters:
        raise CheckError("no cell in the LEF files")
    return masters


def def_statements(lines, section):
    """Statements of a DEF section, each from '-' to ';'."""
    inside = False
    text = []
    for line in lines:
        words = line.split()
        if not inside:
            if words[:1] == [section]:
                inside = True
            continue
        if words[:2] == ["END", section]:
            break
        text.append(line)
    else:
        raise CheckError(f"no {section} section")
    statements = []
    for part in " ".join(text).split(";"):
        part = part.strip()
        if not part:
            continue
        if not part.startswith("-"):
            raise CheckError(f"unparsed {section} statement: {part[:80]}")
        statements.append(part[1:].split())
    return statements


def read_def(path, masters):
    with open(path) as stream:
        lines = stream.readlines()
    units = None
    for line in lines:
        match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = float(match.group(1))
            break
    if units is None:
        raise CheckError("no UNITS in the DEF")
    cells = {}
    for words in def_statements(lines, "COMPONENTS"):
        name = words[0].replace("\\", "")
        master = words[1]
        if master not in masters:
            raise CheckError(f"no LEF for {master} of {name}")
        if "(" not in words:
            raise CheckError(f"{name} is not placed")
        at = words.index("(")
        if words[at - 1] not in ("PLACED", "FIXED", "FIRM", "COVER"):
            raise CheckError(f"{name} is not placed")
        x = float(words[at + 1]) / units
        y = float(words[at + 2]) / units
        orient = words[at + 4]
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells[name] = {"master": master, "x": x + width / 2, "y": y + height / 2}
    nets = {}
    for words in def_statements(lines, "NETS"):
        name = words[0].replace("\\", "")
        pins = []
        index = 1
        while index < len(words) and words[index] == "(":
            pins.append((words[index + 1].replace("\\", ""), words[index + 2]))
            index += 4
        nets[name] = pins
    return cells, nets


def check(args):
    masters = read_lefs(args.lef)
    cells, nets = read_def(args.def_file, masters)
    misses = []

    # Groups, their centres and their mix
    groups = {}
    for name, cell in cells.items():
        match = SPARE.match(name)
        if match:
            groups.setdefault(int(match.group(1)), []).append(name)
    if not groups:
        raise CheckError("no spare_g* cell in the layout")
    centres = {}
    spare_cells = 0
    tie_cells = 0
    for group, names in sorted(groups.items()):
        centres[group] = (sum(cells[n]["x"] for n in names) / len(names), sum(cells[n]["y"] for n in names) / len(names))
        kinds = {}
        for name in names:
            master = cells[name]["master"]
            if TIE.match(master):
                tie_cells += 1
                continue
            spare_cells += 1
            for kind, pattern, _ in KINDS:
                if re.match(pattern, master):
                    kinds[kind] = kinds.get(kind, 0) + 1
        for kind, _, least in KINDS:
            if kinds.get(kind, 0) < least:
                misses.append(f"group {group} holds {kinds.get(kind, 0)} {kind} cells, fewer than {least}")

    # Spares that a metal change took into use
    used = set()
    expected = {}
    if args.used:
        with open(args.used) as stream:
            for line in stream:
                match = re.match(r"spare_use\s+\{?(spare_g\d+_[^}\s]+)\}?\s+\S+\s+\{(.*)\}\s*$", line)
                if match:
                    used.add(match.group(1))
                    for pin, kind, net in re.findall(r"(\w+)\s+\{(net|new)\s+([^}]+)\}", match.group(2)):
                        expected[(match.group(1), pin)] = net.strip()
        if not used:
            raise CheckError(f"no spare_use line in {args.used}")
        for name in sorted(used - set(cells)):
            misses.append(f"{name} is listed as used but is not in the layout")

    # Ties and open outputs of the unused spares, and the inputs and loads of the used ones
    pin_net = {}
    drivers = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net
            if instance in cells and masters[cells[instance]["master"]]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = instance
    unused_kinds = {}
    for group, names in groups.items():
        for name in names:
            master = masters[cells[name]["master"]]
            if name in used:
                for pin, info in master["pins"].items():
                    if info["use"] in ("POWER", "GROUND"):
                        continue
                    net = pin_net.get((name, pin))
                    if (name, pin) in expected and expected[(name, pin)] != net:
                        misses.append(f"{name}/{pin} is on {net}, and the change connects it to {expected[(name, pin)]}")
                    if info["direction"] == "INPUT":
                        driver = drivers.get(net)
                        if net is None or (driver is not None and SPARE.match(driver) and TIE.match(cells[driver]["master"])):
                            misses.append(f"{name}/{pin} is used but still tied or open (net {net})")
                        elif driver is None and not any(instance == "PIN" for instance, _ in nets.get(net, [])):
                            misses.append(f"{name}/{pin} is used but its net {net} has no driver")
                    elif info["direction"] == "OUTPUT" and (net is None or len(nets[net]) < 2):
                        misses.append(f"{name}/{pin} is used but drives nothing")
                continue
            if not TIE.match(cells[name]["master"]):
                unused_kinds.setdefault(group, {})
                unused_kinds[group][cells[name]["master"]] = unused_kinds[group].get(cells[name]["master"], 0) + 1
            for pin, info in master["pins"].items():
                if info["use"] in ("POWER", "GROUND"):
                    continue
                net = pin_net.get((name, pin))
                if info["direction"] == "INPUT":
                    driver = drivers.get(net)
                    if driver is None or not SPARE.match(driver) or not TIE.match(cells[driver]["master"]):
                        misses.append(f"{name}/{pin} is not tied to a spare tie cell (net {net})")
                    elif (info["use"] == "CLOCK") != (net == f"spare_g{group}_tielo0_net"):
                        misses.append(f"{name}/{pin} is on {net}, and only clock pins go on the group's clock tie")
                elif info["direction"] == "OUTPUT" and not TIE.match(cells[name]["master"]):
                    if net is not None and len(nets[net]) > 1:
                        misses.append(f"{name}/{pin} drives net {net}")

    # Reach of every placed standard cell
    placed = 0
    farthest = 0.0
    farthest_manhattan = 0.0
    far_cells = []
    for name, cell in cells.items():
        info = masters[cell["master"]]
        if info["class"] != "CORE" and not info["class"].startswith("CORE TIE"):
            continue
        if SPARE.match(name):
            continue
        placed += 1
        distance = min(math.hypot(cell["x"] - cx, cell["y"] - cy) for cx, cy in centres.values())
        farthest = max(farthest, distance)
        farthest_manhattan = max(farthest_manhattan, min(abs(cell["x"] - cx) + abs(cell["y"] - cy) for cx, cy in centres.values()))
        if distance > args.reach:
            far_cells.append((distance, name, cell["x"], cell["y"]))
    for distance, name, x, y in sorted(far_cells, reverse=True)[:20]:
        misses.append(f"{name} at ({x:.1f}, {y:.1f}) lies {distance:.1f} um from the nearest group")
    if len(far_cells) > 20:
        misses.append(f"{len(far_cells) - 20} more cells lie beyond {args.reach} um")
    if not placed:
        raise CheckError("no placed standard cell")

    share = spare_cells / placed
    low, high = args.share
    print(f"spares: {len(groups)} groups, {spare_cells} spare cells and {tie_cells} tie cells")
    if used:
        print(f"spares: {len(used)} in use, {spare_cells - len(used)} unused")
        for group in sorted({int(SPARE.match(name).group(1)) for name in used}):
            left = sum(unused_kinds.get(group, {}).values())
            stock = ", ".join(f"{count} {master.split('_')[0]}" for master, count in sorted(unused_kinds.get(group, {}).items()))
            print(f"spares: group {group} keeps {left} unused cells: {stock}")
    print(f"spares: {placed} placed standard cells besides them, spare share {100 * share:.2f}% (band {100 * low:.1f} to {100 * high:.1f}%)")
    print(f"spares: farthest cell {farthest:.1f} um from a group's centre (limit {args.reach} um), "
          f"{farthest_manhattan:.1f} um along x and y")
    if not low <= share <= high:
        misses.append(f"spare share {100 * share:.2f}% lies outside {100 * low:.1f} to {100 * high:.1f}%")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reach", type=float, default=30.0, help="farthest a placed cell may lie from a group's centre, in um")
    parser.add_argument("--used", help="a metal change's connections, whose spare_use lines name the spares in use")
    parser.add_argument("--share", type=float, nargs=2, default=(0.015, 0.03), help="band of spare cells over placed cells")
    args = parser.parse_args()
    try:
        misses = check(args)
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"spares: ERROR {error}")
        print("SPARES FAIL")
        return 1
    for miss in misses:
        print(f"MISS: {miss}")
    print("SPARES FAIL" if misses else "SPARES PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
