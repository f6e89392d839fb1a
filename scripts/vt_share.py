#!/usr/bin/env python3
"""SLVT share of a level"""

import argparse
import json
import os
import re
import sys

FLAVOURS = ("R", "L", "SL")
STANDARD_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DECLARATION = re.compile(r"^(input|output|inout|wire|reg|supply0|supply1)\b")
INSTANCE = re.compile(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def verdict(level, passed, message):
    print(f"vt_share: {message}")
    print(f"VT SHARE {'PASS' if passed else 'FAIL'}: {level}")
    sys.exit(0 if passed else 1)


def latest_netlist(level):
    folder = os.environ.get("LEVEL_BUILD") or f"build/{level}"
    for stage in ("final", "place"):
        path = f"{folder}/{stage}/{level}.v"
        if os.path.isfile(path):
            return path
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("--limit", type=float, default=35.0, help="highest SLVT share in percent")
    args = parser.parse_args()
    level = args.level

    netlist = args.netlist or latest_netlist(level)
    if not netlist or not os.path.isfile(netlist):
        verdict(level, False, f"no placed or final netlist of {level}")
    design_file = f"designs/{level}.json"
    if not os.path.isfile(design_file):
        verdict(level, False, f"no design file {design_file}")
    macros = set(json.load(open(design_file)).get("macros", []))
    print(f"vt_share: {level} from {netlist}")

    # Split the top module into statements
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(netlist).read(), flags=re.S)
    match = re.search(rf"^\s*module\s+{re.escape(level)}\b.*?\)\s*;(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        verdict(level, False, f"no module {level} in {netlist}")
    cells = {flavour: 0 for flavour in FLAVOURS}
    physical = {flavour: 0 for flavour in FLAVOURS}
    spares = {flavour: 0 for flavour in FLAVOURS}
    macro_count = 0
    unparsed = []
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        if not statement or DECLARATION.match(statement) or statement.startswith("assign "):
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            unparsed.append(statement)
            continue
        master = instance.group(1)
        standard = STANDARD_CELL.match(master)
        if standard:
            if PHYSICAL.match(standard.group(1)):
                counts = physical
            elif instance.group(2).lstrip("\\").startswith("spare_"):
                counts = spares
            else:
                counts = cells
            counts[standard.group(2)] += 1
        elif master in macros:
            macro_count += 1
        else:
            unparsed.append(statement)
    if unparsed:
        for statement in unparsed[:5]:
            print(f"vt_share: unparsed: {statement.splitlines()[0][:100]}")
        verdict(level, False, f"{len(unparsed)} statements in {netlist} are neither cells nor declarations")

    # Fillers, decaps and taps carry no logic, and the spares none until a
    # change uses them, so the share is of the functional cells
    total = sum(cells.values())
    if total == 0:
        verdict(level, False, f"no standard cells in {netlist}")
    print(f"vt_share: {'flavour':8s} {'cells':>8s} {'share':>8s}")
    for flavour in FLAVOURS:
        print(f"vt_share: {flavour:8s} {cells[flavour]:8d} {100.0 * cells[flavour] / total:7.2f}%")
    print(f"vt_share: {'total':8s} {total:8d}")
    print(f"vt_share: left out {sum(physical.values())} fillers, decaps and taps "
          f"({', '.join(f'{flavour} {physical[flavour]}' for flavour in FLAVOURS)}) and {macro_count} macros")
    print(f"vt_share: left out {sum(spares.values())} spare cells and ties "
          f"({', '.join(f'{flavour} {spares[flavour]}' for flavour in FLAVOURS)}); "
          f"with them the SLVT share is {100.0 * cells['SL'] / (total + sum(spares.values())):.2f}%")
    share = 100.0 * cells["SL"] / total
    passed = share <= args.limit
    verdict(level, passed, f"SLVT share {share:.2f}% of {total} standard cells, limit {args.limit:.2f}%")


if __name__ == "__main__":
    main()
