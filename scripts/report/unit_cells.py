#!/usr/bin/env python3
"""Cell count and area by unit from a hierarchical Yosys statistics report.

Reads the report that scripts/report/unit_cells.sh makes, sums each unit with its submodules, and prints one row per
unit that the top instantiates. Fails when a module section or a submodule it names cannot be read.
"""
import re
import sys


def unit_name(module):
    parts = [part for part in module.split("\\") if part and not part.startswith("$") and "=" not in part]
    return parts[0] if parts else module


def parse(path):
    modules = {}
    current = None
    in_subs = False
    with open(path) as report:
        for line in report:
            header = re.match(r"^=== (.+) ===$", line.strip())
            if header:
                current = header.group(1)
                if current == "design hierarchy":
                    current = None
                    continue
                modules[current] = {"cells": None, "area": 0.0, "subs": {}}
                in_subs = False
                continue
            if current is None:
                continue
            fields = line.split()
            if len(fields) >= 3 and fields[2] == "cells" and modules[current]["cells"] is None:
                modules[current]["cells"] = int(fields[0])
                modules[current]["area"] = 0.0 if fields[1] == "-" else float(fields[1])
            elif len(fields) >= 3 and fields[2] == "submodules":
                in_subs = True
            elif in_subs and len(fields) >= 3 and fields[1] == "-":
                modules[current]["subs"][fields[2]] = int(fields[0])
            elif in_subs and not fields:
                in_subs = False
    return modules


def totals(modules, name, memo):
    if name in memo:
        return memo[name]
    if name not in modules or modules[name]["cells"] is None:
        raise SystemExit(f"unit_cells: no statistics for module {name}")
    cells = modules[name]["cells"]
    area = modules[name]["area"]
    for sub, count in modules[name]["subs"].items():
        sub_cells, sub_area = totals(modules, sub, memo)
        cells += count * sub_cells
        area += count * sub_area
    memo[name] = (cells, area)
    return memo[name]


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: unit_cells.py SYNTH_STAT")
    modules = parse(sys.argv[1])
    top = "rampion_ctx"
    if top not in modules:
        raise SystemExit("unit_cells: no section for the top")
    memo = {}
    rows = []
    for sub, count in modules[top]["subs"].items():
        cells, area = totals(modules, sub, memo)
        rows.append((unit_name(sub), count, count * cells, count * area))
    rows.sort(key=lambda row: -row[2])
    total_cells, total_area = totals(modules, top, memo)
    print(f"{'Unit':24} {'Instances':>9} {'Cells':>8} {'Area (um2)':>11}  (area includes SRAM macros)")
    for name, count, cells, area in rows:
        print(f"{name:24} {count:9d} {cells:8d} {area:11.1f}")
    print(f"{'top-level glue':24} {1:9d} {modules[top]['cells']:8d} {modules[top]['area']:11.1f}")
    print(f"{'total':24} {'':9} {total_cells:8d} {total_area:11.1f}")
    print(f"FIGURE hierarchical_cells {total_cells}")


if __name__ == "__main__":
    main()
