#!/usr/bin/env python3
"""Metal patch connections made in a placed DEF"""

import argparse
import re
import sys


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("patch", help="spare_use and move_loads lines")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.def_file) as stream:
        text = stream.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS")
    head, body, tail = text[:start], text[start:end], text[end:]

    # Split the nets into statements, keyed by name
    _, _, rest = body.lstrip("\n").partition(";")
    statements = [part.strip() for part in rest.split(";") if part.strip()]
    order = []
    nets = {}
    for statement in statements:
        name = statement.split()[1]
        order.append(name)
        nets[name] = statement

    def take(instance, pin, required=True):
        token = f"( {escape(instance)} {pin} )"
        for name, statement in nets.items():
            if token in statement:
                nets[name] = statement.replace(token, "", 1)
                return
        if required:
            sys.exit(f"make_metal_case: no net holds {token}")

    def put(net, instance, pin):
        name = escape(net)
        if name not in nets:
            order.append(name)
            nets[name] = f"- {name} + USE SIGNAL"
        nets[name] = nets[name].replace(f"- {name} ", f"- {name} ( {escape(instance)} {pin} ) ", 1)

    # Free the spare pins and join them to their nets, then move the loads
    used = 0
    with open(args.patch) as stream:
        for line in stream:
            match = re.match(r"spare_use\s+\{(\S+)\}\s+\S+\s+\{(.*)\}\s*$", line)
            if match:
                spare = match.group(1)
                for pin, _, net in re.findall(r"(\w+) \{(net|new) ([^}]+)\}", match.group(2)):
                    take(spare, pin, required=pin != "Y")
                    put(net, spare, pin)
                used += 1
                continue
            match = re.match(r"move_loads\s+\{([^}]+)\}\s+\{([^}]+)\}\s+\{(.*)\}\s*$", line)
            if match:
                for instance, pin in re.findall(r"\{([^}]+)\}\s+(\S+)", match.group(3)):
                    take(instance, pin)
                    put(match.group(2), instance, pin)
    if not used:
        sys.exit(f"make_metal_case: no spare_use line in {args.patch}")

    # Write the nets back, one statement a line
    lines = [f"NETS {len(order)} ;"] + [f"    {nets[name]} ;" for name in order]
    with open(args.out, "w") as stream:
        stream.write(head + "\n" + "\n".join(lines) + tail)
    print(f"make_metal_case: {used} spares connected in {args.out}")


if __name__ == "__main__":
    main()
