#!/usr/bin/env python3
"""Static IR drop of each level against its share of the 3% limit per rail."""

import argparse
import json
import math
import re
import sys

# Partition and top drops add on every rail, so each level gets half of the 3%
TILE_SHARE = 1.5
TOP_SHARE = 1.5
RAIL_LIMIT = 3.0

parser = argparse.ArgumentParser()
parser.add_argument("--top-report", required=True)
parser.add_argument("--tile-report", required=True)
args = parser.parse_args()

failures = []


def number(value):
    return isinstance(value, (int, float)) and not math.isnan(value)


def drops(path):
    """The worst drop in percent, and the drop of each rail where the ir check lists it."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        failures.append(f"cannot read {path} ({error})")
        return None, {}
    worst = report.get("figures", {}).get("ir_drop_pct")
    if not number(worst):
        failures.append(f"{path} has no ir_drop_pct")
        worst = None
    rails = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        rail = item["name"].split("/", 1)[1]
        match = re.match(r"\s*([-+0-9.eE]+)\s*%", item.get("text", ""))
        if item["status"] == "error" or not match:
            failures.append(f"{path}: no drop measured on {rail} ({item.get('text', '')})")
            continue
        rails[rail] = float(match[1])
    return worst, rails


tile_worst, tile_rails = drops(args.tile_report)
top_worst, top_rails = drops(args.top_report)

# Per rail where both levels list the rail, else the worst rail of each level
# stands for every rail, which can only overstate the sum.
names = sorted(set(tile_rails) | set(top_rails)) or ["worst"]
print(f"{'rail':8}  {'tile_pct':>8}  {'top_pct':>8}  {'sum_pct':>8}")
for rail in names:
    tile = tile_rails.get(rail, tile_worst)
    top = top_rails.get(rail, top_worst)
    total = None if tile is None or top is None else tile + top
    print(f"{rail:8}  " + "  ".join("       -" if value is None else f"{value:8.3f}" for value in (tile, top, total)))
    if tile is not None and tile > TILE_SHARE:
        failures.append(f"{rail}: partition drop {tile:.3f}% over its share of {TILE_SHARE}%")
    if top is not None and top > TOP_SHARE:
        failures.append(f"{rail}: top drop {top:.3f}% over its share of {TOP_SHARE}%")
    if total is not None and total > RAIL_LIMIT:
        failures.append(f"{rail}: drops add to {total:.3f}%, over {RAIL_LIMIT}%")
if tile_rails.keys() != top_rails.keys():
    print(f"rails listed: tile {sorted(tile_rails) or 'none'}, top {sorted(top_rails) or 'none'}")

if failures:
    for failure in failures:
        print(f"ir-share: {failure}")
    print(f"FAIL ir share: {failures[0]}" + (f" (and {len(failures) - 1} more)" if len(failures) > 1 else ""))
    sys.exit(1)
print(f"PASS ir share: every rail within {TILE_SHARE}% in the partition, {TOP_SHARE}% at the top and {RAIL_LIMIT}% in all")
