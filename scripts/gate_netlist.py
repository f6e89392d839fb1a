#!/usr/bin/env python3
"""Gate-level netlist helpers"""

import argparse
import glob
import os
import re
import sys

FLAVOURS = ("R", "L", "SL")
INVERTERS = re.compile(r"^(INV|CKINV)")
REPEATERS = re.compile(r"^(BUF|HB)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*;", re.M)


def fail(message):
    print(f"gate_netlist: {message}", file=sys.stderr)
    sys.exit(1)


# Cell models
def write_models(output):
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    sources = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*_RVT_*.v")))
    if len(sources) < 5:
        fail(f"kit cell models missing in {kit}")
    text = "".join(open(path).read() for path in sources)

    # Delay flop and latch outputs by 10 ps. The models carry no delay with
    # specify blocks off, and a flop behind a clock gate or buffer would
    # otherwise sample its neighbour's new value on the same edge.
    text, count = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #(0.01) (\1, \2);", text)
    if count == 0:
        fail("no flop outputs found in the kit models")

    # The kit describes RVT only, and the other flavours share its function
    flavours = [text]
    for flavour in FLAVOURS[1:]:
        flavours.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))

    # Physical cells carry no function
    defined = set(re.findall(r"^\s*module\s+(\w+)", "\n".join(flavours), re.M))
    physical = []
    for base in ("TAPCELL", "TAPCELL_WITH_FILLER", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"):
        for flavour in FLAVOURS:
            name = f"{base}_ASAP7_75t_{flavour}"
            if name not in defined:
                physical.append(f"module {name};\nendmodule\n")
    with open(output, "w") as handle:
        handle.write("\n".join(flavours + physical))
    print(f"gate_netlist: {len(sources)} kit files, {count} flop outputs delayed, written to {output}")


# Netlist reading
def strip_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"no netlist {path}")
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"^\s*module\s+(\S+)\s*\((.*?)endmodule", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        cells = {}
        for instance in INSTANCE.finditer(body):
            master, inst, pins = instance.groups()
            if master in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            cells[strip_name(inst)] = (master, {pin: strip_name(net) for pin, net in CONNECTION.findall(pins)})
        assigns = {strip_name(left).replace(" ", ""): strip_name(right).replace(" ", "") for left, right in ASSIGN.findall(body)}
        modules[name] = (cells, assigns)
    return modules


def index_readers(cells):
    readers = {}
    for inst, (master, pins) in cells.items():
        for pin, net in pins.items():
            readers.setdefault(net, []).append((inst, pin))
    return readers


def read_report(path):
    if not os.path.isfile(path):
        fail(f"no chain report {path}")
    lengths = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if len(words) != 3 or not words[0].isdigit() or not words[2].isdigit():
            fail(f"unparsed line in {path}: {line.strip()}")
        lengths[int(words[0])] = int(words[2])
    return lengths


