#!/usr/bin/env python3
"""Integration tables of the routed levels"""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ("SS", "TT", "FF")
CORNER_ROLES = {"SS": "slow", "TT": "typical", "FF": "fast"}
MODE = "func"
EDGES = ("north", "east", "south", "west")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
SUPPLIES = ("POWER", "GROUND")
BIT = re.compile(r"^(.*)\[(\d+)\]$")
BUMP_SETTINGS = ("bump_pitch", "bump_pad", "bump_origin")


class Failure(Exception):
    pass


def say(message):
    print(f"integration_tables: {message}", flush=True)


def need(path):
    if not Path(path).is_file():
        raise Failure(f"missing file {path}")
    return Path(path)


def microns(value):
    return f"{value:.3f}"


# Sign-off configuration


def expand(text, variables):
    for name, value in variables.items():
        text = text.replace(f"${name}", str(value))
    if "$" in text:
        raise Failure(f"unresolved variable in {text}")
    return text


def merge(into, other, source):
    for key, value in other.items():
        if key not in into:
            into[key] = value
        elif isinstance(value, dict) and isinstance(into[key], dict):
            merge(into[key], value, source)
        elif isinstance(value, list) and isinstance(into[key], list) and all(isinstance(one, dict) for one in value + into[key]):
            into[key] = into[key] + value
        elif value != into[key]:
            raise Failure(f"{source}: {key} is set twice, to different values")
    return into


def read_config(path, variables=None, seen=None):
    """The configuration and the files it read. Arrays of tables add up: locked limits, other includes, its own."""
    seen = [] if seen is None else seen
    if path.resolve() in seen:
        return {}, seen
    seen.append(path.resolve())
    try:
        config = tomllib.loads(need(path).read_text())
    except ValueError as error:
        raise Failure(f"{path}: {error}") from None
    variables = config.get("vars", {}) | (variables or {})
    included = config.pop("include", [])
    limits, others = [], []
    for other in [included] if isinstance(included, str) else included:
        part, _ = read_config(ROOT / expand(other, variables), variables, seen)
        (limits if other.endswith(".limits.toml") else others).append((other, part))
    whole = {}
    for other, part in limits + others:
        merge(whole, part, other)
    return merge(whole, config, path), seen


def patterns_of(value):
    return [value] if isinstance(value, str) else list(value)


def matches(patterns, name):
    """A * matches anything, and a bus's name stands for its bits."""
    return any(re.fullmatch(".*".join(map(re.escape, str(pattern).split("*"))) + r"(\[\d+\])*", name) for pattern in patterns)


def catch_all(entry):
    return patterns_of(entry.get("name", "*")) == patterns_of(entry.get("modes", "*")) == ["*"]


def port_entries(config):
    """The [[timing.port]] entries in the order sign-off reads them.

    A named entry after a catch-all would never be reached, so it tightens the
    catch-all in a copy placed ahead of it, as sign-off does.
    """
    found = []
    for entry in config.get("timing", {}).get("port", []):
        for key in [key for key in entry if key.startswith(("input_", "output_"))]:
            twin = key.replace("_ns", "_pct") if key.endswith("_ns") else key.replace("_pct", "_ns")
            if any(twin in one and catch_all(one) for one in found):
                raise Failure(f'timing.port.{key} of {entry.get("name")} is never reached after the "*" entry that gives {twin}')
            wide = next((one for one in found if key in one and catch_all(one)), None)
            if wide and not catch_all(entry):
                copy = {part: entry[part] for part in ("name", "modes") if part in entry}
                copy[key] = [min(wide[key][0], entry[key][0]), max(wide[key][1], entry[key][1])]
                found.insert(found.index(wide), copy)
        found.append(entry)
    return found


def budget_of(entries, port, way, period_ns):
    """Delay range in ns of the first entry that names the port in the main mode, the entry and its share."""
    for entry in entries:
        if not matches(patterns_of(entry.get("name", "*")), port) or not matches(patterns_of(entry.get("modes", "*")), MODE):
            continue
        if f"{way}_pct" in entry:
            low, high = entry[f"{way}_pct"]
            return [period_ns * low / 100, period_ns * high / 100], entry, f"{high:g}% of {period_ns * 1000:g} ps"
        if f"{way}_ns" in entry:
            return list(entry[f"{way}_ns"]), entry, ""
    return None, None, ""


