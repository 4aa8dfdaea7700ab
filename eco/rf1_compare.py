#!/usr/bin/env python3
"""Clock arrivals and worst paths of the ECO's database against its start.

usage: rf1_compare.py BEFORE_ARRIVALS AFTER_ARRIVALS BEFORE_REPORT AFTER_REPORT
The arrival files come from rf1_arrivals.tcl, the reports are sign-off's
report.json of the two databases.
"""
import csv
import json
import re
import sys


def fail(message):
    sys.exit(f"FAIL rf1_compare: {message}")


def arrivals(path):
    table = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            table[(row["clock"], row["pin"], row["corner"])] = float(row["arrival_ps"])
    if not table:
        fail(f"no arrivals in {path}")
    return table


def worst_paths(path):
    with open(path) as handle:
        items = json.load(handle)["checks"]["slack"]["items"]
    paths = {}
    for item in items:
        match = re.match(r"(-?[0-9.]+) ns \(at least 0\), (.*)$", item["text"])
        if match is None:
            fail(f"cannot read slack item {item['name']} of {path}: {item['text']}")
        paths[item["name"]] = (float(match.group(1)) * 1000, match.group(2))
    if not any(name.startswith("setup/") for name in paths):
        fail(f"{path} has no setup item")
    return paths


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    before, after = arrivals(sys.argv[1]), arrivals(sys.argv[2])
    common = set(before) & set(after)
    print(f"clock pins in both: {len(common)}, in one only: {len(set(before) ^ set(after))}")
    groups = {}
    for key in sorted(common):
        clock, _, corner = key
        groups.setdefault((clock, corner), []).append(after[key] - before[key])
    print(f"{'clock':10s} {'corner':6s} {'pins':>6s} {'moved':>6s} {'largest (ps)':>13s}")
    for (clock, corner), deltas in sorted(groups.items()):
        moved = sum(1 for delta in deltas if abs(delta) >= 0.05)
        print(f"{clock:10s} {corner:6s} {len(deltas):6d} {moved:6d} {max(deltas, key=abs):13.2f}")

    old, new = worst_paths(sys.argv[3]), worst_paths(sys.argv[4])
    print()
    print(f"{'check':24s} {'before (ps)':>11s} {'after (ps)':>10s} {'change':>7s}  path")
    for name in sorted(old):
        if name not in new:
            fail(f"{name} is missing from {sys.argv[4]}")
        (slack_old, path_old), (slack_new, path_new) = old[name], new[name]
        same = "same path" if path_old == path_new else f"was {path_old}"
        print(f"{name:24s} {slack_old:11.1f} {slack_new:10.1f} {slack_new - slack_old:7.1f}  {path_new} ({same})")


main()
