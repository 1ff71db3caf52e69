#!/usr/bin/env python3
"""Schedule figures of the top from the events that tb/schedule_probe.sv writes."""

import argparse
import sys

COLUMNS = [
    ("first_merge", "first merge into the patch's bank"),
    ("flat_start", "flatten starts (last merges and seam pairs in)"),
    ("flat_end", "flatten ends"),
    ("flush_start", "flush requested"),
    ("flush_end", "last flush beat of the four tiles"),
    ("last_clear", "last lookup, which clears its parent entry"),
    ("rec_first", "first record beat taken"),
    ("rec_last", "trailer's last beat taken"),
]


def read_events(path):
    first, flush_req, flush_last, rec_first, rec_last = [], [], [], [], []
    engine = {0: [], 1: []}
    with open(path) as handle:
        for line in handle:
            word = line.split()
            if not word:
                continue
            kind = word[0]
            if kind == "first":
                first.append(int(word[2]))
            elif kind in ("merge", "flat_start", "flat_end", "lookup"):
                engine[int(word[1])].append((kind, int(word[2])))
            elif kind == "flush_req":
                flush_req.append(int(word[1]))
            elif kind == "flush_last":
                flush_last.append(int(word[2]))
            elif kind == "rec_first":
                rec_first.append(int(word[1]))
            elif kind == "rec_last":
                rec_last.append(int(word[1]))
            else:
                sys.exit(f"{path}: unknown event '{line.strip()}'")
    return first, engine, flush_req, flush_last, rec_first, rec_last


def patch_rows(path):
    first, engine, flush_req, flush_last, rec_first, rec_last = read_events(path)
    patches = len(first)
    if not (len(flush_req) == len(rec_first) == len(rec_last) == patches and len(flush_last) == 4 * patches):
        sys.exit(f"{path}: {patches} patches in, but {len(flush_req)} flush requests, {len(flush_last)} flush ends, "
                 f"{len(rec_first)} record starts and {len(rec_last)} trailers")
    rows = []
    for bank in (0, 1):
        events = engine[bank]
        starts = [cycle for kind, cycle in events if kind == "flat_start"]
        ends = [cycle for kind, cycle in events if kind == "flat_end"]
        mine = list(range(bank, patches, 2))
        if len(starts) != len(mine) or len(ends) != len(mine):
            sys.exit(f"{path}: bank {bank} flattened {len(starts)} times for {len(mine)} patches")
        for k, patch in enumerate(mine):
            previous_end = ends[k - 1] if k else -1
            next_start = starts[k + 1] if k + 1 < len(starts) else float("inf")
            merges = [c for kind, c in events if kind == "merge" and previous_end < c <= starts[k]]
            lookups = [c for kind, c in events if kind == "lookup" and ends[k] < c < next_start]
            base = first[patch]
            row = {
                "patch": patch,
                "first_merge": min(merges) - base if merges else None,
                "flat_start": starts[k] - base,
                "flat_end": ends[k] - base,
                "flush_start": flush_req[patch] - base,
                "flush_end": max(flush_last[4 * patch:4 * patch + 4]) - base,
                "last_clear": max(lookups) - base if lookups else None,
                "rec_first": rec_first[patch] - base,
                "rec_last": rec_last[patch] - base,
            }
            rows.append(row)
    rows.sort(key=lambda row: row["patch"])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("events", nargs="+", help="event files, one per run")
    parser.add_argument("--skip", type=int, default=2, help="patches left out at the start")
    args = parser.parse_args()
    for path in args.events:
        rows = patch_rows(path)
        steady = rows[args.skip:]
        if not steady:
            sys.exit(f"{path}: no patch after the first {args.skip}")
        print(f"{path}: patches {args.skip} to {len(rows) - 1}, cycles after the patch's first beat")
        for key, meaning in COLUMNS:
            values = [row[key] for row in steady if row[key] is not None]
            if not values:
                print(f"  {key:12s} none")
                continue
            print(f"  {key:12s} {min(values):6d} to {max(values):6d}  {meaning}")


if __name__ == "__main__":
    main()