# DEF


def statements(lines):
    current = []
    for token in " ".join(lines).replace(";", " ; ").split():
        if token == ";":
            if current:
                yield current
            current = []
        else:
            current.append(token)
    if current:
        raise Failure(f"statement without its closing semicolon: {' '.join(current[:8])}")


def point(tokens, at):
    if tokens[at:at + 1] != ["("] or tokens[at + 3:at + 4] != [")"]:
        raise Failure(f"unparsed point in: {' '.join(tokens[max(0, at - 4):at + 6])}")
    return int(tokens[at + 1]), int(tokens[at + 2])


def oriented(dx, dy, orient):
    return {"N": (dx, dy), "S": (-dx, -dy), "W": (-dy, dx), "E": (dy, -dx),
            "FN": (-dx, dy), "FS": (dx, -dy), "FW": (dy, dx), "FE": (-dy, -dx)}[orient]


def read_pin(tokens):
    """A pin with its shapes placed on the die, in DEF units."""
    name, index = tokens[1], 2
    pin = {"name": name, "direction": "INPUT", "use": "SIGNAL", "ports": []}
    port = None
    while index < len(tokens):
        if tokens[index] != "+":
            raise Failure(f"unparsed token {tokens[index]} in pin {name}")
        key, index = tokens[index + 1], index + 2
        if key in ("NET", "DIRECTION", "USE"):
            pin[key.lower()] = tokens[index]
            index += 1
        elif key == "SPECIAL":
            pass
        elif key == "PORT":
            port = {"shapes": [], "at": None}
            pin["ports"].append(port)
        elif key == "LAYER":
            if port is None:
                port = {"shapes": [], "at": None}
                pin["ports"].append(port)
            layer, index = tokens[index], index + 1
            while tokens[index] == "+" and tokens[index + 1] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 3
            port["shapes"].append((layer, *point(tokens, index), *point(tokens, index + 4)))
            index += 8
        elif key in ("PLACED", "FIXED", "COVER"):
            if port is None or port["at"] is not None:
                raise Failure(f"pin {name} has a placement without shapes")
            port["at"] = (*point(tokens, index), tokens[index + 4])
            if port["at"][2] not in ORIENTATIONS:
                raise Failure(f"pin {name} has an unknown orientation {port['at'][2]}")
            index += 5
        else:
            raise Failure(f"pin {name} has a statement that these tables do not read: + {key}")
    pin["shapes"] = []
    for port in pin["ports"]:
        if port["at"] is None or not port["shapes"]:
            raise Failure(f"pin {name} is not placed")
        x, y, orient = port["at"]
        for layer, x0, y0, x1, y1 in port["shapes"]:
            corners = [oriented(dx, dy, orient) for dx, dy in ((x0, y0), (x1, y1))]
            pin["shapes"].append((layer, x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                                  x + max(c[0] for c in corners), y + max(c[1] for c in corners)))
    if not pin["shapes"]:
        raise Failure(f"pin {name} has no shapes")
    return pin


def read_blockage(tokens):
    kind, index, layer = tokens[1], 2, None
    if kind == "LAYER":
        layer, index = tokens[2], 3
    elif kind != "PLACEMENT":
        raise Failure(f"blockage of unknown kind {kind}")
    while index < len(tokens) and tokens[index] == "+":
        index += 2 if tokens[index + 1] in ("SOFT", "PUSHDOWN", "FILLS", "EXCEPTPGNET", "SLOTS") else 3
    rects = []
    while index < len(tokens):
        if tokens[index] != "RECT":
            raise Failure(f"blockage shape {tokens[index]} is not read by these tables")
        (x0, y0), (x1, y1) = point(tokens, index + 1), point(tokens, index + 5)
        rects.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        index += 9
    return kind, layer, rects


