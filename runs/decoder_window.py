#!/usr/bin/env python3
"""Summary of the decoder inputs' window from the tables of runs/decoder_window.tcl.

Usage: decoder_window.py SLOW_TABLE FAST_TABLE
"""
import csv
import sys


def load(path):
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        sys.exit(f"{path}: no rows")
    return {row["port"]: {key: float(row[key]) for key in ("port_arrival", "data_path", "required", "slack")}
            for row in rows}


def span(values):
    return f"{min(values):.1f} to {max(values):.1f}"


slow, fast = load(sys.argv[1]), load(sys.argv[2])
if set(slow) != set(fast):
    sys.exit("the two tables name different ports")
print(f"{len(slow)} decoder inputs")
for name, table, sign in (("slow, setup", slow, 1), ("fast, hold", fast, -1)):
    window = [row["required"] - row["port_arrival"] for row in table.values()]
    print(f"{name}: port arrival {span([row['port_arrival'] for row in table.values()])}, "
          f"required {span([row['required'] for row in table.values()])}, "
          f"window {span(window)}, data path {span([row['data_path'] for row in table.values()])}, "
          f"slack {span([row['slack'] for row in table.values()])}")
ratios = [slow[port]["data_path"] / fast[port]["data_path"] for port in slow]
print(f"data path slow over fast: {span(ratios)}, mean {sum(ratios) / len(ratios):.2f}")
both = sorted(slow, key=lambda port: slow[port]["slack"] + fast[port]["slack"])
for port in both[:5]:
    print(f"narrowest {port}: setup {slow[port]['slack']:.1f}, hold {fast[port]['slack']:.1f}")
