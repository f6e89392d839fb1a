#!/usr/bin/env python3
"""Spare cells for a metal-only patch"""

import argparse
import math
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from check_spares import CheckError, read_def, read_lefs  # noqa: E402

SPARE = re.compile(r"^spare_g(\d+)_")


def fail(message):
    print(f"assign_spares: ERROR: {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"assign_spares: {message}", flush=True)


# The mapped patch: instances and the ports' layout nets

def read_mapped(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    cells = []
    aliases = {}
    for match in re.finditer(r"assign\s+(\S+)\s*=\s*([^;]+);", text):
        aliases[match.group(1)] = match.group(2).strip()
    for match in re.finditer(r"\b(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\((.*?)\)\s*;", text, re.S):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)}
        cells.append({"name": name, "master": master, "pins": pins})
    if not cells:
        fail(f"no cell in {path}")
    return cells, aliases


def read_ports(path):
    ports = {}
    for line in open(path):
        match = re.match(r"//\s*(input|output)\s+(\S+)\s+(\S+)\s*$", line)
        if match:
            ports[match.group(2)] = (match.group(1), match.group(3))
    if not ports:
        fail(f"no port list in {path}")
    return ports


def read_points(path):
    points = {}
    for line in open(path):
        match = re.match(r"point\s+(\S+)\s+\{([^}]*)\}\s+\{(.*)\}\s*$", line)
        if match:
            loads = re.findall(r"\{([^}]*)\}\s+(\S+)", match.group(3))
            points[match.group(1)] = {"net": match.group(2), "loads": loads}
    if not points:
        fail(f"no patch point in {path}")
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mapped", required=True, help="the patch's logic, mapped onto the spare kinds")
    parser.add_argument("--mapper", help="command that maps the logic onto kinds: LOGIC OUT KIND..., run again without a kind that runs out")
    parser.add_argument("--kinds", nargs="*", default=[], help="the kinds of the first mapping")
    parser.add_argument("--logic", required=True, help="the patch's logic before mapping, with its port list")
    parser.add_argument("--points", required=True, help="patch points and the loads that move")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reach", type=float, default=50.0, help="farthest a spare group's centre may lie from a cell's anchor, in um")
    parser.add_argument("--out", required=True, help="connections for the layout script")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        placed, nets = read_def(args.def_file, masters)
    except CheckError as error:
        fail(str(error))
    ports = read_ports(args.logic)
    points = read_points(args.points)
    say(f"{len(points)} patch points, {len(placed)} placed cells")

    # Spare groups, their centres and their free cells
    groups = {}
    for name, cell in placed.items():
        match = SPARE.match(name)
        if match:
            groups.setdefault(int(match.group(1)), []).append(name)
    if not groups:
        fail("the layout has no spare group")

    # A spare is free while every input is on its group's ties and its output is open
    pins_of = {}
    for net, pins in nets.items():
        for cell, pin in pins:
            pins_of.setdefault(cell, []).append((pin, net))
    free_names = set()
    for members in groups.values():
        for name in members:
            if re.match(r"TIE", placed[name]["master"]):
                continue
            info = masters[placed[name]["master"]]["pins"]
            tied = True
            for pin, net in pins_of.get(name, []):
                direction = info.get(pin, {}).get("direction")
                if direction == "INPUT" and not re.fullmatch(r"spare_g\d+_tielo\d+_net", net):
                    tied = False
                if direction == "OUTPUT" and len(nets[net]) > 1:
                    tied = False
            if tied:
                free_names.add(name)
    say(f"{len(free_names)} free spare cells in {len(groups)} groups")
    centres = {}
    for group, members in groups.items():
        centres[group] = (sum(placed[name]["x"] for name in members) / len(members),
                          sum(placed[name]["y"] for name in members) / len(members))

    # Place of a layout net: the mean of its cells' centres
    def net_place(net):
        places = [(placed[cell]["x"], placed[cell]["y"]) for cell, pin in nets.get(net, []) if cell in placed]
        if not places:
            return None
        return (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))

    def take_spares(mapped, aliases):
        point_anchor = {}
        for port, point in points.items():
            places = [(placed[cell]["x"], placed[cell]["y"]) for cell, pin in point["loads"] if cell in placed]
            source = net_place(point["net"])
            if source is not None:
                places.append(source)
            if not places:
                fail(f"no place for the point {point['net']}")
            point_anchor[port] = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
        readers = {}
        for cell in mapped:
            for pin, net in cell["pins"].items():
                if pin != "Y":
                    readers.setdefault(net, []).append(cell["name"])
        by_name = {cell["name"]: cell for cell in mapped}
        resolved = {value: port for port, value in aliases.items()}

        def reached_points(name, seen):
            net = by_name[name]["pins"].get("Y")
            found = set()
            if net in points:
                found.add(net)
            if net in resolved:
                found.add(resolved[net])
            for other in readers.get(net, []):
                if other not in seen:
                    seen.add(other)
                    found |= reached_points(other, seen)
            return found

        for cell in mapped:
            if "Y" not in cell["pins"]:
                fail(f"{cell['name']} ({cell['master']}) has no output Y")
            reached = reached_points(cell["name"], {cell["name"]})
            if not reached:
                fail(f"{cell['name']} reaches no patch point")
            places = [point_anchor[port] for port in sorted(reached)]
            for pin, net in cell["pins"].items():
                if pin != "Y" and net in ports and ports[net][0] == "input":
                    source = net_place(ports[net][1])
                    if source is not None:
                        places.append(source)
            cell["anchor"] = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))

        # Take the nearest free spare of each kind within reach
        free = {group: {name for name in members if name in free_names} for group, members in groups.items()}
        used = []
        for cell in sorted(mapped, key=lambda cell: (cell["master"], cell["name"])):
            anchor = cell["anchor"]
            best = None
            for group, members in free.items():
                reach = math.dist(anchor, centres[group])
                if reach > args.reach:
                    continue
                for name in members:
                    if placed[name]["master"] != cell["master"]:
                        continue
                    distance = abs(placed[name]["x"] - anchor[0]) + abs(placed[name]["y"] - anchor[1])
                    if best is None or (distance, name) < best[:2]:
                        best = (distance, name, group, reach)
            if best is None:
                held = {}
                for group in free:
                    if math.dist(anchor, centres[group]) <= args.reach:
                        for name in free[group]:
                            held[placed[name]["master"]] = held.get(placed[name]["master"], 0) + 1
                return (cell["master"], f"no free {cell['master']} in the groups within {args.reach:g} um of "
                        f"({anchor[0]:.1f}, {anchor[1]:.1f}) for {cell['name']}; they hold {dict(sorted(held.items()))}"), None
            distance, name, group, reach = best
            free[group].discard(name)
            cell["spare"] = name
            used.append((cell, name, group, distance, reach))
            say(f"{cell['name']} {cell['master']} on {name} (group {group}), {distance:.1f} um from its anchor")
        return None, used

    # Map, then take spares; a kind that runs out is barred and the logic mapped again
    kinds = list(args.kinds)
    mapped_file = args.mapped
    for attempt in range(1, 20):
        mapped, aliases = read_mapped(mapped_file)
        if set(aliases) - set(ports):
            fail(f"the mapped patch has assigns that are not its outputs: {sorted(set(aliases) - set(ports))}")
        say(f"mapping {attempt}: {len(mapped)} cells")
        short, used = take_spares(mapped, aliases)
        if short is None:
            break
        master, message = short
        kind = master.replace("_ASAP7_75t_R", "")
        if not args.mapper or kind not in kinds:
            fail(message)
        say(f"{message}; mapping again without {kind}")
        kinds.remove(kind)
        mapped_file = f"{args.out}.mapping{attempt}.v"
        result = subprocess.run(args.mapper.split() + [args.logic, mapped_file] + kinds, capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"the mapping without {kind} failed: {result.stdout[-400:]} {result.stderr[-400:]}")
    else:
        fail("no mapping fits the spares within reach")
    resolved = {value: port for port, value in aliases.items()}

    # Nets: layout nets for the inputs, new nets inside the patch and for the outputs
    def target(net):
        if net in ports and ports[net][0] == "input":
            return "net", ports[net][1]
        if net in ports and ports[net][0] == "output":
            return "new", f"metal_eco_{net}"
        if net in resolved:
            return "new", f"metal_eco_{resolved[net]}"
        if net in aliases:
            fail(f"the output {net} is a plain copy of {aliases[net]}, which the layout already has")
        return "new", f"metal_eco_{re.sub(r'[^A-Za-z0-9]', '_', net).strip('_')}"

    with open(args.out, "w") as out:
        out.write(f"# Generated by eco/assign_spares.py from {args.mapped} and {args.points}\n")
        for cell, name, group, distance, reach in used:
            pins = " ".join(f"{pin} {{{' '.join(target(net))}}}" for pin, net in sorted(cell["pins"].items()))
            out.write(f"spare_use {{{name}}} {cell['master']} {{{pins}}}\n")
        for port, point in sorted(points.items()):
            loads = " ".join(f"{{{cell}}} {pin}" for cell, pin in point["loads"])
            out.write(f"move_loads {{{point['net']}}} {{{target(port)[1]}}} {{{loads}}}\n")
    with open(args.report, "w") as report:
        report.write(f"spares used {len(used)}, reach {args.reach:g} um\n")
        report.write("cell master spare group spare_x spare_y anchor_x anchor_y distance_um group_centre_um\n")
        for cell, name, group, distance, reach in used:
            report.write(f"{cell['name']} {cell['master']} {name} {group} {placed[name]['x']:.2f} {placed[name]['y']:.2f} "
                         f"{cell['anchor'][0]:.2f} {cell['anchor'][1]:.2f} {distance:.1f} {reach:.1f}\n")
        for port, point in sorted(points.items()):
            report.write(f"point {port} {point['net']} loads moved {len(point['loads'])}\n")
    say(f"{len(used)} spares in {len({group for *_, group, _, _ in used})} groups; connections in {args.out}")


if __name__ == "__main__":
    main()
