#!/usr/bin/env python3
"""Clock insertion delay and skew of each level and of the flat design."""

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--skew-limit", type=float, required=True,
                    help="ns, over the registers of one level or one partition copy")
parser.add_argument("--partition-skew-limit", type=float, default=None,
                    help="ns, over the partition's registers and each partition copy's (default: --skew-limit)")
parser.add_argument("--flat-skew-limit", type=float, required=True,
                    help="ns, over every register of a clock in the flat design")
parser.add_argument("--compose-tolerance", type=float, default=0.1,
                    help="ns, between a flat figure and the same figure composed from the levels")
parser.add_argument("--report", required=True)
parser.add_argument("sessions", nargs="+", help="result files of clock_tree.tcl")
args = parser.parse_args()
if args.partition_skew_limit is None:
    args.partition_skew_limit = args.skew_limit

failures = []

# Result lines and their field counts
FIELDS = {"session": 4, "input": 3, "copy": 3, "unannotated": 3, "annotation": 3, "clock": 4,
          "sink": 8, "unclocked": 4, "error": 2, "done": 1}


def read_session(path):
    try:
        with open(path) as stream:
            lines = [line.rstrip("\n").split("\t") for line in stream]
    except OSError as error:
        failures.append(f"no clock tree result {path} ({error})")
        return None
    if not lines or lines[0][0] != "session" or len(lines[0]) != 4 or lines[-1] != ["done"]:
        reason = next((fields[1] for fields in lines if fields[0] == "error" and len(fields) == 2), "no error given")
        failures.append(f"clock tree session {path} did not finish ({reason})")
        return None
    session = {"path": path, "level": lines[0][1], "mode": lines[0][2], "corner": lines[0][3],
               "inputs": [], "copies": [], "clocks": {}, "sinks": [], "unclocked": [], "unannotated": [],
               "annotation": None}
    for number, fields in enumerate(lines, 1):
        kind = fields[0]
        try:
            if FIELDS.get(kind) != len(fields):
                raise ValueError
            if kind == "input":
                session["inputs"].append((fields[1], fields[2]))
            elif kind == "copy":
                session["copies"].append(fields[1])
                session["inputs"].append((f"parasitics of {fields[1]}", fields[2]))
            elif kind == "unannotated":
                session["unannotated"].append(fields[2])
            elif kind == "annotation" and fields[1] == "clock_drivers":
                session["annotation"] = int(fields[2])
            elif kind == "clock" and fields[2] in ("real", "virtual"):
                session["clocks"][fields[1]] = (fields[2], float(fields[3]))
            elif kind == "sink" and fields[2] in ("register", "sram", "partition"):
                clock, sink, group, _, pin = fields[1:6]
                session["sinks"].append((clock, sink, group, pin, float(fields[6]), float(fields[7])))
            elif kind == "unclocked":
                session["unclocked"].append(fields[3])
            elif kind not in ("session", "done"):
                raise ValueError
        except ValueError:
            failures.append(f"{path}:{number}: unparsed line: {' | '.join(fields)}")
    return session


def figures(sinks):
    if not sinks:
        return None
    arrivals = [(early + late) / 2 for _, _, _, _, early, late in sinks]
    earliest = min(sinks, key=lambda sink: (sink[4] + sink[5]) / 2)
    latest = max(sinks, key=lambda sink: (sink[4] + sink[5]) / 2)
    return {"count": len(sinks), "min": min(arrivals), "mean": sum(arrivals) / len(arrivals), "max": max(arrivals),
            "skew": max(arrivals) - min(arrivals),
            "ocv_skew": max(sink[5] for sink in sinks) - min(sink[4] for sink in sinks),
            "earliest": earliest[3], "latest": latest[3]}


def text(value):
    return "-" if value is None else f"{value:.3f}"


sessions = [session for session in map(read_session, args.sessions) if session]

