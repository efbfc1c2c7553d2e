#!/usr/bin/env python3
# Floorplan check

import argparse
import fnmatch
import re
import sys

PIN_SIDES = {
    "west": ["s_axis_*", "fabric_clk", "fabric_rst_n"],
    "east": ["pred_*", "recon_*"],
    "south": ["rank_*"],
    "north": ["scan_*", "core_clk", "core_rst_n"],
}
CENTRED = {"rank_*": 0.1, "core_clk": 0.02, "core_rst_n": 0.02}
ORIENTATIONS = {"N", "FN"}
SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
SCAN_CHAINS = 32


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    sizes = {}
    grid = 0.001
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MANUFACTURINGGRID"]:
                grid = float(words[1])
            elif words[:1] in (["MACRO"], ["SITE"]) and len(words) > 1:
                macro = words[1]
            elif words[:1] == ["CLASS"] and macro:
                sizes.setdefault(macro, {})["block"] = words[1] == "BLOCK"
                sizes[macro]["physical"] = any(word in ("SPACER", "WELLTAP", "ENDCAP") for word in words)
            elif words[:1] == ["SIZE"] and macro:
                sizes.setdefault(macro, {})["size"] = (float(words[1]), float(words[3]))
    return sizes, grid


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    layout = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    layout["die"] = tuple(int(value) for value in die.groups())

    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    layout["rows"] = [(row[0],) + tuple(int(value) for value in row[1:]) for row in rows]

    # components, one statement each
    layout["components"] = []
    for statement in section(text, "COMPONENTS").split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"name": words[1], "master": words[2], "status": None, "halo": None}
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if placed:
            component["status"] = placed.group(1)
            component["location"] = (int(placed.group(2)), int(placed.group(3)))
            component["orientation"] = placed.group(4)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", statement)
        if halo:
            component["halo"] = tuple(int(value) for value in halo.groups())
        layout["components"].append(component)

    layout["pins"] = []
    for statement in section(text, "PINS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          statement)
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        box = None
        if layer and placed:
            x, y = int(placed.group(1)), int(placed.group(2))
            box = (x + int(layer.group(2)), y + int(layer.group(3)), x + int(layer.group(4)), y + int(layer.group(5)))
        layout["pins"].append({
            "name": words[1],
            "layer": layer.group(1) if layer else None,
            "location": (int(placed.group(1)), int(placed.group(2))) if placed else None,
            "box": box,
            "use": use.group(1) if use else "SIGNAL",
        })

    layout["blockages"] = len(re.findall(r"^\s*-\s+PLACEMENT", section(text, "BLOCKAGES"), re.M))

    # nets as lists of (instance, pin), ports as ("PIN", name)
    layout["nets"] = {}
    for statement in section(text, "NETS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layout["nets"][words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
    return layout


def read_pending(path):
    rows = {}
    if path:
        with open(path) as file:
            for line in file:
                if line.strip() and not line.lstrip().startswith("#"):
                    key, _, reason = line.strip().partition(" ")
                    rows[key] = reason.strip()
    return rows


class Report:
    def __init__(self, pending):
        self.passed = 0
        self.failed = 0
        self.open = 0
        self.pending = pending

    def check(self, title, good, detail):
        # A miss listed in the open items is reported as open; a listed item that passes fails, so the row goes.
        key = "floorplan_" + title.replace(" ", "_")
        if good and key in self.pending:
            print(f"FAIL {title}: {detail}; listed as {key} but met, remove the row")
            self.failed += 1
        elif good:
            print(f"PASS {title}: {detail}")
            self.passed += 1
        elif key in self.pending:
            print(f"OPEN {title}: {detail}; listed as {key}")
            self.open += 1
        else:
            print(f"FAIL {title}: {detail}")
            self.failed += 1


def pin_side(box, die):
    """The edge of the die that the pin's shape touches."""
    left, bottom, right, top = die
    if box[0] <= left:
        return "west"
    if box[2] >= right:
        return "east"
    if box[1] <= bottom:
        return "south"
    if box[3] >= top:
        return "north"
    return "inside"


def trace_chains(layout):
    """Follow each scan_in port through buffer trees, SI pins and flop outputs to a scan_out port."""
    net_of_pin = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            net_of_pin[(instance, pin)] = net
    masters = {component["name"]: component["master"] for component in layout["components"]}

    def reached(net):
        """The SI pins and scan_out ports that a net reaches through buffers and inverters."""
        flops, ports, queue, seen = [], [], [net], set()
        while queue:
            current = queue.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for instance, pin in layout["nets"][current]:
                if instance == "PIN" and pin.startswith("scan_out"):
                    ports.append(pin)
                elif pin == "SI":
                    flops.append(instance)
                elif pin == "A" and masters.get(instance, "").startswith(("BUF", "INV", "HB")):
                    queue.append(net_of_pin.get((instance, "Y")))
        return flops, ports

    lengths = []
    for port in sorted(pin["name"] for pin in layout["pins"] if pin["name"].startswith("scan_in")):
        net = net_of_pin.get(("PIN", port))
        length = 0
        while net and length <= len(masters):
            flops, ports = reached(net)
            if ports:
                lengths.append(length)
                break
            if not flops:
                break
            length += 1
            net = net_of_pin.get((flops[0], "QN")) or net_of_pin.get((flops[0], "Q"))
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow settings to the floorplan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--utilization-margin", type=float, nargs=2, default=[2.0, 8.0],
                        help="percentage points below and above the target that a placed design may lie")
    parser.add_argument("--scan", action="store_true", help="scan chains are expected to be stitched")
    parser.add_argument("--pending", help="open items; a miss listed there is reported as open")
    args = parser.parse_args()

    settings = read_config(args.config)
    masters, grid = read_lefs(args.lef)
    print(f"check_floorplan: reading {args.def_file}")
    layout = read_def(args.def_file)
    units = layout["units"]
    report = Report(read_pending(args.pending))

    # outline
    left, bottom, right, top = layout["die"]
    width = (right - left) / units
    height = (top - bottom) / units
    aspect = float(settings.get("OUTLINE_ASPECT", 1.5))
    report.check("aspect", abs(width / height - aspect) <= 0.01 * aspect,
                 f"die {width:.3f} x {height:.3f} um, {width / height:.4f} for {aspect}")

    # utilization of the core, which the rows span
    row_boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in layout["rows"]:
        site_width, site_height = (round(value * units) for value in masters[site]["size"])
        row_boxes.append((x, y, x + count_x * max(step_x, site_width), y + count_y * max(step_y, site_height)))
    core = (min(box[0] for box in row_boxes), min(box[1] for box in row_boxes),
            max(box[2] for box in row_boxes), max(box[3] for box in row_boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units / units
    cell_area = 0.0
    macro_area = 0.0
    for component in layout["components"]:
        master = masters.get(component["master"], {})
        if "size" not in master:
            continue
        area = master["size"][0] * master["size"][1]
        if master.get("block"):
            macro_area += area
        elif not master.get("physical"):
            cell_area += area
    target = 100.0 * float(settings.get("OUTLINE_UTILIZATION", 0.56))
    utilization = 100.0 * (cell_area + macro_area) / core_area
    below, above = args.utilization_margin
    report.check("utilization", target - below <= utilization <= target + above,
                 f"({cell_area:.1f} + {macro_area:.1f}) / {core_area:.1f} um2 = {utilization:.2f}%, "
                 f"{target:.0f}% at the start and at most {target + above:.0f}% once placed")

    # macros
    macros = [component for component in layout["components"]
              if masters.get(component["master"], {}).get("block")]
    grid_units = max(1, round(grid * units))
    bad_orientation = [m["name"] for m in macros if m.get("orientation") not in ORIENTATIONS]
    report.check("macro orientation", not bad_orientation,
                 f"{len(macros)} macros, {len(bad_orientation)} not N or FN {bad_orientation[:4]}")
    outside = []
    off_grid = []
    for macro in macros:
        if not macro["status"]:
            outside.append(macro["name"])
            continue
        x, y = macro["location"]
        w, h = (round(value * units) for value in masters[macro["master"]]["size"])
        if x < core[0] or y < core[1] or x + w > core[2] or y + h > core[3]:
            outside.append(macro["name"])
        if x % grid_units or y % grid_units:
            off_grid.append(macro["name"])
    report.check("macros inside the core", not outside, f"{len(outside)} outside or unplaced {outside[:4]}")
    report.check("macros on the grid", not off_grid, f"{len(off_grid)} off the {grid} um grid {off_grid[:4]}")
    fixed = [m["name"] for m in macros if m["status"] not in ("FIXED", "PLACED")]
    report.check("macros placed", not fixed, f"{len(fixed)} without a placement {fixed[:4]}")
    no_halo = [m["name"] for m in macros if not m["halo"] or not any(m["halo"])]
    report.check("keep-out halos", not no_halo, f"{len(macros) - len(no_halo)} of {len(macros)} macros have one")
    report.check("channel blockages", layout["blockages"] > 0, f"{layout['blockages']} placement blockages")

    # pins
    wrong_side = []
    wrong_layer = []
    counted = 0
    for pin in layout["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        counted += 1
        side = pin_side(pin["box"], layout["die"]) if pin["box"] else "unplaced"
        base = pin["name"].split("[")[0]
        expected = [edge for edge, patterns in PIN_SIDES.items()
                    if any(fnmatch.fnmatch(base, pattern) for pattern in patterns)]
        if side not in expected:
            wrong_side.append(f"{pin['name']} {side}")
        if pin["layer"] not in SIGNAL_LAYERS:
            wrong_layer.append(f"{pin['name']} {pin['layer']}")
    report.check("pin sides", not wrong_side, f"{counted} pins, {len(wrong_side)} on another side {wrong_side[:4]}")
    report.check("pin layers", not wrong_layer, f"{len(wrong_layer)} outside M1 to M7 {wrong_layer[:4]}")
    middle = (left + right) / 2
    for pattern, share in CENTRED.items():
        xs = [pin["location"][0] for pin in layout["pins"]
              if pin["location"] and fnmatch.fnmatch(pin["name"].split("[")[0], pattern)]
        spread = max(abs(x - middle) for x in xs) if xs else None
        report.check(f"{pattern} centred", bool(xs) and spread <= share * (right - left),
                     f"{len(xs)} pins within {spread / units if xs else 0:.2f} um of the middle, "
                     f"{share * width:.2f} allowed")

    # routing layers
    layers = [settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")]
    report.check("signal layers", all(layer in SIGNAL_LAYERS for layer in layers),
                 f"MIN_ROUTING_LAYER {layers[0]}, MAX_ROUTING_LAYER {layers[1]}, allowed M1 to M7")

    # scan chains
    lengths = trace_chains(layout)
    if lengths:
        report.check("scan chains", len(lengths) == SCAN_CHAINS,
                     f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {SCAN_CHAINS} expected")
    elif args.scan:
        report.check("scan chains", False, "not stitched yet")
    else:
        print("NOTE scan chains: not stitched yet")

    print(f"check_floorplan: {report.passed} passed, {report.open} open and listed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
