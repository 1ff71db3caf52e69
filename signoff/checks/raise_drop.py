#!/usr/bin/env python3
"""Copy of a sign-off report with a larger static IR drop on every rail, for the ir-share fault run."""

import json
import sys

source, target, percent = sys.argv[1], sys.argv[2], float(sys.argv[3])

# An absent report gives a bare copy, so the fault run still has its one raised figure
try:
    with open(source) as stream:
        report = json.load(stream)
except OSError:
    report = {"figures": {}, "checks": {}}

report["figures"]["ir_drop_pct"] = percent
ir = report["checks"].setdefault("ir", {"status": "pass", "items": [], "figures": {}, "notes": []})
rails = [item for item in ir["items"] if item["name"].startswith("drop/")]
if not rails:
    rails = [{"name": "drop/VDD", "status": "pass"}]
    ir["items"] += rails
for item in rails:
    item["text"] = f"{percent:.5g} % (at most 3), raised for the fault run"

with open(target, "w") as stream:
    json.dump(report, stream, indent=1)
