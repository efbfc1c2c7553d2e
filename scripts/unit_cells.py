#!/usr/bin/env python3
"""Cells and registers by unit of a synthesized or routed netlist."""

import argparse
import collections
import glob
import gzip
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|clkinv|cts)")
UNIT = re.compile(r"^\\?(u_[a-z_]+)")


def unit_name(name, depth):
    # the first levels of the instance path, or None at the top level
    if not UNIT.match(name):
        return None
    levels = name.lstrip("\\").split(".")[:-1]
    return ".".join(levels[:depth]) if levels else None


def read_output_pins(lib_dir):
    # take each cell's output pins from the slow-corner Liberty files
    outputs = {}
    paths = sorted(glob.glob(f"{lib_dir}/*_SS_*.lib*"))
    if not paths:
        sys.exit(f"unit_cells: no Liberty files under {lib_dir}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
    return outputs


def read_netlist(path):
    # instances as (master, name, {pin: net}), and the top's output ports
    text = open(path).read()
    body = text[text.index(");") + 2:]
    ports_out = set()
    for match in re.finditer(r"\boutput\s+(\[[^\]]*\]\s*)?([^;]+);", body):
        for name in match.group(2).split(","):
            ports_out.add(name.strip())
    instances = []
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[\w$\[\]\.]+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        master, name, pins_text = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", pins_text):
            nets = pin.group(2).strip().strip("{}").split(",")
            pins[pin.group(1)] = [net.strip() for net in nets if net.strip()]
        instances.append((master, name, pins))
    return instances, ports_out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--depth", type=int, default=1,
                        help="levels of the instance path that name a unit")
    parser.add_argument("--macro-outputs", default="rd_out,dout,Q,QA,QB",
                        help="output pin names of the SRAM macros")
    parser.add_argument("--specification", action="store_true",
                        help="also print the rows of the specification's Size table (needs --depth 2)")
    args = parser.parse_args()
    if args.specification and args.depth != 2:
        sys.exit("unit_cells: --specification groups the units of --depth 2")

    print(f"unit_cells: reading Liberty pins from {args.lib_dir}")
    outputs = read_output_pins(args.lib_dir)
    print(f"unit_cells: reading {args.netlist}")
    instances, _ = read_netlist(args.netlist)
    if not instances:
        sys.exit("unit_cells: no instances read")
    macro_outputs = set(args.macro_outputs.split(","))

    # classify every instance
    kind = {}
    unit_of = {}
    driver = {}
    for master, name, pins in instances:
        clean = name.lstrip("\\")
        if master.startswith("TAPCELL"):
            kind[name] = "tap"
        elif master.startswith(("FILLER", "DECAP")):
            kind[name] = "fill"
        elif master not in outputs:
            kind[name] = "macro"
        elif SEQUENTIAL.match(master):
            kind[name] = "register"
        elif CLOCK_TREE.match(clean):
            kind[name] = "clock"
        else:
            kind[name] = "logic"
        if kind[name] in ("register", "macro"):
            unit_of[name] = unit_name(name, args.depth) or "top level"
        output_pins = outputs.get(master, macro_outputs)
        for pin, nets in pins.items():
            if pin in output_pins:
                for net in nets:
                    driver[net] = name

    # give an inferred clock gate the unit of the registers that it clocks
    pins_of = {name: pins for _, name, pins in instances}
    master_of = {name: master for master, name, _ in instances}
    clock_loads = collections.defaultdict(list)
    for master, name, pins in instances:
        if kind[name] == "register" and not master.startswith("ICG"):
            for net in pins.get("CLK", []):
                clock_loads[net].append(unit_of[name])
    for master, name, pins in instances:
        if master.startswith("ICG") and not UNIT.match(name):
            units = collections.Counter()
            for net in pins.get("GCLK", []):
                units.update(clock_loads.get(net, []))
            if units:
                unit_of[name] = units.most_common(1)[0][0]

    # give each logic cell the unit of the nearest register or macro it feeds
    frontier = collections.deque(name for name in unit_of)
    while frontier:
        name = frontier.popleft()
        output_pins = outputs.get(master_of[name], macro_outputs)
        for pin, nets in pins_of[name].items():
            if pin in output_pins or pin == "CLK":
                continue
            for net in nets:
                source = driver.get(net)
                if source is None or source in unit_of or kind[source] != "logic":
                    continue
                unit_of[source] = unit_of[name]
                frontier.append(source)

    # count by unit
    table = collections.defaultdict(lambda: [0, 0, 0, 0])
    totals = collections.Counter()
    for master, name, _ in instances:
        totals[kind[name]] += 1
        if kind[name] == "register":
            table[unit_of[name]][0] += 1
            if master.startswith("ICG"):
                table[unit_of[name]][3] += 1
                totals["gate"] += 1
        elif kind[name] == "logic":
            table[unit_of.get(name, "ports and unattributed")][1] += 1
        elif kind[name] == "macro":
            table[unit_of[name]][2] += 1

    print("unit_cells: logic cells go to the unit of the nearest register or SRAM that they feed")
    print("unit_cells: registers include the clock gates, which are also counted alone")
    print(f"{'unit':<40} {'registers':>10} {'gates':>7} {'logic':>10} {'cells':>10} {'SRAMs':>6}")
    for unit in sorted(table, key=lambda u: -(table[u][0] + table[u][1])):
        registers, logic, macros, gates = table[unit]
        print(f"{unit:<40} {registers:>10,} {gates:>7,} {logic:>10,} {registers + logic:>10,} {macros:>6}")
    placed = totals["register"] + totals["logic"] + totals["clock"]
    print(f"{'clock tree':<40} {'':>10} {'':>7} {totals['clock']:>10,} {totals['clock']:>10,}")
    print(f"{'total logic cells':<40} {totals['register']:>10,} {totals['gate']:>7,} {totals['logic']:>10,} {placed:>10,} "
          f"{totals['macro']:>6}")
    print(f"taps {totals['tap']:,}, fill {totals['fill']:,}")
    if args.specification:
        print_specification(table, totals)


