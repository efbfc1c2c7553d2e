#!/usr/bin/env python3
"""Slack by clock, and router violations, against the open items."""

import argparse
import re
import sys


def read_slacks(text):
    slacks = {}
    section = None
    group = None
    for line in text.splitlines():
        heading = re.match(r"^\S.*report_checks -path_delay (min|max)\s*$", line)
        if heading:
            section = "setup" if heading.group(1) == "max" else "hold"
            continue
        if line.startswith("====="):
            continue
        if re.match(r"^\S.*report_", line):
            section = None
        found = re.match(r"^Path Group: (\S+)", line)
        if found:
            group = found.group(1)
            continue
        found = re.match(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
        if found and section and group and group != "path":
            key = (section, group)
            slacks[key] = min(slacks.get(key, float("inf")), float(found.group(1)))
    return slacks


def read_pending(path):
    rows = {}
    with open(path) as file:
        for line in file:
            if line.strip() and not line.lstrip().startswith("#"):
                key, _, reason = line.strip().partition(" ")
                rows[key] = reason.strip()
    return rows


def count_violations(path):
    """Markers in the router's violation report; the file must exist."""
    count = 0
    with open(path) as file:
        for line in file:
            if re.match(r"^\s*violation type:", line, re.IGNORECASE):
                count += 1
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the flow's report with report_checks -path_delay min and max")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--stage", choices=["placed", "routed"], default="placed")
    parser.add_argument("--drc", help="the router's violation report (routed stage)")
    arguments = parser.parse_args()
    stage = arguments.stage
    name = f"{stage}-slack"

    # Read the report
    with open(arguments.report) as file:
        slacks = read_slacks(file.read())
    for kind in ("setup", "hold") if stage == "routed" else ("setup",):
        if not any(found == kind for found, _ in slacks):
            print(f"{name}: no {kind} paths found in {arguments.report}")
            return 1
    pending = read_pending(arguments.pending)

    # Judge each clock
    failures = 0
    for (kind, group), slack in sorted(slacks.items()):
        key = f"{stage}_{kind}_{group}"
        listed = key in pending
        if kind == "hold" and stage == "placed":
            # Hold is repaired after the clock tree, so before it the figure is shown only.
            print(f"{name}: {kind} {group} {slack:.1f} ps, judged after the clock tree")
            continue
        if slack >= 0:
            verdict = "met"
        elif listed:
            verdict = f"open, listed as {key}"
        else:
            verdict = "FAILED, not listed in the open items"
            failures += 1
        print(f"{name}: {kind} {group} {slack:.1f} ps {verdict}")
    for key in pending:
        if key.startswith((f"{stage}_setup_", f"{stage}_hold_")):
            kind, group = key.split("_", 2)[1:]
            if slacks.get((kind, group), -1) >= 0:
                print(f"{name}: {key} is listed but met; remove the row")
                failures += 1

    # Count the router's violations
    if stage == "routed":
        if not arguments.drc:
            print(f"{name}: no router violation report given")
            return 1
        violations = count_violations(arguments.drc)
        key = "routed_drc"
        if violations == 0:
            print(f"{name}: router violations 0")
        elif key in pending:
            print(f"{name}: router violations {violations}, open, listed as {key}")
        else:
            print(f"{name}: router violations {violations} FAILED, not listed in the open items")
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
