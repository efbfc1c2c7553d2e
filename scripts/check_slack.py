#!/usr/bin/env python3
"""Placed slack by clock against the open items."""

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--pending", required=True)
    arguments = parser.parse_args()

    # Read the report
    with open(arguments.report) as file:
        slacks = read_slacks(file.read())
    if not any(kind == "setup" for kind, _ in slacks):
        print(f"placed-slack: no setup paths found in {arguments.report}")
        return 1
    pending = read_pending(arguments.pending)

    # Judge each clock
    failures = 0
    for (kind, group), slack in sorted(slacks.items()):
        key = f"placed_{kind}_{group}"
        listed = key in pending
        if kind == "hold":
            # Hold is repaired after the clock tree, so before it the figure is shown only.
            print(f"placed-slack: {kind} {group} {slack:.1f} ps, judged after the clock tree")
            continue
        if slack >= 0:
            verdict = "met"
        elif listed:
            verdict = f"open, listed as {key}"
        else:
            verdict = "FAILED, not listed in the open items"
            failures += 1
        print(f"placed-slack: {kind} {group} {slack:.1f} ps {verdict}")
    for key in pending:
        if key.startswith(("placed_setup_", "placed_hold_")):
            kind, group = key.split("_", 2)[1:]
            if slacks.get((kind, group), -1) >= 0:
                print(f"placed-slack: {key} is listed but met; remove the row")
                failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
