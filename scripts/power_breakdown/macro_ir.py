#!/usr/bin/env python3
"""Worst static IR drop at each SRAM macro's supply pins in a sign-off run."""
import csv
import re
import sys
from pathlib import Path

MACROS = 16


def fail(message):
    print(f"FAIL macro_ir: {message}")
    sys.exit(1)


def supply_voltage(log):
    if not log.is_file():
        fail(f"{log} not found")
    for line in log.read_text().splitlines():
        found = re.match(r"Supply voltage\s*:\s*([0-9.eE+-]+) V$", line)
        if found:
            return float(found.group(1))
    fail(f"{log} gives no supply voltage")


def macro_voltages(table):
    if not table.is_file():
        fail(f"{table} not found")
    voltages = {}
    with table.open() as handle:
        rows = csv.reader(handle)
        if next(rows, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{table} has an unknown header")
        for number, row in enumerate(rows, start=2):
            if len(row) != 6:
                fail(f"{table} line {number}: unparsed: {','.join(row)}")
            # A macro's supply pin has one row, or one for each of its nodes
            name = re.match(r"(.*\.u_macro)(_\d+)?$", row[0].replace("\\", ""))
            if not name:
                continue
            try:
                voltage = float(row[5])
            except ValueError:
                fail(f"{table} line {number}: unparsed voltage {row[5]}")
            voltages.setdefault(name.group(1), []).append(voltage)
    if len(voltages) != MACROS:
        fail(f"{table} holds {len(voltages)} macros, not {MACROS}")
    return voltages


run = Path(sys.argv[1]) if len(sys.argv) == 2 else fail("usage: macro_ir.py RUN_FOLDER")
supply = supply_voltage(run / "ir" / "VDD.log")
power = macro_voltages(run / "ir" / "VDD.voltage.csv")
ground = macro_voltages(run / "ir" / "VSS.voltage.csv")
if set(power) != set(ground):
    fail("VDD and VSS name different macros")

print(f"{'macro':48} {'VDD drop mV':>12} {'VSS rise mV':>12} {'VDD %':>7} {'VSS %':>7}")
for name in sorted(power):
    drop = (supply - min(power[name])) * 1000
    rise = max(ground[name]) * 1000
    print(f"{name:48} {drop:12.2f} {rise:12.2f} {drop / supply / 10:7.2f} {rise / supply / 10:7.2f}")
print(f"PASS macro_ir: {MACROS} macros at {supply:.2f} V")
