#!/usr/bin/env python3
# Hand-off views check

import argparse
import os
import re
import sys

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"
SETUP = ("setup_rising", "setup_falling")
HOLD = ("hold_rising", "hold_falling")
CLOCK_TO_OUTPUT = ("rising_edge", "falling_edge")
TIE_CELL = re.compile(r"TIE(HI|LO)")
FILL_CELL = re.compile(r"(FILLER|DECAP)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
EDGE_TOLERANCE = 0.5
FORBIDDEN_SDC = re.compile(r"^\s*(source|read_sdc|open|exec|file|package)\b|-reference_pin|at_mean_arrival|"
                           r"mean_clock_arrival|::env|\binfo\s+script")


class ViewError(Exception):
    pass


def say(message):
    print(f"check_views: {message}", flush=True)


def read_text(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise ViewError(f"can't read {path}: {error.strerror}")


def expand(names):
    """Port names, with bit ranges such as recon_data[0:29] written out"""
    ports = []
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
        if match:
            low, high = sorted((int(match.group(2)), int(match.group(3))))
            ports += [f"{match.group(1)}[{bit}]" for bit in range(low, high + 1)]
        else:
            ports.append(name)
    return ports


def compress(names):
    """Names with their bits folded, as recon_data[0:29]"""
    buses = {}
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, [])
        if bit is not None:
            buses[base].append(bit)
    parts = []
    for base, bits in buses.items():
        if not bits:
            parts.append(base)
            continue
        bits.sort()
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            parts.append(f"{base}[{start}]" if start == previous else f"{base}[{start}:{previous}]")
            if bit is not None:
                start = previous = bit
    return " ".join(parts) or "none"


# Final layout
def read_def(path, listed):
    top = die = units = None
    wanted = set()
    ports = {}
    cells = {}
    nets = {}
    names = {}
    current = None
    section = None
    port = None
    net = None
    try:
        handle = open(path, encoding="utf-8", errors="replace")
    except OSError as error:
        raise ViewError(f"can't read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                if section == "NETS":
                    break
                section = None
                continue
            if section is None:
                if words[0] == "DESIGN" and len(words) >= 2:
                    top = words[1]
                elif words[0] == "UNITS":
                    match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line.strip())
                    if not match:
                        raise ViewError(f"{path}:{number}: unparsed UNITS line")
                    units = int(match.group(1))
                elif words[0] == "DIEAREA":
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if len(points) < 2:
                        raise ViewError(f"{path}:{number}: unparsed DIEAREA line")
                    xs = [int(x) for x, _ in points]
                    ys = [int(y) for _, y in points]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    wanted = {ports[name]["net"] for name in listed if name in ports}
                continue
            if section == "COMPONENTS":
                if words[0] == "-" and len(words) >= 3:
                    cells[words[1]] = words[2]
            elif section == "PINS":
                if words[0] == "-":
                    direction = re.search(r"\+ DIRECTION (\w+)", line)
                    if not direction:
                        raise ViewError(f"{path}:{number}: pin {words[1]} has no DIRECTION on its first line")
                    use = re.search(r"\+ USE (\w+)", line)
                    name = re.search(r"\+ NET (\S+)", line)
                    port = {"direction": direction.group(1), "use": use.group(1) if use else "SIGNAL",
                            "net": name.group(1) if name else words[1], "layers": set(), "place": None}
                    ports[words[1]] = port
                elif words[0] == "+" and len(words) > 2 and words[1] == "LAYER" and port is not None:
                    port["layers"].add(words[2])
                elif words[0] == "+" and len(words) > 5 and words[1] in ("PLACED", "FIXED") and port is not None:
                    port["place"] = (int(words[3]), int(words[4]))
            elif section == "NETS":
                if words[0] == "-":
                    current = words[1]
                    names[current] = "ROUTED" in words
                    net = words[1] if words[1] in wanted else None
                    if net is not None:
                        nets[net] = []
                    words = words[2:]
                elif "ROUTED" in words and current is not None:
                    names[current] = True
                if net is not None:
                    text = " ".join(words)
                    ends = "+" in words or ";" in words
                    text = text.split(" + ", 1)[0].split(";", 1)[0]
                    if text.startswith("+"):
                        text = ""
                    nets[net] += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
                    if ends:
                        net = None
    if top is None or units is None or die is None:
        raise ViewError(f"{path}: no DESIGN, UNITS or DIEAREA line")
    if listed and section != "NETS":
        raise ViewError(f"{path}: no complete NETS section")
    if not ports:
        raise ViewError(f"{path}: no PINS section")
    size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    for port in ports.values():
        port["edge"] = None
        if port["place"] is not None:
            x, y = ((port["place"][0] - die[0]) / units, (port["place"][1] - die[1]) / units)
            port["edge"] = edge_of(x, x, y, y, size, EDGE_TOLERANCE)
            port["at"] = (x, y)
    return top, size, ports, cells, nets, names


def edge_of(left, right, bottom, top, size, tolerance):
    """Die edge that a shape touches or lies near, or None"""
    edges = [edge for edge, near in (("west", left <= tolerance), ("east", right >= size[0] - tolerance),
                                     ("south", bottom <= tolerance), ("north", top >= size[1] - tolerance)) if near]
    return edges[0] if len(edges) == 1 else None


def plain(name):
    """A DEF or SPEF name without the escapes before brackets and dots"""
    return re.sub(r"\\([\[\]./$])", r"\1", name)


# Abstract
def read_lef(path):
    macros = {}
    macro = pin = layer = None
    section = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro = {"size": None, "pins": {}, "obstructions": {}}
            macros[words[1]] = macro
            section = "macro"
        elif macro is None:
            continue
        elif keyword == "END" and len(words) == 2 and section == "pin" and words[1] == pin["name"]:
            section = "macro"
            pin = None
        elif keyword == "END" and len(words) == 1 and section in ("port", "obs"):
            section = "pin" if section == "port" else "macro"
        elif keyword == "END" and len(words) == 2 and section == "macro":
            macro = None
            section = None
        elif section == "macro" and keyword == "SIZE":
            match = re.fullmatch(r"SIZE ([\d.]+) BY ([\d.]+) ;", " ".join(words))
            if not match:
                raise ViewError(f"{path}:{number}: unparsed SIZE line")
            macro["size"] = (float(match.group(1)), float(match.group(2)))
        elif section == "macro" and keyword == "PIN":
            if words[1] in macro["pins"]:
                raise ViewError(f"{path}:{number}: PIN {words[1]} is given twice")
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "layers": {}, "rects": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif section == "macro" and keyword == "OBS":
            section = "obs"
        elif section == "pin" and keyword == "DIRECTION":
            pin["direction"] = words[1]
        elif section == "pin" and keyword == "USE":
            pin["use"] = words[1]
        elif section == "pin" and keyword == "PORT":
            section = "port"
        elif section in ("port", "obs") and keyword == "LAYER":
            layer = words[1]
        elif section in ("port", "obs") and keyword in ("RECT", "POLYGON"):
            shapes = pin["layers"] if section == "port" else macro["obstructions"]
            shapes[layer] = shapes.get(layer, 0) + 1
            if section == "port" and keyword == "RECT":
                try:
                    pin["rects"].append(tuple(float(value) for value in words[1:5]))
                except ValueError:
                    raise ViewError(f"{path}:{number}: unparsed RECT line")
    if section is not None:
        raise ViewError(f"{path}: ends inside a {section} section")
    return macros


# Liberty
def parse_liberty(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    root = {"kind": "file", "args": [], "attributes": {}, "groups": []}
    stack = [root]
    statement = ""
    start = 0
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if not stripped:
            continue
        if not statement:
            start = number
        if stripped.endswith("\\"):
            statement += stripped[:-1]
            continue
        statement += stripped
        while statement:
            match = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", statement)
            if match:
                group = {"kind": match.group(1), "args": split_args(match.group(2)), "attributes": {},
                         "groups": [], "line": start}
                stack[-1]["groups"].append(group)
                stack.append(group)
                statement = statement[match.end():].strip()
                continue
            if statement.startswith("}"):
                if len(stack) == 1:
                    raise ViewError(f"{path}:{start}: unmatched closing brace")
                stack.pop()
                statement = statement[1:].strip()
                continue
            match = re.match(r'(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;', statement)
            if match:
                stack[-1]["attributes"].setdefault(match.group(1), []).append(match.group(2).strip('"'))
                statement = statement[match.end():].strip()
                continue
            match = re.match(r'(\w+)\s*\(((?:"[^"]*"|[^)"])*)\)\s*;?', statement)
            if match:
                stack[-1]["attributes"].setdefault(match.group(1), []).append(split_args(match.group(2)))
                statement = statement[match.end():].strip()
                continue
            raise ViewError(f"{path}:{start}: unparsed line: {statement[:60]}")
    if statement or len(stack) != 1:
        raise ViewError(f"{path}: ends inside a group or statement")
    return root


def split_args(text):
    return [part.strip().strip('"') for part in re.findall(r'"[^"]*"|[^,]+', text) if part.strip()]


def attribute(group, name):
    values = group["attributes"].get(name)
    return values[0] if values else None


def first_value(path, table):
    """First entry of a table: the fastest slews and the smallest load"""
    rows = attribute(table, "values")
    if not rows:
        raise ViewError(f"{path}:{table['line']}: table {table['kind']} has no values")
    try:
        return float(rows[0].split(",")[0])
    except ValueError:
        raise ViewError(f"{path}:{table['line']}: table {table['kind']} starts with '{rows[0][:20]}'")


def read_liberty(path, top):
    root = parse_liberty(path)
    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups, not one")
    library = libraries[0]
    unit = attribute(library, "time_unit")
    if unit is None:
        raise ViewError(f"{path}: no time_unit")
    cells = [group for group in library["groups"] if group["kind"] == "cell" and group["args"] == [top]]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells named {top}, not one")

    # Collect the pins, those of buses included
    members = []
    for group in cells[0]["groups"]:
        if group["kind"] == "pin":
            members.append((group, None))
        elif group["kind"] == "bus":
            bits = [member for member in group["groups"] if member["kind"] == "pin"]
            if not bits:
                raise ViewError(f"{path}:{group['line']}: bus {group['args'][0]} has no pins")
            members += [(member, group) for member in bits]
    pins = {}
    for group, bus in members:
        name = group["args"][0]
        if bus is not None and "[" not in name:
            name = f"{bus['args'][0]}[{name}]"
        if name in pins:
            raise ViewError(f"{path}:{group['line']}: pin {name} is given twice")
        direction = attribute(group, "direction") or (attribute(bus, "direction") if bus else None)
        if direction is None:
            raise ViewError(f"{path}:{group['line']}: pin {name} has no direction")
        arcs = []
        for timing in group["groups"]:
            if timing["kind"] != "timing":
                continue
            arcs.append({
                "type": attribute(timing, "timing_type") or "combinational",
                "related": attribute(timing, "related_pin"),
                "early": attribute(timing, "sdf_cond") is not None,
                "first": {table["kind"]: first_value(path, table) for table in timing["groups"]},
            })
        pins[name] = {"direction": direction, "clock": attribute(group, "clock") == "true", "arcs": arcs}
    return unit, pins


def arc_value(pin, types, tables, late=True):
    """Largest first entry of the named tables over the pin's arcs of these types, with the clock"""
    found = [(arc["first"][table], arc["related"]) for arc in pin["arcs"] if arc["type"] in types
             and (not late or not arc["early"]) for table in tables if table in arc["first"]]
    return max(found) if found else (None, None)


# Checks
def check_lef(path, macros, top, size, ports, failures):
    if top not in macros:
        failures.append(f"{path}: no MACRO {top}")
        return
    macro = macros[top]
    if macro["size"] is None:
        failures.append(f"{path}: {top} has no SIZE")
    elif abs(macro["size"][0] - size[0]) > 1e-3 or abs(macro["size"][1] - size[1]) > 1e-3:
        failures.append(f"{path}: SIZE {macro['size'][0]} BY {macro['size'][1]}, the die is {size[0]} BY {size[1]}")
    else:
        say(f"LEF size {macro['size'][0]} x {macro['size'][1]} um, equal to the die")

    pins = macro["pins"]
    signals = {name: port for name, port in ports.items() if port["use"] not in SUPPLIES.values()}
    missing = sorted(set(signals) - set(pins))
    for name in missing:
        failures.append(f"{path}: port {name} of the layout is no PIN")
    for name in sorted(set(signals) & set(pins)):
        pin, port = pins[name], signals[name]
        if pin["direction"] != port["direction"]:
            failures.append(f"{path}: PIN {name} is {pin['direction']}, the layout has {port['direction']}")
        if not pin["layers"]:
            failures.append(f"{path}: PIN {name} has no shape")
        elif not port["layers"] <= set(pin["layers"]):
            failures.append(f"{path}: PIN {name} is on {' '.join(sorted(pin['layers']))}, the layout has "
                            f"{' '.join(sorted(port['layers']))}")
        edges = {edge_of(rect[0], rect[2], rect[1], rect[3], size, 0.01) for rect in pin["rects"]}
        if port["edge"] is not None and edges != {port["edge"]}:
            failures.append(f"{path}: PIN {name} lies on the {' '.join(sorted(str(edge) for edge in edges))} edge, "
                            f"the layout places it on the {port['edge']} edge")
    extra = sorted(set(pins) - set(ports))
    for name in extra:
        failures.append(f"{path}: PIN {name} is no port of the layout")
    layers = sorted({layer for name in signals if name in pins for layer in pins[name]["layers"]})
    say(f"LEF has {len(set(signals) & set(pins))} of {len(signals)} signal ports as pins on {' '.join(layers)}, "
        f"{len(missing)} missing, {len(extra)} extra, each on the edge where the layout places it")

    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        if pin is None:
            failures.append(f"{path}: no supply PIN {name}")
        elif pin["use"] != use:
            failures.append(f"{path}: PIN {name} has USE {pin['use']}, not {use}")
        elif SUPPLY_LAYER not in pin["layers"]:
            failures.append(f"{path}: PIN {name} has no {SUPPLY_LAYER} shape")
        else:
            say(f"LEF supply {name} ({use}): {pin['layers'][SUPPLY_LAYER]} {SUPPLY_LAYER} shapes")
    routing = sorted(layer for layer in macro["obstructions"] if re.fullmatch(r"M\d+", layer))
    if not routing:
        failures.append(f"{path}: no obstruction on a metal layer")
    else:
        say(f"LEF obstructions on {' '.join(routing)}")


def check_netlist(def_path, ports, cells, nets, tied, unread, failures):
    for name in tied:
        if name not in ports:
            continue
        drivers = [cells.get(instance, "?") for instance, _ in nets.get(ports[name]["net"], []) if instance != "PIN"]
        if ports[name]["direction"] != "OUTPUT" or not any(TIE_CELL.match(cell) for cell in drivers):
            failures.append(f"{def_path}: {name} is listed as tied, but is {ports[name]['direction']} "
                            f"on {' '.join(drivers) or 'no cell'}")
    for name in unread:
        if name not in ports:
            continue
        loads = [instance for instance, _ in nets.get(ports[name]["net"], []) if instance != "PIN"]
        if ports[name]["direction"] != "INPUT" or loads:
            failures.append(f"{def_path}: {name} is listed as unread, but is {ports[name]['direction']} "
                            f"with {len(loads)} cell pins")
    say(f"layout: {len(tied)} outputs on tie cells and {len(unread)} inputs without a load, as listed")


def pin_map(ports):
    """Signal ports by edge and layer, with their span along the edge"""
    groups = {}
    for name, port in ports.items():
        if port["use"] in SUPPLIES.values():
            continue
        key = (port["edge"] or "inside", " ".join(sorted(port["layers"])))
        groups.setdefault(key, []).append(name)
    for (edge, layers), names in sorted(groups.items()):
        along = [ports[name]["at"][0 if edge in ("north", "south") else 1] for name in names if "at" in ports[name]]
        span = f", {min(along):.1f} to {max(along):.1f} um" if along else ""
        say(f"pins {edge} {layers}: {len(names)}{span}: {compress(sorted(names, key=port_order))}")


# Routed netlist
def read_netlist(path, top):
    text = read_text(path)
    match = re.search(rf"^\s*module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S)
    if not match:
        raise ViewError(f"{path}: no module {top}")
    body = match.group(2)
    ports = {}
    for kind, high, low, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in (name.strip() for name in names.split(",")):
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = kind.upper()
            else:
                ports[name] = kind.upper()
    instances = {}
    for master, name in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        instances[name.lstrip("\\")] = master
    return ports, instances


def check_netlist_file(path, top, ports, cells, failures):
    netlist_ports, instances = read_netlist(path, top)
    for name, port in ports.items():
        if port["use"] in SUPPLIES.values():
            continue
        if name not in netlist_ports:
            failures.append(f"{path}: port {name} of the layout is missing")
        elif netlist_ports[name] != port["direction"]:
            failures.append(f"{path}: port {name} is {netlist_ports[name]}, the layout has {port['direction']}")
    for name in sorted(set(netlist_ports) - set(ports)):
        failures.append(f"{path}: port {name} is no port of the layout")
    layout = {plain(name): master for name, master in cells.items()}
    absent = [name for name in instances if name not in layout]
    changed = [name for name in instances if name in layout and layout[name] != instances[name]]
    for name in absent[:5]:
        failures.append(f"{path}: instance {name} is not in the layout")
    for name in changed[:5]:
        failures.append(f"{path}: instance {name} is {instances[name]}, the layout has {layout[name]}")
    if len(absent) > 5 or len(changed) > 5:
        failures.append(f"{path}: {len(absent)} instances missing from the layout and {len(changed)} of other masters")
    physical = sum(1 for master in layout.values() if FILL_CELL.search(master) or master.startswith("TAPCELL"))
    say(f"netlist: {len(netlist_ports)} ports and {len(instances)} instances, all in the layout, which adds "
        f"{len(layout) - len(instances)} cells ({physical} fill, decap and tap)")


# Parasitics
def read_spef(path):
    design = None
    names = {}
    nets = set()
    in_map = False
    try:
        handle = open(path, encoding="utf-8", errors="replace")
    except OSError as error:
        raise ViewError(f"can't read {path}: {error.strerror}")
    with handle:
        for line in handle:
            if not line.startswith("*"):
                continue
            if line.startswith("*D_NET "):
                words = line.split()
                if len(words) < 3:
                    raise ViewError(f"{path}: unparsed line {line.strip()[:60]}")
                nets.add(names.get(words[1], words[1]))
                in_map = False
            elif in_map and line[1:2].isdigit():
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*DESIGN ") and design is None:
                design = line.split(None, 1)[1].strip().strip('"')
            elif line[1:2].isalpha():
                in_map = False
    if design is None or not nets:
        raise ViewError(f"{path}: no *DESIGN line or no *D_NET")
    return design, nets


def check_spefs(items, top, def_nets, failures):
    first = None
    layout = {plain(name) for name in def_nets}
    for corner, path in items:
        say(f"reading {path}")
        design, nets = read_spef(path)
        if design != top:
            failures.append(f"{path}: *DESIGN {design}, not {top}")
        unknown = sorted(name for name in nets if plain(name) not in layout)
        if unknown:
            failures.append(f"{path}: {len(unknown)} nets are not in the layout, such as {unknown[0]}")
        extracted = {plain(name) for name in nets}
        left_out = [name for name in def_nets if plain(name) not in extracted]
        wired = sorted(name for name in left_out if def_nets[name])
        if wired:
            failures.append(f"{path}: {len(wired)} routed nets of the layout are missing, such as {wired[0]}")
        if first is None:
            first = (corner, nets)
            say(f"SPEF {corner}: {len(nets)} nets; the layout's other {len(left_out)} have no wire")
        elif nets != first[1]:
            failures.append(f"{path}: {len(nets - first[1])} nets that {first[0]} lacks and {len(first[1] - nets)} "
                            f"that it lacks itself")
        else:
            say(f"SPEF {corner}: the same {len(nets)} nets as {first[0]}")


# Layout
def check_gds(path, top, size, cells, failures):
    try:
        import klayout.db
    except ImportError:
        failures.append(f"{path}: the klayout module is needed to read the GDS")
        return
    say(f"reading {path}")
    layout = klayout.db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        failures.append(f"{path}: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        failures.append(f"{path}: top cells {' '.join(tops) or 'none'}, not {top}")
        return
    box = layout.top_cell().dbbox()
    masters = set(cells.values())
    macros = sorted(master for master in masters if not STANDARD_CELL.search(master))
    empty = []
    for master in sorted(masters):
        index = layout.cell_by_name(master)
        if index is None:
            failures.append(f"{path}: no cell {master}")
            continue
        if layout.cell(index).is_empty():
            empty.append(master)
    for master in sorted(set(empty) - set(macros)):
        failures.append(f"{path}: standard cell {master} is empty")
    fill = sum(1 for master in cells.values() if FILL_CELL.search(master))
    if not fill:
        failures.append(f"{path}: the layout has no filler or decap cell")
    say(f"GDS {top}: {box.width():.3f} x {box.height():.3f} um (die {size[0]} x {size[1]}), {len(masters)} masters, "
        f"{fill} filler and decap instances, empty: {' '.join(empty) or 'none'}")


# Stand-alone constraints
def check_sdc(name, path, failures):
    text = read_text(path).replace("\\\n", " ")
    delays = {}
    clocks = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0] if line.lstrip().startswith("#") else line
        if not line.strip():
            continue
        if FORBIDDEN_SDC.search(line):
            failures.append(f"{path}:{number}: reads outside the file: {line.strip()[:70]}")
        words = line.split()
        if words[0] == "create_clock":
            match = re.search(r"-name (\S+)", line)
            clocks.append(match.group(1) if match else "?")
        if words[0] in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"\[get_clocks \{?([^\]\}]+)\}?\]", line)
            side = "max" if " -max" in line else "min" if " -min" in line else "both"
            try:
                value = float(words[1])
            except ValueError:
                failures.append(f"{path}:{number}: delay {words[1]} is no number")
                continue
            key = (words[0][4:-6], clock.group(1) if clock else "?", side)
            delays.setdefault(key, set()).add(round(value, 3))
    if not clocks:
        failures.append(f"{path}: no create_clock")
    if not delays:
        failures.append(f"{path}: no port delay")
    summary = "; ".join(f"{kind} {clock} {side} {' '.join(f'{value:g}' for value in sorted(values))}"
                        for (kind, clock, side), values in sorted(delays.items()))
    say(f"SDC {name}: clocks {' '.join(clocks)}; {summary}")


def read_times(path):
    times = {}
    for number, line in enumerate(read_text(path).splitlines()[1:], 2):
        words = line.split("\t")
        if len(words) != 5:
            raise ViewError(f"{path}:{number}: not five columns")
        times[tuple(words[:3])] = (float(words[3]), float(words[4]))
    return times


def check_times(name, reference_path, check_path, failures, tolerance=0.01):
    reference = read_times(reference_path)
    found = read_times(check_path)
    for key in sorted(set(reference) - set(found)):
        failures.append(f"{check_path}: no time of {key[1]} {key[0]} at {key[2]}, which the project's constraints give")
    for key in sorted(set(found) - set(reference)):
        failures.append(f"{check_path}: a time of {key[1]} {key[0]} at {key[2]}, which the project's constraints lack")
    worst = 0.0
    off = []
    for key in set(reference) & set(found):
        difference = max(abs(a - b) for a, b in zip(reference[key], found[key]))
        worst = max(worst, difference)
        if difference > tolerance:
            off.append(key[0])
    if off:
        failures.append(f"{name}: {len(off)} ports are timed differently from the project's constraints: "
                        f"{compress(sorted(off, key=port_order))}")
    say(f"SDC {name}: {len(set(reference) & set(found))} port times against the project's constraints, largest "
        f"difference {worst:.4f}")


def check_liberty(path, corner, pins, ports, exempt, failures):
    signals = {name: port for name, port in ports.items() if port["use"] not in SUPPLIES.values()}
    for name in sorted(set(signals) - set(pins)):
        failures.append(f"{path}: no pin for port {name}")
    for name in sorted(set(pins) - set(signals)):
        failures.append(f"{path}: pin {name} is no port of the layout")
    clocks = sorted(name for name, pin in pins.items() if pin["clock"])
    for name in clocks:
        latency, _ = arc_value(pins[name], ("max_clock_tree_path",), ("cell_rise",))
        if latency is None:
            failures.append(f"{path}: clock {name} has no clock tree latency")
    if not clocks:
        failures.append(f"{path}: no clock pin")

    timed = 0
    for name in sorted(set(signals) & set(pins)):
        pin = pins[name]
        direction = signals[name]["direction"].lower()
        if pin["direction"] != direction:
            failures.append(f"{path}: pin {name} is {pin['direction']}, the layout has {direction}")
            continue
        if pin["clock"]:
            continue
        related = {arc["type"] for arc in pin["arcs"] if arc["related"] in clocks}
        if direction == "input":
            present = {"setup": bool(related & set(SETUP)), "hold": bool(related & set(HOLD))}
        else:
            present = {"clock-to-output": bool(related & set(CLOCK_TO_OUTPUT))}
        absent = [kind for kind, found in present.items() if not found]
        if name in exempt["no_hold"]:
            expected = ["hold"]
        elif name in exempt["held"] or name in exempt["tied"] or name in exempt["unread"]:
            expected = list(present)
        else:
            expected = []
        if absent == expected:
            timed += not absent
        elif expected and not absent:
            failures.append(f"{path}: {name} is listed without {' or '.join(expected)} arcs, but has them")
        elif expected:
            failures.append(f"{path}: {name} is listed without {' or '.join(expected)} arcs, but lacks "
                            f"{' and '.join(absent)}")
        else:
            failures.append(f"{path}: {direction} {name} has no {' or '.join(absent)} arc to a clock")
    say(f"{corner}: {len(pins)} pins, clocks {' '.join(clocks)}, {timed} ports fully timed")


def summarize(corner, pins, unit):
    """Clock latency, worst setup and hold, and the range of clock-to-output, by clock"""
    clocks = sorted(name for name, pin in pins.items() if pin["clock"])
    for clock in clocks:
        latency, _ = arc_value(pins[clock], ("max_clock_tree_path",), ("cell_rise", "cell_fall"))
        setup = max(((value, name) for name, pin in pins.items()
                     for value, related in [arc_value(pin, SETUP, ("rise_constraint", "fall_constraint"))]
                     if related == clock), default=(None, "-"))
        hold = max(((value, name) for name, pin in pins.items()
                    for value, related in [arc_value(pin, HOLD, ("rise_constraint", "fall_constraint"))]
                    if related == clock), default=(None, "-"))
        outputs = sorted((value, name) for name, pin in pins.items()
                         for value, related in [arc_value(pin, CLOCK_TO_OUTPUT, ("cell_rise", "cell_fall"))]
                         if related == clock)
        text = [f"{corner} {clock:<10} latency {latency:6.1f}"]
        if setup[0] is not None:
            text.append(f"setup {setup[0]:6.1f} ({setup[1]})")
            text.append(f"hold {hold[0]:6.1f} ({hold[1]})")
        if outputs:
            text.append(f"clock-to-output {outputs[0][0]:6.1f} ({outputs[0][1]}) to {outputs[-1][0]:6.1f} "
                        f"({outputs[-1][1]})")
        say(", ".join(text) + f" {unit}")


def main():
    parser = argparse.ArgumentParser(description="Check the block's hand-off views against its final layout.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--lef", required=True, help="abstract LEF of the block")
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE", help="timing view of a corner")
    parser.add_argument("--held", nargs="*", default=[], metavar="PORT", help="inputs held constant by the constraints")
    parser.add_argument("--no-hold", nargs="*", default=[], metavar="PORT",
                        help="inputs without a hold check by the constraints")
    parser.add_argument("--tied", nargs="*", default=[], metavar="PORT", help="outputs driven by a tie cell")
    parser.add_argument("--unread", nargs="*", default=[], metavar="PORT", help="inputs with no load")
    parser.add_argument("--present", nargs="*", default=[], metavar="FILE", help="further files of the hand-off")
    parser.add_argument("--top", help="name of the block; default the DEF's design")
    parser.add_argument("--netlist", help="routed Verilog netlist")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE", help="parasitics of a corner")
    parser.add_argument("--gds", help="layout of the block")
    parser.add_argument("--sdc", action="append", default=[], metavar="NAME=FILE", help="stand-alone constraints")
    parser.add_argument("--times", action="append", default=[], metavar="NAME=REFERENCE,CHECK",
                        help="port times under the project's constraints and under the stand-alone file")
    parser.add_argument("--fast", default="ff", help="corner whose clock-to-output must be below the slow one's")
    parser.add_argument("--slow", default="ss", help="slow corner")
    parser.add_argument("--samples", type=int, default=6, help="outputs shown from the corner comparison")
    args = parser.parse_args()

    failures = []
    exempt = {kind: set(expand(getattr(args, kind))) for kind in ("held", "no_hold", "tied", "unread")}
    try:
        # Files of the hand-off
        named = [item.partition("=")[2] for item in args.liberty + args.spef + args.sdc]
        files = list(dict.fromkeys([args.lef] + named + [path for path in (args.netlist, args.gds) if path]
                                   + args.present))
        for path in files:
            if not path or not os.path.isfile(path) or os.path.getsize(path) == 0:
                failures.append(f"{path or 'a --liberty'}: missing or empty")
        say(f"{len(files)} files of the hand-off looked for")

        # Read the layout
        say(f"reading {args.def_file}")
        top, size, ports, cells, nets, net_names = read_def(args.def_file, exempt["tied"] | exempt["unread"])
        if args.top and args.top != top:
            raise ViewError(f"{args.def_file}: design {top}, not {args.top}")
        for name in sorted(set().union(*exempt.values()) - set(ports)):
            failures.append(f"{name} is listed, but is no port of the layout")
        signals = sum(1 for port in ports.values() if port["use"] not in SUPPLIES.values())
        say(f"{top}: die {size[0]} x {size[1]} um, {signals} signal ports")
        pin_map(ports)
        check_netlist(args.def_file, ports, cells, nets, sorted(exempt["tied"]), sorted(exempt["unread"]), failures)

        # Check the routed netlist, the parasitics and the GDS
        if args.netlist and os.path.isfile(args.netlist):
            say(f"reading {args.netlist}")
            check_netlist_file(args.netlist, top, ports, cells, failures)
        spefs = [item.partition("=")[::2] for item in args.spef]
        if spefs and all(os.path.isfile(path) for _, path in spefs):
            check_spefs(spefs, top, net_names, failures)
        if args.gds and os.path.isfile(args.gds):
            check_gds(args.gds, top, size, cells, failures)

        # Check the stand-alone constraints
        for item in args.sdc:
            name, _, path = item.partition("=")
            if os.path.isfile(path):
                check_sdc(name, path, failures)
        for item in args.times:
            name, _, paths = item.partition("=")
            reference, _, check = paths.partition(",")
            for path in (reference, check):
                if not os.path.isfile(path):
                    failures.append(f"{path or name}: no port times")
            if os.path.isfile(reference) and os.path.isfile(check):
                check_times(name, reference, check, failures)

        # Check the abstract
        if os.path.isfile(args.lef):
            say(f"reading {args.lef}")
            check_lef(args.lef, read_lef(args.lef), top, size, ports, failures)

        # Check each timing view
        for kind, label in (("held", "held by the constraints"), ("no_hold", "without hold check"),
                            ("tied", "tied"), ("unread", "unread")):
            say(f"ports {label}: {compress(sorted(exempt[kind], key=port_order))}")
        corners = {}
        for item in args.liberty:
            corner, _, path = item.partition("=")
            if not path:
                raise ViewError(f"--liberty {item} is not CORNER=FILE")
            if not os.path.isfile(path):
                continue
            say(f"reading {path}")
            unit, pins = read_liberty(path, top)
            check_liberty(path, corner, pins, ports, exempt, failures)
            corners[corner] = (unit, pins)
        for corner, (unit, pins) in corners.items():
            summarize(corner, pins, unit)

        # Compare the corners
        for corner in (args.fast, args.slow):
            if corner not in corners:
                raise ViewError(f"no Liberty for the {corner} corner")
        fast_unit, fast_pins = corners[args.fast]
        slow_unit, slow_pins = corners[args.slow]
        if fast_unit != slow_unit:
            raise ViewError(f"time units differ: {fast_unit} at {args.fast}, {slow_unit} at {args.slow}")
        compared = []
        slower = []
        for name in sorted(fast_pins, key=port_order):
            if name not in slow_pins or fast_pins[name]["direction"] != "output":
                continue
            fast, _ = arc_value(fast_pins[name], CLOCK_TO_OUTPUT, ("cell_rise", "cell_fall"))
            slow, _ = arc_value(slow_pins[name], CLOCK_TO_OUTPUT, ("cell_rise", "cell_fall"))
            if fast is None or slow is None:
                continue
            compared.append((name, fast, slow))
            if fast >= slow:
                slower.append(name)
        if not compared:
            failures.append(f"no output has a clock-to-output arc at both {args.fast} and {args.slow}")
        elif slower:
            failures.append(f"clock-to-output at {args.fast} is not below {args.slow} on {len(slower)} of "
                            f"{len(compared)} outputs: {compress(slower)}")
        else:
            say(f"clock-to-output at {args.fast} is below {args.slow} on all {len(compared)} outputs, for example "
                f"({fast_unit}, late arcs, fastest clock and no load):")
        step = max(1, len(compared) // args.samples)
        for name, fast, slow in compared[::step][:args.samples]:
            say(f"  {name:<16} {args.slow} {slow:7.1f}  {args.fast} {fast:7.1f}")
    except ViewError as error:
        failures.append(str(error))

    for failure in failures:
        say(f"FAIL {failure}")
    if failures:
        say(f"{len(failures)} failures")
        return 1
    say("all views pass")
    return 0


def port_order(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


if __name__ == "__main__":
    sys.exit(main())