def read_def(path):
    """Design name, units, outline, layers with tracks, pins and blockages."""
    layout = {"design": None, "units": None, "die": None, "layers": set(), "pins": {}, "blockages": []}
    section, lines = None, []
    with open(need(path)) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section:
                if words[:2] != ["END", section]:
                    lines.append(line)
                    continue
                for tokens in statements(lines):
                    if tokens[0] != "-":
                        raise Failure(f"{path}: unparsed {section} statement {' '.join(tokens[:6])}")
                    if section == "PINS":
                        pin = read_pin(tokens)
                        layout["pins"][pin["name"]] = pin
                    else:
                        layout["blockages"].append(read_blockage(tokens))
                section, lines = None, []
            elif words[0] in ("PINS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "DESIGN":
                layout["design"] = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                layout["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                values = [int(word) for word in words[1:] if word.lstrip("-").isdigit()]
                if len(values) != 4:
                    raise Failure(f"{path}: the outline is not a rectangle: {line.strip()}")
                layout["die"] = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            elif words[0] == "TRACKS":
                layout["layers"].update(words[words.index("LAYER") + 1:-1])
            elif words[:2] == ["END", "DESIGN"]:
                break
    if section:
        raise Failure(f"{path}: section {section} has no end")
    for key in ("design", "units", "die"):
        if layout[key] is None:
            raise Failure(f"{path}: no {key}")
    if not layout["pins"]:
        raise Failure(f"{path}: no pins")
    return layout


def place_pins(level, layout):
    """Give each signal pin its edge and its place along that edge in um."""
    units = layout["units"]
    die = layout["die"]
    for pin in layout["pins"].values():
        if pin["use"] in SUPPLIES:
            continue
        x0, y0 = min(shape[1] for shape in pin["shapes"]), min(shape[2] for shape in pin["shapes"])
        x1, y1 = max(shape[3] for shape in pin["shapes"]), max(shape[4] for shape in pin["shapes"])
        where = f"x {microns(x0 / units)} to {microns(x1 / units)} um, y {microns(y0 / units)} to {microns(y1 / units)} um"
        if x0 < die[0] or y0 < die[1] or x1 > die[2] or y1 > die[3]:
            raise Failure(f"{level}: pin {pin['name']} reaches outside the outline ({where})")
        touched = [edge for edge, touches in zip(EDGES, (y1 == die[3], x1 == die[2], y0 == die[1], x0 == die[0])) if touches]
        if not touched:
            raise Failure(f"{level}: pin {pin['name']} lies on no edge of the outline ({where})")
        if len(touched) > 1:
            raise Failure(f"{level}: pin {pin['name']} sits in a corner, on the {' and '.join(touched)} edges")
        pin["edge"] = touched[0]
        pin["along"] = ((y0 + y1) if pin["edge"] in ("east", "west") else (x0 + x1)) / 2 / units
        pin["layer"] = ", ".join(sorted({shape[0] for shape in pin["shapes"]}))
        if pin["direction"] not in DIRECTIONS:
            raise Failure(f"{level}: pin {pin['name']} has an unknown direction {pin['direction']}")


def keep_outs(layout):
    """Boxes closed to cells and to every layer with tracks."""
    placement = {rect for kind, _, rects in layout["blockages"] if kind == "PLACEMENT" for rect in rects}
    closed = {}
    for kind, layer, rects in layout["blockages"]:
        for rect in rects if kind == "LAYER" else ():
            closed.setdefault(rect, set()).add(layer)
    return sorted(rect for rect, layers in closed.items() if rect in placement and layout["layers"] <= layers)


# Router sessions


def make_variables(makefile, recipe, *settings):
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", makefile, "-f", "-", "show", *settings],
                            input=f"show:\n{recipe}", capture_output=True, text=True, cwd=ROOT)
    lines = result.stdout.splitlines()
    if result.returncode or len(lines) != recipe.count("\n") or not all(lines):
        raise Failure(f"no settings from {makefile}: {result.stderr.strip() or result.stdout.strip()}")
    return lines


def router_settings(level, threads):
    """The router command with pinned threads, and the hook folder, from the tool layer."""
    result = subprocess.run(["scripts/router_settings.sh", level, str(threads)], capture_output=True, text=True, cwd=ROOT)
    lines = result.stdout.splitlines()
    if result.returncode or len(lines) != 2:
        raise Failure(f"no router settings: {result.stderr.strip() or result.stdout.strip()}")
    return lines


def run_session(level, corner, inputs, work, pnr, hooks, timeout):
    """Time one corner of one level, and read back its figures and the constraints as read."""
    folder = work / f"{level}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    figures_file = folder / "figures.txt"
    figures_file.unlink(missing_ok=True)
    log = folder / "session.log"

    # Keep the layout flow's variables out of the session
    # The functional constraints add a bound on scan_en for the layout flow
    # when FLOW_LEVEL is set, which sign-off does not read.
    environment = {key: value for key, value in os.environ.items() if key not in ("FLOW_LEVEL", "FLOW_BUILD")}
    environment |= {"TABLES_LEVEL": level, "TABLES_CORNER": corner, "TABLES_ODB": str(inputs["odb"]),
                    "TABLES_SPEF": str(inputs["spef"]), "TABLES_SDC": " ".join(map(str, inputs["sdc"])),
                    "TABLES_BLOCK_LIBS": " ".join(str(libs[corner]) for libs in inputs["blocks"].values()),
                    "TABLES_PARTITIONS": " ".join(inputs["blocks"]), "TABLES_SETTINGS": " ".join(inputs["settings"]),
                    "TABLES_OUT": str(figures_file), "TABLES_CONSTRAINTS": str(folder / "constraints.sdc"), "FLOW_HOOKS": hooks}

    # Run it, and fail on a stop or an error line
    start = time.monotonic()
    with open(log, "w") as stream:
        try:
            status = subprocess.run(pnr.split() + ["scripts/integration_tables.tcl"], stdout=stream, stderr=subprocess.STDOUT,
                                    env=environment, cwd=ROOT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"{level} {corner}: the session took over {timeout} s (log {log})") from None
    text = log.read_text(errors="replace")
    reason = next((line for line in text.splitlines() if line.startswith(("integration_tables: FAIL", "[ERROR", "Error"))), None)
    if status or reason:
        raise Failure(f"{level} {corner}: {reason or f'stopped with status {status}: ' + text.strip()[-200:]} (log {log})")
    say(f"{level} {corner}: session done in {time.monotonic() - start:.1f} s")
    return read_figures(figures_file, level, corner), folder / "constraints.sdc"


def read_figures(path, level, corner):
    figures = {"clocks": {}, "registers": {}, "falling": {}, "partition_pins": [], "settings": {}}
    done = False
    for line in need(path).read_text().splitlines():
        words = line.split()
        try:
            if words[0] == "level" and words[1:] == [level, "corner", corner]:
                continue
            if words[0] == "clock" and len(words) >= 3:
                figures["clocks"][words[1]] = (float(words[2]), words[3:])
            elif words[0] == "registers" and words[2:] == ["0"]:
                figures["registers"][words[1]] = None
            elif words[0] == "registers" and len(words) == 6:
                figures["registers"][words[1]] = (int(words[2]), *map(float, words[3:]))
            elif words[0] == "fall_registers" and len(words) == 3:
                figures["falling"][words[1]] = int(words[2])
            elif words[0] == "partition_pin" and len(words) == 5:
                figures["partition_pins"].append((words[1], words[2], words[3], float(words[4])))
            elif words[0] == "setting" and len(words) >= 2:
                figures["settings"][words[1]] = words[2:]
            elif words == ["done"]:
                done = True
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise Failure(f"{level} {corner}: unparsed line in {path}: {line}") from None
    if not done:
        raise Failure(f"{level} {corner}: figures in {path} are incomplete")
    return figures


def port_clocks(path):
    """Each port's clocks, from its port delays in the constraints as the session read them."""
    text = re.sub(r"\\\n\s*", " ", need(path).read_text())
    clocks = {}
    for line in text.splitlines():
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        found = re.fullmatch(r"set_(?:input|output)_delay\s+-?[\d.]+\s+(.*)\[get_(ports|pins) \{([^}]+)\}\]", line.strip())
        if not found:
            raise Failure(f"unparsed line in {path}: {line}")
        if found.group(2) == "pins":
            continue
        clock = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", found.group(1))
        for port in found.group(3).split():
            clocks.setdefault(port, set()).update([clock.group(1)] if clock else [])
    return clocks


# Tables


def bit_ranges(bits):
    bits, parts, index = sorted(bits, reverse=True), [], 0
    while index < len(bits):
        end = index
        while end + 1 < len(bits) and bits[end + 1] == bits[end] - 1:
            end += 1
        parts.append(f"{bits[index]}:{bits[end]}" if end > index else str(bits[index]))
        index = end + 1
    return ",".join(parts)


def span(edge, places):
    axis = "y" if edge in ("east", "west") else "x"
    low, high = min(places), max(places)
    return f"{axis} {microns(low)}" if low == high else f"{axis} {microns(low)} to {microns(high)}"


def list_table(title, widths, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines += [f"   {'*' if index == 0 else ' '} - {cell}" for index, cell in enumerate(row)]
    return lines + [""]


def section(name, lines):
    return [f".. begin {name}", ""] + lines + [f".. end {name}", ""]


def port_budget(level, name, direction, clocks, entries, periods):
    """Budget text and entry text of a signal port."""
    period_ns = max(periods[clock][0] for clock in clocks) / 1000
    budgets, names = [], []
    for way in ("input", "output") if direction == "inout" else ("input" if direction == "in" else "output",):
        value, entry, share = budget_of(entries, name, way, period_ns)
        if value is None:
            raise Failure(f"{level}: port {name} matches no [[timing.port]] entry with {way}_ns or {way}_pct in mode {MODE}")
        budgets.append((f"{way} " if direction == "inout" else "") + f"{value[0]:.3f} to {value[1]:.3f}")
        patterns = ", ".join(f"``{pattern}``" for pattern in patterns_of(entry.get("name", "*")))
        names.append(patterns + (f" ({share})" if share else ""))
    return ", ".join(budgets), "; ".join(dict.fromkeys(names))


def pin_rows(level, layout, clocks, periods, entries):
    """Ports grouped by edge, layer, direction, clock and budget, along each edge."""
    sources = {source: clock for clock, (_, ports) in periods.items() for source in ports}
    unknown = sorted(set(clocks) - set(layout["pins"]))
    if unknown:
        raise Failure(f"{level}: the constraints delay ports that the layout lacks: {', '.join(unknown[:5])}")
    groups = {}
    for name, pin in layout["pins"].items():
        if pin["use"] in SUPPLIES:
            continue
        direction = DIRECTIONS[pin["direction"]]
        if name in sources:
            port_clock, budget, entry = sources[name], "n/a, clock source", "n/a"
        elif clocks.get(name):
            port_clock = ", ".join(sorted(clocks[name]))
            budget, entry = port_budget(level, name, direction, clocks[name], entries, periods)
        else:
            raise Failure(f"{level}: port {name} has no clock in the {MODE} constraints")
        bit = BIT.match(name)
        bus = bit.group(1) if bit else name
        key = (pin["edge"], pin["layer"], bus, direction, port_clock, budget, entry)
        group = groups.setdefault(key, {"bits": [], "places": []})
        group["places"].append(pin["along"])
        if bit:
            group["bits"].append(int(bit.group(2)))
    rows = []
    for (edge, layer, bus, direction, port_clock, budget, entry), group in groups.items():
        port = f"``{bus}[{bit_ranges(group['bits'])}]``" if group["bits"] else f"``{bus}``"
        rows.append(((EDGES.index(edge), layer, min(group["places"]), bus),
                     [edge, layer, port, direction, str(len(group["places"])), span(edge, group["places"]), f"``{port_clock}``",
                      budget, entry]))
    return [row for _, row in sorted(rows)]


def edge_rows(layout):
    places = {}
    for pin in layout["pins"].values():
        if pin["use"] not in SUPPLIES:
            places.setdefault((EDGES.index(pin["edge"]), pin["layer"]), []).append(pin["along"])
    return [[EDGES[edge], layer, str(len(found)), span(EDGES[edge], found)] for (edge, layer), found in sorted(places.items())]


def supply_rows(level, layout):
    shapes = {}
    for name, pin in layout["pins"].items():
        for shape in pin["shapes"] if pin["use"] in SUPPLIES else ():
            key = (name, pin["use"].lower(), shape[0])
            shapes[key] = shapes.get(key, 0) + 1
    if not shapes:
        raise Failure(f"{level}: no supply pins")
    return [[f"``{rail}``", use, layer, str(count)] for (rail, use, layer), count in sorted(shapes.items())]


def bump_sites(points, origin, pitch, pad, what):
    """The grid place of the bump over each point, which must lie under that bump's pad."""
    sites = set()
    for x, y in points:
        column, row = round((x - origin[0]) / pitch), round((y - origin[1]) / pitch)
        if abs(x - origin[0] - column * pitch) > pad / 2 + 1e-6 or abs(y - origin[1] - row * pitch) > pad / 2 + 1e-6:
            raise Failure(f"{what} at ({x:.3f}, {y:.3f}) um lies under no bump pad of the array")
        sites.add((column, row))
    return sites


def bump_rows(level, layout, bumps_path, settings):
    """Bumps of each rail from the sign-off sources, checked against the supply pins of the DEF."""
    try:
        pitch, pad = float(settings["bump_pitch"][0]), float(settings["bump_pad"][0])
        origin = tuple(float(value) for value in settings["bump_origin"])
    except (KeyError, IndexError, ValueError):
        raise Failure(f"{level}: bump pitch, pad or origin not read from flow/{level}/setup.tcl") from None
    if len(origin) != 2:
        raise Failure(f"{level}: bump origin {origin} is not a point")
    try:
        sources = tomllib.loads(need(bumps_path).read_text())["power"]["sources"]
    except (ValueError, KeyError):
        raise Failure(f"{bumps_path}: no [power] sources") from None

    # Count the bumps over the source points and over the pin shapes of each rail
    units = layout["units"]
    sites, points = {}, {}
    for rail, given in sorted(sources.items()):
        if not given or not all(len(one) == 3 for one in given):
            raise Failure(f"{bumps_path}: unparsed sources of {rail}")
        sites[rail] = bump_sites([one[1:] for one in given], origin, pitch, pad, f"{rail} source point")
        points[rail] = len(given)
        shapes = layout["pins"][rail]["shapes"] if rail in layout["pins"] else []
        centres = [((shape[1] + shape[3]) / 2 / units, (shape[2] + shape[4]) / 2 / units) for shape in shapes]
        pins = bump_sites(centres, origin, pitch, pad, f"{rail} pin")
        if sites[rail] != pins:
            raise Failure(f"{level}: {bumps_path} has {len(sites[rail])} {rail} bumps, the DEF has {rail} pins under {len(pins)}")

    first = next((rail for rail in sites if (0, 0) in sites[rail]), None)
    rows = [[f"``{rail}`` bumps", str(len(found))] for rail, found in sites.items()]
    rows += [["pad (um)", f"{pad:g} x {pad:g}"], ["pitch (um)", f"{pitch:g}"],
             ["array origin (um)", f"({microns(origin[0])}, {microns(origin[1])})" + (f", a ``{first}`` bump" if first else "")],
             ["source points for sign-off", ", ".join(f"``{rail}`` {count}" for rail, count in points.items())]]
    return rows


def clock_rows(level, figures, periods):
    """Arrival at the registers of each clock and at the partitions' clock pins, at each corner."""
    rows = []
    for name in periods:
        measures = [figures[corner]["registers"].get(name) for corner in CORNERS]
        if not all(measures):
            raise Failure(f"{level}: clock {name} reaches no register at some corner")
        falling = figures[CORNERS[0]]["falling"].get(name, 0)
        where = f"{max(measure[0] for measure in measures):,} registers"
        if falling:
            where += f" ({falling} falling-edge ones left out)"
        cells = [f"{low:.1f} / {mean:.1f} / {high:.1f}" for _, low, mean, high in measures]
        rows.append(((name, ""), [f"``{name}``", where] + cells))
    arrivals = {}
    for corner in CORNERS:
        for pin, _, clock, arrival in figures[corner]["partition_pins"]:
            arrivals.setdefault((clock, pin), {})[corner] = arrival
    for (clock, pin), found in arrivals.items():
        if set(found) != set(CORNERS):
            raise Failure(f"{level}: {pin} was not timed at every corner")
        rows.append(((clock, pin), [f"``{clock}``", f"pin ``{pin}``"] + [f"{found[corner]:.1f}" for corner in CORNERS]))
    return [row for _, row in sorted(rows)]


def outline_row(level, layout, top):
    units = layout["units"]
    x0, y0, x1, y1 = (value / units for value in layout["die"])
    size = f"{microns(x1 - x0)} x {microns(y1 - y0)}" + (f" from ({microns(x0)}, {microns(y0)})" if x0 or y0 else "")
    boxes = [tuple(value / units for value in box) for box in keep_outs(layout)]
    if level == top and not boxes:
        raise Failure(f"{level}: no keep-out, a box closed to cells and to every layer with tracks")
    keep_out = "; ".join(f"x {microns(b[0])} to {microns(b[2])}, y {microns(b[1])} to {microns(b[3])} "
                         f"({microns(b[2] - b[0])} x {microns(b[3] - b[1])})" for b in boxes)
    return [f"``{level}``", size, f"{(x1 - x0) * (y1 - y0):,.1f}", keep_out or "none"]


def digest(path):
    found = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 22), b""):
            found.update(chunk)
    return found.hexdigest()[:16]


