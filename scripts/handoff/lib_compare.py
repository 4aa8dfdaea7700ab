#!/usr/bin/env python3
"""Port timing of two Liberty views of the block, arc by arc.

usage: lib_compare.py BEFORE.lib AFTER.lib
Each timing table is keyed by pin, related pin, timing type, table name and
place in the table, so the order in which the views were written does not
matter. Prints the arcs that moved by 0.05 ps or more and the largest move.
"""
import re
import sys


def tables(path):
    found = {}
    stack = []
    pin = related = kind = None
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r'(\w+)\s*\(\s*"?([^"()]*)"?\s*\)\s*\{|(\w+)\s*:\s*"?([^";]*)"?\s*;|\}|values\s*\(([^)]*)\)', text):
        if match.group(1):
            stack.append(match.group(1))
            if match.group(1) in ("pin", "bus"):
                pin = match.group(2)
            if match.group(1) == "timing":
                related = kind = None
        elif match.group(3):
            if match.group(3) == "related_pin":
                related = match.group(4)
            elif match.group(3) == "timing_type":
                kind = match.group(4)
        elif match.group(5) is not None:
            numbers = [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", match.group(5))]
            key = (pin, related, kind, stack[-1])
            found.setdefault(key, []).append(numbers)
        else:
            if not stack:
                sys.exit(f"FAIL lib_compare: unbalanced braces in {path}")
            stack.pop()
    if not found:
        sys.exit(f"FAIL lib_compare: no timing table in {path}")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    before, after = tables(sys.argv[1]), tables(sys.argv[2])
    if set(before) != set(after):
        print(f"arcs in one view only: {sorted(set(before) ^ set(after))[:10]}")
    moved = []
    for key in sorted(set(before) & set(after)):
        old = [value for table in before[key] for value in table]
        new = [value for table in after[key] for value in table]
        if len(old) != len(new):
            moved.append((float("inf"), key))
            continue
        largest = max((abs(a - b) for a, b in zip(old, new)), default=0.0)
        if largest >= 0.05:
            moved.append((largest, key))
    print(f"{len(before)} tables compared, {len(moved)} moved by 0.05 ps or more")
    for largest, (pin, related, kind, table) in sorted(moved, reverse=True)[:20]:
        print(f"  {largest:8.2f} ps  {pin} against {related} ({kind}, {table})")


main()
