"""Summary and verdict of a strict antenna run: markers per rule and the worst ratios."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

# Cumulative ratio that each layer's rule compares with its limit
RATIO_TAGS = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1",
    "Via2": "sum_v1_v2",
    "Via3": "sum_v1_v3",
    "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1",
    "TopVia2": "sum_v1_tv2",
}
WORST_SHOWN = 10

# The sign-off command's own notes on this deck (signoff help closing,
# ihp-sg13g2) say that a ratio up to 220 against the limit of 200 may stand.
# A marker of a cumulative metal rule (Ant.b) at a ratio within that is
# accepted and listed as such; any other marker, or one without a ratio,
# fails the check.
ACCEPTED_RULE_PREFIX = "Ant.b_"
ACCEPTED_LIMIT = 200.0
ACCEPTED_RATIO = 220.0


class CheckError(Exception):
    pass


def split_path(path):
    """Category path of an item, dots outside quotes separating the levels."""
    parts = re.findall(r"'((?:[^'\\]|\\.)*)'|\"((?:[^\"\\]|\\.)*)\"|([^.'\"]+)", path)
    names = [quoted or double or plain for quoted, double, plain in parts]
    if not names or "".join(names) == "":
        raise CheckError(f"category path {path!r} not understood")
    return "/".join(names)


def collect_categories(element, prefix, found):
    for category in element.findall("category"):
        name = category.findtext("name")
        if not name:
            raise CheckError("a category without a name")
        path = f"{prefix}/{name}" if prefix else name
        found[path] = category.findtext("description") or ""
        children = category.find("categories")
        if children is not None:
            collect_categories(children, path, found)


def limit_of(description):
    match = re.search(r"[=:]\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$", description)
    return float(match.group(1)) if match else None


def parse_values(item):
    tags = {}
    location = None
    values = item.find("values")
    for value in values if values is not None else []:
        text = (value.text or "").strip()
        tagged = re.match(r"\[#?([^\]]+)\]\s*float:\s*(\S+)$", text)
        if tagged:
            tags[tagged.group(1)] = float(tagged.group(2))
            continue
        shape = re.match(r"(?:polygon|box|edge-pair|edge):\s*\((.*)\)$", text)
        if shape and location is None:
            points = [tuple(map(float, point.split(",")))
                      for point in re.split(r"[;/]", shape.group(1).replace("|", ";")) if "," in point]
            if points:
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                location = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    return tags, location


def read_log(path):
    counts = {}
    try:
        with open(path, encoding="utf-8", errors="replace") as log:
            lines = log.read().splitlines()
    except OSError as error:
        raise CheckError(f"no klayout log: {error}") from error
    errors = [line for line in lines if line.startswith("ERROR")]
    if errors:
        raise CheckError(f"klayout reported an error: {errors[0]}")
    for line in lines:
        match = re.search(r": (\w+) has (\d+) polygons$", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="marker database (.lyrdb) of the run")
    parser.add_argument("--log", required=True, help="klayout's log of the run")
    parser.add_argument("--klayout-status", type=int, required=True, help="klayout's exit status")
    parser.add_argument("--top", required=True, help="top cell that the run must have checked")
    arguments = parser.parse_args()

    if arguments.klayout_status == 124:
        raise CheckError("klayout ran out of time")
    if arguments.klayout_status != 0:
        raise CheckError(f"klayout ended with status {arguments.klayout_status}")

    # An empty layout gives a report without markers
    layers = read_log(arguments.log)
    for layer in ("gatpoly_drw", "activ_drw", "metal1_drw"):
        if layers.get(layer, 0) == 0:
            raise CheckError(f"the log gives no {layer} polygons, so nothing was checked")

    try:
        root = ElementTree.parse(arguments.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"report not readable: {error}") from error
    if root.tag != "report-database":
        raise CheckError(f"{arguments.report} is not a marker database")
    top = root.findtext("top-cell")
    if top != arguments.top:
        raise CheckError(f"the report is of top cell {top}, not {arguments.top}")

    categories = {}
    listed = root.find("categories")
    if listed is not None:
        collect_categories(listed, "", categories)
    if not categories:
        raise CheckError("the report names no rule, so nothing was checked")

    # Markers by rule, and the nets behind them
    counts = dict.fromkeys(categories, 0)
    accepted = dict.fromkeys(categories, 0)
    nets = {}
    items = root.find("items")
    for item in items if items is not None else []:
        path = split_path(item.findtext("category") or "")
        if path not in counts:
            raise CheckError(f"a marker of rule {path}, which the report does not list")
        counts[path] += int(item.findtext("multiplicity") or 1)
        layer = path.rsplit("_", 1)[-1]
        tags, location = parse_values(item)
        ratio = tags.get(RATIO_TAGS.get(layer, ""))
        if ratio is None:
            continue
        if (path.startswith(ACCEPTED_RULE_PREFIX) and limit_of(categories[path]) == ACCEPTED_LIMIT
                and ratio <= ACCEPTED_RATIO):
            accepted[path] += int(item.findtext("multiplicity") or 1)

        # Gates of one net carry the same ratios of single layers, so they
        # make one row, at the first layer where the net fails.
        signature = (path.split("_")[0], tuple(sorted((tag, value) for tag, value in tags.items()
                                                      if not tag.startswith("sum_"))))
        rows = nets.setdefault(signature, {})
        row = rows.setdefault(path, {"rule": path, "ratio": ratio, "gates": 0,
                                     "limit": limit_of(categories[path]), "location": location})
        row["gates"] += 1

    total = sum(counts.values())
    failing = [name for name, count in counts.items() if count]
    clean = f"({len(counts) - len(failing)} {'other ' if failing else ''}rules)"
    width = max([len(name) for name in failing] + [len(clean), 12])
    print(f"{'rule':<{width}}  markers")
    for name in failing:
        print(f"{name:<{width}}  {counts[name]}")
    print(f"{clean:<{width}}  0")

    if nets:
        print()
        print(f"worst ratios, one row a net at its first failing layer (of {len(nets)})")
        print(f"{'rule':<{width}}  {'ratio':>10}  {'limit':>9}  gates  location (um)")
        order = list(categories)
        first = [min(rows.values(), key=lambda row: order.index(row["rule"])) for rows in nets.values()]
        worst = sorted(first, key=lambda row: row["ratio"] / (row["limit"] or 1.0), reverse=True)
        for row in worst[:WORST_SHOWN]:
            limit = f"{row['limit']:.1f}" if row["limit"] is not None else "?"
            where = f"{row['location'][0]:.3f} {row['location'][1]:.3f}" if row["location"] else "?"
            print(f"{row['rule']:<{width}}  {row['ratio']:>10.3f}  {limit:>9}  {row['gates']:>5}  {where}")

    print()
    unaccepted = {name: counts[name] - accepted[name] for name in failing if counts[name] > accepted[name]}
    if unaccepted:
        print(f"antenna-strict: {total} markers in {len(failing)} of {len(counts)} rules ({', '.join(failing)}), "
              f"{sum(unaccepted.values())} of them not accepted (not an Ant.b rule, no ratio, or a ratio over "
              f"{ACCEPTED_RATIO:.0f})")
        return 1
    if total:
        print(f"antenna-strict: {total} markers in {len(failing)} of {len(counts)} rules ({', '.join(failing)}), "
              f"each an Ant.b ratio between {ACCEPTED_LIMIT:.0f} and {ACCEPTED_RATIO:.0f}, accepted as the "
              f"sign-off command's notes allow (signoff help closing, ihp-sg13g2); "
              f"{layers['gatpoly_drw']} gate polygons read")
        return 0
    print(f"antenna-strict: no markers in {len(counts)} rules, {layers['gatpoly_drw']} gate polygons read")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"antenna-strict: {error}")
        sys.exit(1)
