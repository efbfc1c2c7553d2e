#!/usr/bin/env python3
# Approved ASAP7 cells

import argparse
import fnmatch
import gzip
import os
import re
import sys
from pathlib import Path

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
REASONS = {
    "fractional": "fractional drive (below x1)",
    "async": "asynchronous set or reset",
    "slvt_sequential": "sequential cell in SLVT",
}
SLVT_SHARE_LIMIT = 0.25
CELL_NAME = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<flavour>[A-Z]+)$")
DRIVE = re.compile(r"x(?P<whole>\d*)(?:p(?P<fraction>\d+))?[A-Za-z]*$")


def kit_folder():
    home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return Path(home) / "platforms" / "asap7"


def drive_strength(name):
    match = DRIVE.search(CELL_NAME.match(name).group("base"))
    if not match:
        return None
    whole = match.group("whole") or "0"
    fraction = match.group("fraction") or "0"
    return float(f"{whole}.{fraction}")


def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(path):
    text = open_text(path).read()
    starts = [match.start() for match in re.finditer(r"^\s*cell\s*\(", text, re.M)]
    cells = {}
    for index, start in enumerate(starts):
        end = starts[index + 1] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        name = re.match(r"\s*cell\s*\(\s*\"?([\w]+)", body).group(1)
        sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body))
        asynchronous = bool(re.search(r"^\s*(clear|preset)\s*:", body, re.M))
        cells[name] = {"sequential": sequential, "asynchronous": asynchronous}
    return cells


def read_lef_classes(path):
    classes = {}
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["CLASS"] and macro:
            classes[macro] = " ".join(words[1:]).rstrip(" ;")
            macro = None
    return classes


def derive(out):
    kit = kit_folder()
    table = []

    # read the three flavours
    for tag, flavour in FLAVOURS.items():
        cells = {}
        for family in FAMILIES:
            for path in sorted((kit / "lib" / "NLDM").glob(f"asap7sc7p5t_{family}_{flavour}_SS_nldm_*.lib*")):
                print(f"cell_list: reading {path.name}")
                cells.update(read_liberty(path))
        lef = kit / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef"
        print(f"cell_list: reading {lef.name}")
        for name, cls in read_lef_classes(lef).items():
            if cls in ("CORE SPACER", "CORE WELLTAP"):
                table.append((name, flavour, "physical", []))
        for name, attributes in sorted(cells.items()):
            reasons = []
            drive = drive_strength(name)
            if drive is not None and drive < 1:
                reasons.append("fractional")
            if attributes["sequential"] and attributes["asynchronous"]:
                reasons.append("async")
            if attributes["sequential"] and flavour == "SLVT":
                reasons.append("slvt_sequential")
            kind = "sequential" if attributes["sequential"] else "combinational"
            table.append((name, flavour, kind, reasons))

    # write the list, the dont-use list and the table
    out.mkdir(parents=True, exist_ok=True)
    approved = sorted(name for name, _, _, reasons in table if not reasons)
    removed = sorted(name for name, _, _, reasons in table if reasons)
    (out / "approved.txt").write_text("\n".join(approved) + "\n")
    (out / "dont_use.txt").write_text("\n".join(removed) + "\n")
    with open(out / "cells.tsv", "w") as tsv:
        tsv.write("cell\tflavour\tkind\tstatus\treasons\n")
        for name, flavour, kind, reasons in sorted(table):
            status = "removed" if reasons else "approved"
            tsv.write(f"{name}\t{flavour}\t{kind}\t{status}\t{','.join(reasons) or '-'}\n")

    # count by reason and flavour
    lines = ["ASAP7 approved cells", "", f"source: {kit}", ""]
    lines.append(f"{'flavour':8} {'kept':>6} {'removed':>8} {'physical':>9}")
    for flavour in FLAVOURS.values():
        rows = [row for row in table if row[1] == flavour]
        kept = sum(1 for row in rows if not row[3])
        physical = sum(1 for row in rows if row[2] == "physical")
        lines.append(f"{flavour:8} {kept:6d} {len(rows) - kept:8d} {physical:9d}")
    lines.append(f"{'total':8} {len(approved):6d} {len(removed):8d}")
    lines += ["", "removed by reason (a cell can have more than one)"]
    for key, text in REASONS.items():
        count = sum(1 for row in table if key in row[3])
        lines.append(f"  {text:32} {count:4d}")
    report = "\n".join(lines) + "\n"
    (out / "report.txt").write_text(report)
    print(report, end="")
    print(f"cell_list: wrote {out}/approved.txt ({len(approved)}) and {out}/dont_use.txt ({len(removed)})")
    return 0