# Main


def level_inputs(level, config, build):
    """Routed database, DEF, SPEF, constraints, partition views and bump sources of a level."""
    modes = [mode for mode in config.get("mode", []) if mode.get("name") == MODE]
    if len(modes) != 1 or not modes[0].get("sdc"):
        raise Failure(f"{level}: the sign-off configuration has no {MODE} mode with constraints")
    blocks = {}
    for macro in config.get("macro", []):
        if "lib" not in macro:
            continue
        blocks[macro["name"]] = {}
        for corner, role in CORNER_ROLES.items():
            given = macro["lib"].get(role) or macro["lib"].get(corner)
            if not given:
                raise Failure(f"{level}: macro {macro['name']} has no {role} view")
            path = Path(given)
            blocks[macro["name"]][corner] = need(build / path.relative_to("build") if path.parts[0] == "build" else path)
    final = build / level / "final"
    bumped = "sources" in config.get("power", {})
    need(Path("flow") / level / "setup.tcl")
    return {"def": need(final / f"{level}.def"), "odb": need(final / f"{level}.odb"), "spef": need(final / f"{level}.spef"),
            "sdc": [need(path) for path in modes[0]["sdc"]], "blocks": blocks,
            "bumps": need(build / level / "floorplan" / "bumps.toml") if bumped else None,
            "settings": BUMP_SETTINGS if bumped else ()}