# rows of the specification's Size table: the first test that a depth-2 unit meets names its row
SPECIFICATION_ROWS = [
    ("search: prediction lane", lambda unit: unit == "u_search.g_lane[0]"),
    ("search: cost lane, issue, ranking, output", lambda unit: unit.startswith("u_search")),
    ("neighbour: reference builder (gather)", lambda unit: unit == "u_neighbour.u_gather"),
    ("neighbour: reference slots", lambda unit: unit == "u_neighbour.u_slots"),
    ("neighbour: ports, intake, SRAM wrappers", lambda unit: unit.startswith("u_neighbour")),
    ("finalist: prediction lane (two rows)", lambda unit: unit == "u_finalist.u_lane"),
    ("finalist: tile buffer, issue, blocks", lambda unit: unit.startswith("u_finalist")),
    ("scheduler", lambda unit: unit.startswith("u_scheduler")),
    ("original buffer", lambda unit: unit.startswith("u_orig")),
    ("ingest", lambda unit: unit.startswith("u_ingest")),
    ("resets, top level and ports", lambda unit: True),
]


def print_specification(table, totals):
    rows = {name: [0, 0] for name, _ in SPECIFICATION_ROWS}
    for unit, (registers, logic, _, _) in table.items():
        name = next(name for name, test in SPECIFICATION_ROWS if test(unit))
        rows[name][0] += registers
        rows[name][1] += registers + logic
    rule = "=" * 42 + "  " + "=" * 10 + "  " + "=" * 11
    print("unit_cells: rows of the specification's Size table")
    print(rule)
    print(f"{'unit':<42}  {'registers':<10}  placed")
    print(f"{'':<42}  {'and ICGs':<10}  cells")
    print(rule)
    for name, _ in SPECIFICATION_ROWS:
        print(f"{name:<42}  {rows[name][0]:<10,}  {rows[name][1]:,}")
    print(f"{'clock tree':<42}  {'':<10}  {totals['clock']:,}")
    placed = totals["register"] + totals["logic"] + totals["clock"]
    print(f"{'total':<42}  {totals['register']:<10,}  {placed:,}")
    print(rule)


if __name__ == "__main__":
    main()
