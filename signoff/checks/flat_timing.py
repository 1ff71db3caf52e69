#!/usr/bin/env python3
"""Flat slack per clock and mode against the hierarchical sign-off figures."""

import argparse
import json
import math
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--top-report", required=True)
parser.add_argument("--tile-report", required=True)
parser.add_argument("sessions", nargs="+", help="result files of flat_timing.tcl")
args = parser.parse_args()

failures = []


def load_figures(path):
    try:
        with open(path) as stream:
            return json.load(stream)["figures"]
    except (OSError, ValueError, KeyError) as error:
        failures.append(f"cannot read figures from {path} ({error})")
        return {}


def hierarchical(figures, path, check, mode, corner):
    name = f"{check}_slack_{mode}_{corner}_ns"
    value = figures.get(name)
    if not isinstance(value, (int, float)) or math.isnan(value):
        failures.append(f"{path} has no {name}")
        return None
    return value


def text(value):
    return "-" if value is None else f"{value:.3f}"


top_figures = load_figures(args.top_report)
tile_figures = load_figures(args.tile_report)

# Flat results
rows = []
for path in args.sessions:
    try:
        with open(path) as stream:
            lines = [line.rstrip("\n").split("\t") for line in stream]
    except OSError as error:
        failures.append(f"no flat timing result {path} ({error})")
        continue
    if not lines or lines[0][0] != "session" or lines[-1] != ["done"]:
        reason = next((fields[1] for fields in lines if fields[0] == "error"), "no error given")
        failures.append(f"flat timing session {path} did not finish ({reason})")
        continue
    mode, corner = lines[0][1], lines[0][2]
    annotation = {fields[1]: int(fields[2]) for fields in lines if fields[0] == "annotation"}
    for kind in ("unannotated", "partial", "dangling"):
        count = annotation.get(kind)
        if count is None:
            failures.append(f"{mode}/{corner}: no count of {kind} drivers")
        elif count and kind != "dangling":
            failures.append(f"{mode}/{corner}: {count} {kind} drivers with loads have no parasitics")
    print(f"{mode}/{corner}: drivers without parasitics: {annotation.get('unannotated')} with loads, "
          f"{annotation.get('partial')} partly, {annotation.get('dangling')} without loads (not counted)")
    slacks = [fields[1:] for fields in lines if fields[0] == "slack"]
    if not any(clock == "all" for _, clock, _ in slacks):
        failures.append(f"{mode}/{corner}: no worst slack")
    missed = set()
    for check, clock, value in slacks:
        flat = None if value == "none" else float(value)
        top = tile = None
        if clock == "all":
            top = hierarchical(top_figures, args.top_report, check, mode, corner)
            tile = hierarchical(tile_figures, args.tile_report, check, mode, corner)
            if flat is None:
                failures.append(f"{mode}/{corner}: no {check} path is timed")
        if flat is not None and flat < 0 and not (clock == "all" and check in missed):
            missed.add(check)
            failures.append(f"{mode}/{corner}: {check} slack of {clock} is {flat:.3f} ns")
        levels = [value for value in (top, tile) if value is not None]
        change = flat - min(levels) if flat is not None and levels else None
        rows.append((mode, corner, check, clock, text(flat), text(top), text(tile), text(change)))

# Table
heading = ("mode", "corner", "check", "clock", "flat_ns", "top_ns", "tile_ns", "flat_minus_worst_ns")
widths = [max(len(row[column]) for row in rows + [heading]) for column in range(len(heading))]
for row in [heading] + rows:
    print("  ".join(field.ljust(width) for field, width in zip(row, widths)))
for overall in ("setup_slack_ns", "hold_slack_ns"):
    print(f"hierarchical {overall}: top {text(top_figures.get(overall))}, tile_labeler {text(tile_figures.get(overall))}")

if failures:
    for failure in failures:
        print(f"flat-timing: {failure}")
    print(f"FAIL flat timing: {failures[0]}" + (f" (and {len(failures) - 1} more)" if len(failures) > 1 else ""))
    sys.exit(1)
print(f"PASS flat timing: no negative slack in {len(args.sessions)} mode and corner sessions")