def main():
    parser = argparse.ArgumentParser(description="Write the integration tables from the routed levels")
    parser.add_argument("--build", default="build", help="build folder of the layouts (default build)")
    parser.add_argument("--signoff", default="signoff", help="folder of the sign-off configurations (default signoff)")
    parser.add_argument("--out", default="doc/generated/integration_tables.rst")
    parser.add_argument("--work", default="build/integration_tables", help="folder of the session logs")
    parser.add_argument("--threads", type=int, default=4, help="threads of each router session (default 4)")
    parser.add_argument("--timeout", type=int, default=900, help="seconds a session may take (default 900)")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    started = time.monotonic()
    build, work = Path(arguments.build), Path(arguments.work)

    # Read the levels and their sign-off configurations
    partitions, top = make_variables("Makefile", '\t@echo "$(PARTITIONS)"\n\t@echo "$(TOP_LEVEL)"\n')
    levels = partitions.split() + [top]
    say(f"levels {' '.join(levels)}, corners {' '.join(CORNERS)}, mode {MODE}")
    configs, settings_files = {}, []
    for level in levels:
        configs[level], read = read_config(Path(arguments.signoff) / f"{level}.toml")
        settings_files += [os.path.relpath(path, ROOT) for path in read]
    inputs = {level: level_inputs(level, configs[level], build) for level in levels}

    # Read the outlines and pins
    layouts = {}
    for level in levels:
        layouts[level] = read_def(inputs[level]["def"])
        if layouts[level]["design"] != level:
            raise Failure(f"{inputs[level]['def']} holds {layouts[level]['design']}, not {level}")
        place_pins(level, layouts[level])
        say(f"{level}: {len(layouts[level]['pins'])} pins on the outline in {inputs[level]['def']}")

    # Time each corner of each level in a session of its own
    figures, constraints = {}, {}
    for level in levels:
        pnr, hooks = router_settings(level, arguments.threads)
        pnr = os.environ.get("PNR", pnr)
        for corner in CORNERS:
            say(f"{level} {corner}: timing with {inputs[level]['spef']}")
            figures[level, corner], constraints[level, corner] = run_session(
                level, corner, inputs[level], work, pnr, hooks, arguments.timeout)

    # Write the tables of each level
    lines = []
    for level in levels:
        layout = layouts[level]
        main_figures = figures[level, CORNERS[0]]
        periods = main_figures["clocks"]
        rows = pin_rows(level, layout, port_clocks(constraints[level, CORNERS[0]]), periods, port_entries(configs[level]))
        lines += section(f"pins of {level}", list_table(
            f"Signal ports of ``{level}`` by edge and layer", [8, 6, 30, 5, 5, 16, 10, 10, 10],
            ["edge", "layer", "port", "dir", "pins", "span (um)", "clock", f"budget, {MODE} (ns)", "budget entry"], rows))
        lines += section(f"edges of {level}", list_table(
            f"Signal pins of ``{level}`` per edge and layer", [20, 20, 20, 40], ["edge", "layer", "pins", "span (um)"],
            edge_rows(layout)))
        lines += section(f"supply pins of {level}", list_table(
            f"Supply pins of ``{level}``", [25, 25, 25, 25], ["rail", "use", "layer", "pin shapes"], supply_rows(level, layout)))
        if inputs[level]["bumps"]:
            lines += section(f"bumps of {level}", list_table(
                f"Core bumps of ``{level}``", [40, 60], ["item", "value"],
                bump_rows(level, layout, inputs[level]["bumps"], main_figures["settings"])))
        lines += section(f"clocks of {level}", list_table(
            f"Clock arrival in ``{level}`` from its clock ports (ps, min / mean / max over the registers)", [14, 32, 18, 18, 18],
            ["clock", "to"] + list(CORNERS), clock_rows(level, {corner: figures[level, corner] for corner in CORNERS}, periods)))

    # Write the outlines
    lines += section("outlines", list_table(
        "Outlines", [20, 25, 15, 40], ["level", "outline (um)", "area (um2)", "keep-out (um)"],
        [outline_row(level, layouts[level], top) for level in levels]))

    # Name the build files by their content
    read = [inputs[level][key] for level in levels for key in ("def", "odb", "spef")]
    read += [lib for level in levels for libs in inputs[level]["blocks"].values() for lib in libs.values()]
    read += [inputs[level]["bumps"] for level in levels if inputs[level]["bumps"]]
    settings_files += [str(path) for level in levels for path in inputs[level]["sdc"]]
    settings_files += [f"flow/{level}/setup.tcl" for level in levels]
    header = [".. Generated by scripts/integration_tables.py; do not edit.", "", "..",
              "   Build files read, with the first 16 digits of their SHA-256:", ""]
    header += [f"   {path} {digest(path)}" for path in read]
    header += ["", f"   Settings: {', '.join(dict.fromkeys(settings_files))}.", ""]

    output = Path(arguments.out)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(header + lines).rstrip("\n") + "\n")
    say(f"wrote {output} in {time.monotonic() - started:.1f} s")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        say(f"FAIL {failure}")
        sys.exit(1)
