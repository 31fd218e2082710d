#!/usr/bin/env python3
"""Cells, flip-flops, area and SLVT cells per unit of a flat netlist."""
import gzip
import re
import sys


def liberty_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            cell = None
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def unit_of(name):
    levels = name.split(".")
    if len(levels) == 1:
        return "(top)"
    if levels[0].startswith("g_") and len(levels) > 2:
        return ".".join(levels[:2])
    return levels[0]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: unit_cells.py NETLIST LIBERTY_LIST")
    netlist, liberty_list = sys.argv[1:]
    with open(liberty_list) as listing:
        paths = [line.strip() for line in listing if line.strip() and not line.startswith("#")]
    areas = liberty_areas(paths)
    print(f"unit_cells: {len(areas)} cells read from {len(paths)} Liberty files", file=sys.stderr)

    # Count instances by unit
    totals = {}
    missing = set()
    instance = re.compile(r"^\s+(\S+)\s+\\?([^\s(]+)\s*\($")
    with open(netlist) as text:
        for line in text:
            match = instance.match(line)
            if not match:
                continue
            cell, name = match.groups()
            if cell not in areas:
                missing.add(cell)
                continue
            row = totals.setdefault(unit_of(name), [0, 0, 0.0, 0])
            row[0] += 1
            row[1] += bool(re.match(r"(DFF|SDF)", cell))
            row[2] += areas[cell]
            row[3] += cell.endswith("_ASAP7_75t_SL")
    if missing:
        sys.exit(f"unit_cells: no Liberty area for {', '.join(sorted(missing))}")
    if not totals:
        sys.exit("unit_cells: no instances found")

    # Print the table
    print(f"{'unit':24} {'cells':>8} {'flops':>8} {'area_um2':>10} {'slvt':>7}")
    grand = [0, 0, 0.0, 0]
    for unit in sorted(totals):
        row = totals[unit]
        grand = [a + b for a, b in zip(grand, row)]
        print(f"{unit:24} {row[0]:8d} {row[1]:8d} {row[2]:10.1f} {row[3]:7d}")
    print(f"{'total':24} {grand[0]:8d} {grand[1]:8d} {grand[2]:10.1f} {grand[3]:7d}")


if __name__ == "__main__":
    main()
