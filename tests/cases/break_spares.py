#!/usr/bin/env python3
"""Broken spare cells for the spare check"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--drop-groups", type=int, nargs="*", default=[], help="groups whose cells go")
    parser.add_argument("--drop-cell", help="one spare cell that goes")
    parser.add_argument("--untie", help="spare pin INST/PIN taken off its tie net")
    parser.add_argument("--load-output", help="spare pin INST/PIN joined to the first functional net")
    args = parser.parse_args()

    with open(args.def_file) as stream:
        lines = stream.readlines()

    # Drop components
    dropped = [re.compile(rf"^\s*- spare_g{group}_\S+ ") for group in args.drop_groups]
    if args.drop_cell:
        dropped.append(re.compile(rf"^\s*- {re.escape(args.drop_cell)} "))
    kept = []
    removed = 0
    inside = False
    for line in lines:
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        if inside and any(pattern.match(line) for pattern in dropped):
            removed += 1
            continue
        kept.append(line)
    if dropped and not removed:
        sys.exit("break_spares: no component matched")
    for index, line in enumerate(kept):
        match = re.match(r"^COMPONENTS (\d+) ;", line)
        if match:
            kept[index] = f"COMPONENTS {int(match.group(1)) - removed} ;\n"

    # Take a pin off its net, or join one to a net
    if args.untie:
        instance, pin = args.untie.split("/")
        token = f"( {instance} {pin} )"
        hits = [index for index, line in enumerate(kept) if token in line]
        if not hits:
            sys.exit(f"break_spares: no {token} in the nets")
        kept[hits[0]] = kept[hits[0]].replace(token, "", 1)
    if args.load_output:
        instance, pin = args.load_output.split("/")
        inside = False
        for index, line in enumerate(kept):
            if line.startswith("NETS "):
                inside = True
                continue
            if inside and re.match(r"^\s*- (?!spare_)\S+ \( ", line):
                kept[index] = line.rstrip("\n").replace(" ( ", f" ( {instance} {pin} ) ( ", 1) + "\n"
                break
        else:
            sys.exit("break_spares: no functional net")

    with open(args.out, "w") as stream:
        stream.writelines(kept)


if __name__ == "__main__":
    main()