def read_instances(path):
    text = Path(path).read_text()
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
        body = section.group(1) if section else ""
        return re.findall(r"^\s*-\s+(\S+)\s+(\S+)", body, re.M), set()
    modules = set(re.findall(r"^\s*module\s+(\S+?)\s*[(;#]", text, re.M))
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
    found = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", text, re.M)
    return [(instance, master) for master, instance in found if master not in keywords], modules


def read_table(table_path):
    table = {}
    for line in open(table_path).read().splitlines()[1:]:
        name, flavour, kind, status, reasons = line.split("\t")
        table[name] = (flavour, kind, status, [] if reasons == "-" else reasons.split(","))
    return table


def count_file(path, table, macros):
    """Instances of one netlist or DEF by class and flavour, with its faults"""
    instances, modules = read_instances(path)
    counts = {"macro": 0}
    faults = {"off the approved list": [], "sequential SLVT": [], "unknown master": []}
    for instance, master in instances:
        if master in modules:
            continue
        if any(fnmatch.fnmatch(master, pattern) for pattern in macros):
            counts["macro"] += 1
            continue
        if master not in table:
            faults["unknown master"].append((instance, master))
            continue
        flavour, kind, status, _ = table[master]
        counts[(kind, flavour)] = counts.get((kind, flavour), 0) + 1
        if status != "approved":
            faults["off the approved list"].append((instance, master))
        if kind == "sequential" and flavour == "SLVT":
            faults["sequential SLVT"].append((instance, master))
    logic = sum(value for key, value in counts.items() if key != "macro" and key[0] != "physical")
    slvt = sum(value for key, value in counts.items() if key != "macro" and key[0] != "physical" and key[1] == "SLVT")
    share = slvt / logic if logic else 0.0
    return len(instances), counts, logic, share, faults


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def report(table_path, files, macros, out, run):
    table = read_table(table_path)
    flavours = list(FLAVOURS.values())
    source = os.path.relpath(table_path)
    lines = [f".. Generated by scripts/cell_list.py report from {source}; regenerate it with make cells-report.",
             "", "Approved cells", "==============", ""]
    lines += ["The approved list holds every ASAP7 cell of the LVT, RVT and SLVT libraries that no rule below",
              "removes. The list is derived from the installed kit by ``scripts/cell_list.py derive``, which only",
              "removes cells, and synthesis and layout bar the removed ones.", ""]

    # rules
    lines += ["Rules", "-----", ""]
    rows = []
    for key, text in REASONS.items():
        counts = [sum(1 for flavour, _, _, reasons in table.values() if flavour == name and key in reasons)
                  for name in flavours]
        rows.append([text] + counts + [sum(counts)])
    lines += rst_table(["rule", *flavours, "cells"], rows)
    lines += ["", "A cell can fall under more than one rule.", ""]

    # classes
    lines += ["Cells by class", "--------------", ""]
    rows = []
    for kind in ("combinational", "sequential", "physical"):
        for status in ("approved", "removed"):
            counts = [sum(1 for flavour, cell_kind, cell_status, _ in table.values()
                          if flavour == name and cell_kind == kind and cell_status == status) for name in flavours]
            if sum(counts):
                rows.append([kind, status, *counts, sum(counts)])
    total = [sum(1 for flavour, _, status, _ in table.values() if flavour == name and status == "approved")
             for name in flavours]
    rows.append(["all", "approved", *total, sum(total)])
    lines += rst_table(["class", "status", *flavours, "cells"], rows)
    lines.append("")

    # designs
    title = f"Netlists and layouts of run {run}" if run else "Netlists and layouts"
    lines += [title, "-" * len(title), ""]
    lines += [f"Each file must hold no instance off the list and no sequential SLVT cell, and SLVT may make up at "
              f"most {100 * SLVT_SHARE_LIMIT:.0f}%", "of its logic cells. Macros and fill, tap and decap cells "
              "are left out of the share.", ""]
    rows = []
    failures = 0
    details = []
    for path in files:
        print(f"cell_list: reading {path}", flush=True)
        instances, counts, logic, share, faults = count_file(path, table, macros)
        by_flavour = [sum(value for key, value in counts.items() if key != "macro" and key[0] != "physical"
                          and key[1] == name) for name in flavours]
        sequential = sum(value for key, value in counts.items() if key != "macro" and key[0] == "sequential")
        physical = sum(value for key, value in counts.items() if key != "macro" and key[0] == "physical")
        bad = {title: items for title, items in faults.items() if items}
        status = "pass"
        if bad or share > SLVT_SHARE_LIMIT:
            status = "FAIL"
            failures += 1
        rows.append([f"``{os.path.relpath(path)}``", f"{logic:,}", *[f"{value:,}" for value in by_flavour],
                     f"{sequential:,}", f"{physical:,}", counts["macro"], f"{100 * share:.1f}%",
                     *[len(faults[title]) for title in faults], status])
        if share > SLVT_SHARE_LIMIT:
            details.append(f"* ``{os.path.relpath(path)}``: SLVT share {100 * share:.1f}% is above "
                           f"{100 * SLVT_SHARE_LIMIT:.0f}%")
        for title, items in bad.items():
            details.append(f"* ``{os.path.relpath(path)}``: {len(items)} instances {title}, for example "
                           + ", ".join(f"``{instance}`` ({master})" for instance, master in items[:3]))
        print(f"cell_list: {path}: {instances} instances, {logic} logic cells, SLVT {100 * share:.1f}%, {status}")
    lines += rst_table(["file", "logic", *flavours, "sequential", "physical", "macros", "SLVT share", "off list",
                        "sequential SLVT", "unknown", "result"], rows)
    lines.append("")
    if details:
        lines += details + [""]
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines))
    print(f"cell_list: report in {out}, {len(files)} files, {failures} failed")
    return 1 if failures else 0


