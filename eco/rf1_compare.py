#!/usr/bin/env python3
"""Clock arrivals and worst slacks of the ECO's database against its start.

usage: rf1_compare.py BEFORE_ARRIVALS AFTER_ARRIVALS BEFORE_REPORT AFTER_REPORT
The arrival files come from rf1_arrivals.tcl, the reports are sign-off's
report.json of each database.
"""
import csv
import json
import sys


def arrivals(path):
    table = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            table[(row["clock"], row["pin"], row["corner"])] = float(row["arrival_ps"])
    if not table:
        sys.exit(f"rf1_compare: no arrivals in {path}")
    return table


def slacks(path):
    with open(path) as handle:
        figures = json.load(handle)["figures"]
    found = {name: value for name, value in figures.items()
             if name.startswith(("setup_slack_", "hold_slack_")) and name.count("_") == 4}
    if len(found) != 12:
        sys.exit(f"rf1_compare: {path} has {len(found)} of 12 slack figures")
    return found


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    before, after = arrivals(sys.argv[1]), arrivals(sys.argv[2])
    missing = sorted(set(before) ^ set(after))
    print(f"clock pins compared: {len(set(before) & set(after)) // 2}, in one file only: {len(missing)}")
    groups = {}
    for key in sorted(set(before) & set(after)):
        clock, _, corner = key
        groups.setdefault((clock, corner), []).append(after[key] - before[key])
    print("clock      corner  pins   moved  mean(ps)  largest(ps)")
    for (clock, corner), deltas in sorted(groups.items()):
        moved = sum(1 for delta in deltas if abs(delta) >= 0.05)
        largest = max(deltas, key=abs)
        print(f"{clock:10s} {corner:6s} {len(deltas):6d} {moved:6d} {sum(deltas) / len(deltas):9.3f} {largest:12.3f}")
    old, new = slacks(sys.argv[3]), slacks(sys.argv[4])
    print("slack (ps)                 before     after    change")
    for name in sorted(old):
        print(f"{name:24s} {old[name] * 1000:9.1f} {new[name] * 1000:9.1f} {(new[name] - old[name]) * 1000:9.1f}")


main()