# Figures by clock and group
rows = []
summary = []
for session in sessions:
    label = f"{session['level']} {session['mode']} {session['corner']}"
    if session["annotation"] is None:
        failures.append(f"{label}: no count of clock drivers without parasitics")
    elif session["annotation"]:
        failures.append(f"{label}: {session['annotation']} clock-network drivers with loads have no parasitics "
                        f"({', '.join(session['unannotated'][:3])})")
    if session["unclocked"]:
        failures.append(f"{label}: {len(session['unclocked'])} clock pins have no clock arrival "
                        f"({', '.join(session['unclocked'][:3])})")
    strays = [sink for sink in session["sinks"] if sink[0] not in session["clocks"]]
    if strays:
        failures.append(f"{label}: {strays[0][3]} is on {strays[0][0]}, which is not a clock of the session")
    copies = session["copies"]
    own = sorted({sink[2] for sink in session["sinks"]} - set(copies))
    if len(own) > 1:
        failures.append(f"{label}: sinks outside the partition copies fall into {', '.join(own)}")
    own = own[0] if own else "-"
    flat = bool(copies)
    groups = (["all", own] if flat else [own]) + copies

    for clock, (kind, _) in session["clocks"].items():
        if kind == "virtual":
            continue
        on_clock = [sink for sink in session["sinks"] if sink[0] == clock]
        if not any(sink[1] == "register" for sink in on_clock):
            failures.append(f"{label}: {clock} reaches no register")
            continue
        own_figures = figures([sink for sink in on_clock if sink[1] == "register" and sink[2] == own])
        counts = {}
        spreads = []
        for group in groups:
            members = on_clock if group == "all" else [sink for sink in on_clock if sink[2] == group]
            for sink_kind in ("register", "sram", "partition"):
                found = figures([sink for sink in members if sink[1] == sink_kind])
                if sink_kind == "register":
                    counts[group] = found["count"] if found else 0
                if not found:
                    continue
                after_own = None
                if sink_kind == "register" and group in copies and own_figures:
                    after_own = found["mean"] - own_figures["mean"]
                    spreads.append(after_own)
                rows.append((session["level"], session["mode"], session["corner"], clock, group, sink_kind,
                             str(found["count"]), text(found["min"]), text(found["mean"]), text(found["max"]),
                             text(found["skew"]), text(found["ocv_skew"]), text(after_own)))
                if sink_kind != "register":
                    continue
                if group == "all":
                    limit = args.flat_skew_limit
                elif group in copies or session["level"] == "tile":
                    limit = args.partition_skew_limit
                else:
                    limit = args.skew_limit
                if found["skew"] > limit:
                    over = "all registers" if group == "all" else f"the {group} registers"
                    failures.append(f"{label}: skew of {clock} over {over} is {found['skew']:.3f} ns, "
                                    f"over the limit of {limit:.3f} ns ({found['earliest']} to {found['latest']})")
                if group == ("all" if flat else own):
                    whole = found
        summary.append((session["level"], session["mode"], clock, session["corner"], whole, spreads))
        if flat and len({counts[copy] for copy in copies}) > 1:
            failures.append(f"{label}: the partition copies have different counts of {clock} registers "
                            f"({', '.join(f'{copy} {counts[copy]}' for copy in copies)})")
    if flat:
        for copy in copies:
            if not any(sink[2] == copy and sink[1] == "register" for sink in session["sinks"]):
                failures.append(f"{label}: partition copy {copy} has no registers")

# Flat figures composed from the levels
# A partition copy's registers are clocked at the arrival at its clk pin in
# the top (the top's session, with the partition's timing view) plus their
# arrival from the partition's own clk port (the partition's session). The
# flat design's spread is then the top's own registers and the copies so
# composed. A flat figure that differs from its composition by more than
# the tolerance means that the levels' sessions and the flat one do not
# describe the same tree (a timing view whose clock latency is not the
# partition's tree, or a copy whose parasitics are not its own).
compose_rows = []
by_key = {(session["level"], session["mode"], session["corner"]): session for session in sessions}
for session in sessions:
    if session["level"] != "flat":
        continue
    label = f"{session['level']} {session['mode']} {session['corner']}"
    top = by_key.get(("top", session["mode"], session["corner"]))
    tile = by_key.get(("tile", session["mode"], session["corner"]))
    if top is None or tile is None:
        failures.append(f"{label}: no top or partition session of the same mode and corner to compose from")
        continue
    copies = session["copies"]
    tile_clocks = sorted({sink[0] for sink in tile["sinks"] if sink[1] == "register"})
    for clock in sorted({sink[0] for sink in top["sinks"] if sink[1] == "partition"}):
        pins = {sink[3].split("/")[0]: (sink[4] + sink[5]) / 2 for sink in top["sinks"]
                if sink[0] == clock and sink[1] == "partition"}
        if sorted(pins) != sorted(copies):
            failures.append(f"{label}: {clock} reaches the clock pins of {', '.join(sorted(pins)) or 'no copy'} "
                            f"in the top, not of every copy ({', '.join(copies)})")
            continue
        tile_clock = clock if clock in tile_clocks else (tile_clocks[0] if len(tile_clocks) == 1 else None)
        if tile_clock is None:
            failures.append(f"{label}: no partition clock to match {clock} ({', '.join(tile_clocks) or 'none'})")
            continue
        inside = figures([sink for sink in tile["sinks"] if sink[0] == tile_clock and sink[1] == "register"])
        own = figures([sink for sink in top["sinks"] if sink[0] == clock and sink[1] == "register"])
        flat_all = figures([sink for sink in session["sinks"] if sink[0] == clock and sink[1] == "register"])
        if not inside or not own or not flat_all:
            failures.append(f"{label}: {clock} has no registers at one of the levels or flat")
            continue
        low = [own["min"]] + [pins[copy] + inside["min"] for copy in copies]
        high = [own["max"]] + [pins[copy] + inside["max"] for copy in copies]
        composed = {"min": min(low), "max": max(high), "skew": max(high) - min(low)}
        for copy in copies:
            flat_copy = figures([sink for sink in session["sinks"]
                                 if sink[0] == clock and sink[1] == "register" and sink[2] == copy])
            if not flat_copy:
                continue
            for side in ("min", "max"):
                expected = pins[copy] + inside[side]
                compose_rows.append((session["mode"], session["corner"], clock, copy, side,
                                     f"{expected:.3f}", f"{flat_copy[side]:.3f}", f"{flat_copy[side] - expected:+.3f}"))
                if abs(flat_copy[side] - expected) > args.compose_tolerance:
                    failures.append(f"{label}: {copy}'s {side} register arrival of {clock} is {flat_copy[side]:.3f} ns "
                                    f"flat against {expected:.3f} ns from the levels (clk pin {pins[copy]:.3f} plus "
                                    f"{inside[side]:.3f}), more than {args.compose_tolerance:.3f} ns apart")
        compose_rows.append((session["mode"], session["corner"], clock, "all", "skew",
                             f"{composed['skew']:.3f}", f"{flat_all['skew']:.3f}",
                             f"{flat_all['skew'] - composed['skew']:+.3f}"))
        if abs(flat_all["skew"] - composed["skew"]) > args.compose_tolerance:
            failures.append(f"{label}: flat skew of {clock} is {flat_all['skew']:.3f} ns against {composed['skew']:.3f} "
                            f"ns composed from the levels, more than {args.compose_tolerance:.3f} ns apart")