# Chain tracing
class Tracer:
    def __init__(self, netlists):
        self.modules = {}
        for path in netlists:
            self.modules.update(read_netlist(path))
        for cells, _ in self.modules.values():
            self.expand_buses(cells)
        self.readers = {name: index_readers(cells) for name, (cells, _) in self.modules.items()}

    # Split bus pins of hardened instances into single bits
    def expand_buses(self, cells):
        for inst, (master, pins) in cells.items():
            if master not in self.modules:
                continue
            expanded = {}
            for pin, net in pins.items():
                if net.startswith("{"):
                    bits = [strip_name(bit) for bit in net.strip("{}").split(",")]
                    for position, bit in enumerate(bits):
                        expanded[f"{pin}[{len(bits) - 1 - position}]"] = bit
                else:
                    expanded[pin] = net
            cells[inst] = (master, expanded)

    # Next chain element behind a net, through repeaters, inverters and scan output gates
    # A flop's output also feeds its function, so every branch is searched
    # and exactly one must end on a scan input or the scan output port.
    def next_stop(self, module, net, out_port):
        cells, assigns = self.modules[module]
        readers = self.readers[module]
        found = []
        frontier = [(net, 0)]
        seen = {net}
        for _ in range(256):
            following = []
            for current, inverters in frontier:
                if current == out_port:
                    found.append((None, None, inverters))
                following += [(left, inverters) for left, right in assigns.items() if right == current]
                for inst, pin in readers.get(current, []):
                    master, pins = cells[inst]
                    if master.startswith("SDF") and pin == "SI":
                        found.append((inst, pin, inverters))
                    elif master in self.modules and pin.startswith("scan_in"):
                        found.append((inst, pin, inverters))
                    elif pin == "A" and (INVERTERS.match(master) or REPEATERS.match(master)) and "Y" in pins:
                        following.append((pins["Y"], inverters + (1 if INVERTERS.match(master) else 0)))
                    elif pin == "A" and inst.startswith("scan_out_gate_") and master.startswith("AND2") and "Y" in pins:
                        following.append((pins["Y"], inverters))
            frontier = [(item, count) for item, count in following if item not in seen]
            seen.update(item for item, _ in frontier)
            if not frontier:
                break
        return found

    # Walk from a scan input port to its scan output port
    def follow(self, module, index, path):
        cells, _ = self.modules[module]
        net = f"scan_in[{index}]"
        out_port = f"scan_out[{index}]"
        flops = 0
        inverters = 0
        for _ in range(100000):
            found = self.next_stop(module, net, out_port)
            if len(found) != 1:
                return flops, inverters, f"net {module}/{net} reaches {len(found)} scan inputs or its own scan output"
            inst, pin, passed = found[0]
            inverters += passed
            if inst is None:
                return flops, inverters, None
            master, pins = cells[inst]
            if master in self.modules:
                inner = re.fullmatch(r"scan_in\[(\d+)\]", pin).group(1)
                inner_flops, inner_inverters, error = self.follow(master, int(inner), path)
                if error:
                    return flops, inverters, f"in {inst}: {error}"
                flops += inner_flops
                inverters += inner_inverters
                net = pins.get(f"scan_out[{inner}]", "")
                continue
            flops += 1
            path.append(inst if module == self.top else f"{module}/{inst}")
            if "QN" not in pins:
                return flops, inverters, f"{inst} ({master}) has no QN"
            net = pins["QN"]
        return flops, inverters, "trace does not end"


def trace_chains(args):
    netlists = [args.netlist] + (args.macro or [])
    tracer = Tracer(netlists)
    top = args.top
    if top not in tracer.modules:
        fail(f"no module {top} in {args.netlist}")

    tracer.top = top

    expected = {}
    for entry in args.expect:
        first, report = entry.split("=", 1)
        lengths = read_report(report)
        for index, length in lengths.items():
            expected[int(first) + index] = length
    chains = args.chains
    failures = 0
    with open(args.order, "w") as order, open(args.table, "w") as table:
        for index in range(chains):
            path = []
            length, inverters, error = tracer.follow(top, index, path)
            invert = (length + inverters) % 2
            want = expected.get(index)
            status = "ok"
            if error:
                status = error
            elif want is None:
                status = "no length in the report"
            elif want != length:
                status = f"report gives {want}"
            if status != "ok":
                failures += 1
            print(f"scan_trace: chain {index:3d}: {length} flops, {inverters} inverters, {status}")
            order.write(f"{index} " + " ".join(path) + "\n")
            table.write(f"{index} {want if want is not None else length} {invert}\n")
    if failures:
        print(f"scan_trace: {failures} of {chains} chains disagree with the report")
        sys.exit(1)
    print(f"scan_trace: {chains} chains traced, lengths as reported")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    models = commands.add_parser("models")
    models.add_argument("output")
    chains = commands.add_parser("chains")
    chains.add_argument("--top", required=True)
    chains.add_argument("--netlist", required=True)
    chains.add_argument("--macro", action="append")
    chains.add_argument("--chains", type=int, required=True)
    chains.add_argument("--expect", action="append", required=True, help="FIRST=REPORT")
    chains.add_argument("--order", required=True)
    chains.add_argument("--table", required=True)
    args = parser.parse_args()
    if args.command == "models":
        write_models(args.output)
    else:
        trace_chains(args)


if __name__ == "__main__":
    main()