def check(table_path, files, macros):
    table = {}
    for line in open(table_path).read().splitlines()[1:]:
        name, flavour, kind, status, reasons = line.split("\t")
        table[name] = (flavour, kind, status)

    failures = 0
    for path in files:
        instances, modules = read_instances(path)
        off_list = []
        sequential_slvt = []
        unknown = []
        logic = 0
        slvt = 0
        for instance, master in instances:
            if master in modules or any(fnmatch.fnmatch(master, pattern) for pattern in macros):
                continue
            if master not in table:
                unknown.append((instance, master))
                continue
            flavour, kind, status = table[master]
            if kind != "physical":
                logic += 1
                slvt += flavour == "SLVT"
            if status != "approved":
                off_list.append((instance, master))
            if kind == "sequential" and flavour == "SLVT":
                sequential_slvt.append((instance, master))
        share = slvt / logic if logic else 0.0
        print(f"cell_list: {path}: {len(instances)} instances, {logic} logic cells, SLVT {100 * share:.1f}%")

        # report each kind of fault
        for title, items in (("off the approved list", off_list), ("sequential SLVT", sequential_slvt),
                             ("unknown master", unknown)):
            if items:
                failures += 1
                print(f"FAIL {path}: {len(items)} instances {title}")
                for instance, master in items[:20]:
                    print(f"  {instance} {master}")
        if share > SLVT_SHARE_LIMIT:
            failures += 1
            print(f"FAIL {path}: SLVT share {100 * share:.1f}% is above {100 * SLVT_SHARE_LIMIT:.0f}%")

    print(f"cell_list: {len(files)} files, {failures} faults")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Derive or check the approved ASAP7 cell list.")
    commands = parser.add_subparsers(dest="command", required=True)
    derive_parser = commands.add_parser("derive", help="write approved.txt, dont_use.txt, cells.tsv, report.txt")
    derive_parser.add_argument("--out", default="build/cells", type=Path)
    check_parser = commands.add_parser("check", help="check Verilog netlists and DEF files against the list")
    check_parser.add_argument("--table", default="build/cells/cells.tsv")
    check_parser.add_argument("--macro", action="append", default=["fakeram7_*", "sram2clk_*"],
                              help="masters that count as macros")
    check_parser.add_argument("files", nargs="+")
    report_parser = commands.add_parser("report", help="write the list's rules and counts and the check of each file")
    report_parser.add_argument("--table", default="build/cells/cells.tsv")
    report_parser.add_argument("--macro", action="append", default=["fakeram7_*", "sram2clk_*"],
                               help="masters that count as macros")
    report_parser.add_argument("--run", default="", help="name of the layout run, for the report's heading")
    report_parser.add_argument("--out", required=True, type=Path)
    report_parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    if args.command == "derive":
        return derive(args.out)
    if args.command == "report":
        return report(args.table, args.files, args.macro, args.out, args.run)
    return check(args.table, args.files, args.macro)


if __name__ == "__main__":
    sys.exit(main())