# Report
heading = ("level", "mode", "corner", "clock", "group", "sinks", "count", "min_ns", "mean_ns", "max_ns",
           "skew_ns", "ocv_skew_ns", "mean_after_top_ns")
widths = [max(len(row[column]) for row in rows + [heading]) for column in range(len(heading))]
with open(args.report, "w") as report:
    report.write("Clock arrival at register, SRAM and partition clock pins\n\n")
    report.write("A pin's arrival is the midpoint of its early and late latency of the sampling edge, from the clock's\n"
                 "source edge. skew_ns is the spread of those arrivals, ocv_skew_ns the latest late latency less the\n"
                 "earliest early one, with the constraints' derates. mean_after_top_ns is a partition copy's mean\n"
                 "register arrival less the mean over the top's own registers.\n")
    report.write(f"Skew limits: {args.partition_skew_limit:.3f} ns over the partition or a partition copy, "
                 f"{args.skew_limit:.3f} ns over the top's own registers, "
                 f"{args.flat_skew_limit:.3f} ns over all registers of the flat design.\n\n")
    for row in [heading] + rows:
        report.write("  ".join(field.ljust(width) for field, width in zip(row, widths)).rstrip() + "\n")
    if compose_rows:
        report.write(f"\nFlat figures against those composed from the levels (tolerance {args.compose_tolerance:.3f} ns)\n\n")
        compose_heading = ("mode", "corner", "clock", "copy", "figure", "levels_ns", "flat_ns", "difference_ns")
        compose_widths = [max(len(row[column]) for row in compose_rows + [compose_heading])
                          for column in range(len(compose_heading))]
        for row in [compose_heading] + compose_rows:
            report.write("  ".join(field.ljust(width) for field, width in zip(row, compose_widths)).rstrip() + "\n")
    report.write("\nInputs\n")
    for session in sessions:
        report.write(f"\n{session['level']} {session['mode']} {session['corner']} ({session['path']})\n")
        for kind, path in session["inputs"]:
            report.write(f"  {kind}: {path}\n")
    if failures:
        report.write("\nFailures\n\n" + "".join(f"  {failure}\n" for failure in failures))

# Summary
lines = {}
for level, mode, clock, corner, found, spreads in summary:
    part = (f"{corner.split('_')[0]} {found['min']:.3f} to {found['max']:.3f} ns "
            f"(mean {found['mean']:.3f}, skew {found['skew']:.3f})")
    if spreads:
        part += f", copies {min(spreads):+.3f} to {max(spreads):+.3f} from the top"
    lines.setdefault((level, mode, clock, found["count"]), []).append(part)
for (level, mode, clock, count), parts in lines.items():
    print(f"clock-tree: {level} {mode} {clock}, {count} registers: " + "; ".join(parts))
for mode, corner, clock, copy, figure, expected, found, difference in compose_rows:
    if copy == "all":
        print(f"clock-tree: flat {mode} {clock} {corner.split('_')[0]}: skew {found} ns, {expected} ns composed "
              f"from the partition's tree and the arrivals at its clk pins in the top ({difference})")
print(f"clock-tree: figures in {args.report}")

if failures:
    for failure in failures:
        print(f"clock-tree: {failure}")
    print(f"FAIL clock tree: {failures[0]}" + (f" (and {len(failures) - 1} more)" if len(failures) > 1 else ""))
    sys.exit(1)
level_skew = max((found["skew"] for level, *_, found, _ in summary if level != "flat"), default=None)
flat_skew = max((found["skew"] for level, *_, found, _ in summary if level == "flat"), default=None)
print(f"PASS clock tree: {len(sessions)} sessions, worst skew {text(level_skew)} ns within a level, "
      f"{text(flat_skew)} ns flat")
