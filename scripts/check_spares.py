#!/usr/bin/env python3
# Spare cell check
import argparse
import glob
import math
import os
import re
import sys
from collections import Counter, defaultdict

from spare_map import SPARE, DefError, read_components, spares_of

STANDARD_CELL = re.compile(r".+_ASAP7_75t_(L|R|SL)$")
NOT_LOGIC = re.compile(r"(FILLER|DECAP|TAPCELL|TIE)")
UNITS = ["u_ring", "u_candgen", "u_validity", "u_result"]
MAP_HEADER = "name,type,master,x,y,cluster"
METRICS = {"manhattan": lambda dx, dy: abs(dx) + abs(dy), "euclidean": math.hypot}


def default_lefs():
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    return sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_28_*_1x_220121a.lef")))


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro and macro not in sizes:
                    sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise DefError("no cell size in the LEFs")
    return sizes


def read_map(path):
    with open(path) as text:
        lines = text.read().splitlines()
    if not lines or lines[0] != MAP_HEADER:
        raise DefError(f"{path} does not begin with {MAP_HEADER}")
    spares = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split(",")
        match = SPARE.match(fields[0])
        if len(fields) != 6 or not match or match.group(2) != fields[1] or match.group(1) != fields[5]:
            raise DefError(f"{path} line {number} is not a spare: {line!r}")
        spares.append((fields[0], fields[1], fields[2], float(fields[3]), float(fields[4]), fields[5]))
    return sorted(spares)


def same(first, second):
    if first is None or second is None:
        return False
    return (first[1:3] == second[1:3] and first[5] == second[5]
            and abs(first[3] - second[3]) + abs(first[4] - second[4]) < 0.001)


def centre(master, x, y, orient, sizes):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


# Search the buckets ring by ring, until no farther ring can hold a nearer cell.
# Either metric is at least the distance along x or along y alone.
def nearest(grid, step, x, y, measure):
    column, row = int(x // step), int(y // step)
    best = (float("inf"), None)
    ring = 0
    while best[0] > (ring - 1) * step:
        for i in range(column - ring, column + ring + 1):
            for j in range(row - ring, row + ring + 1):
                if max(abs(i - column), abs(j - row)) != ring:
                    continue
                for name, cx, cy in grid.get((i, j), ()):
                    best = min(best, (measure(x - cx, y - cy), name))
        ring += 1
    return best


def main():
    parser = argparse.ArgumentParser(description="spare cells of a final DEF")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--map", help="spare map to check against the DEF")
    parser.add_argument("--types", nargs="+", required=True, help="planned spare types, as named in the instances")
    parser.add_argument("--max-distance", type=float, required=True, metavar="UM")
    parser.add_argument("--metric", choices=sorted(METRICS), default="manhattan")
    parser.add_argument("--max-distance-control", type=float, required=True, metavar="UM")
    parser.add_argument("--min-share", type=float, metavar="PERCENT", help="least spare area, in percent of the logic")
    parser.add_argument("--max-share", type=float, metavar="PERCENT")
    parser.add_argument("--units", nargs="+", default=UNITS, help="control units, as instance prefixes")
    parser.add_argument("--lef", nargs="+", default=None)
    args = parser.parse_args()

    # Read the layout, the cell sizes and the map
    faults = []
    print(f"check_spares: reading {args.def_file}", flush=True)
    try:
        sizes = read_sizes(args.lef or default_lefs())
        units, components = read_components(args.def_file)
        placed = spares_of(components, units)
        spares = read_map(args.map) if args.map else placed
    except (OSError, ValueError, IndexError, DefError) as error:
        print(f"check_spares: FAIL, input not read: {error}")
        return 1
    print(f"check_spares: {len(components)} components, {len(placed)} spares in the DEF")
    if args.map:
        print(f"check_spares: {len(spares)} spares in {args.map}")
        mapped = {spare[0]: spare for spare in spares}
        in_def = {spare[0]: spare for spare in placed}
        differ = sorted(name for name in set(mapped) | set(in_def)
                        if not same(mapped.get(name), in_def.get(name)))
        if differ:
            faults.append(f"the map and the DEF differ on {len(differ)} spares, first {differ[0]}")
    if not spares:
        print("check_spares: FAIL, no spare cell")
        return 1

    # Count the spares by type and cluster
    types = Counter(spare[1] for spare in spares)
    masters = {spare[1]: spare[2] for spare in spares}
    clusters = defaultdict(set)
    for spare in spares:
        clusters[spare[5]].add(spare[1])
    print(f"check_spares: {len(spares)} spares in {len(clusters)} clusters")
    for kind in sorted(set(types) | set(args.types)):
        planned = "" if kind in args.types else ", not planned"
        print(f"  {kind:8} {types[kind]:6d}  {masters.get(kind, '-')}{planned}")
    for kind in args.types:
        short = sorted(cluster for cluster, kinds in clusters.items() if kind not in kinds)
        if not types[kind]:
            faults.append(f"planned type {kind} is missing")
        elif short:
            faults.append(f"planned type {kind} is missing from {len(short)} clusters, first {short[0]}")

    # Sum the areas
    logic = [(name, master, place) for name, master, place in components
             if STANDARD_CELL.match(master) and not NOT_LOGIC.match(master) and not SPARE.match(name)]
    unsized = sorted({master for _, master, _ in logic} - set(sizes)
                     | {spare[2] for spare in spares} - set(sizes))
    if unsized:
        print(f"check_spares: FAIL, no LEF size for {len(unsized)} masters, first {unsized[0]}")
        return 1
    spare_area = sum(sizes[spare[2]][0] * sizes[spare[2]][1] for spare in spares)
    logic_area = sum(sizes[master][0] * sizes[master][1] for _, master, _ in logic)
    share = 100 * spare_area / logic_area if logic_area else float("inf")
    print(f"check_spares: spare area {spare_area:.1f} um2, {share:.2f}% of {logic_area:.1f} um2 in"
          f" {len(logic)} logic cells")
    if args.min_share is not None and share < args.min_share:
        faults.append(f"spare area is {share:.2f}% of the logic, under {args.min_share:g}%")
    if args.max_share is not None and share > args.max_share:
        faults.append(f"spare area is {share:.2f}% of the logic, over {args.max_share:g}%")

    # Sort the spare cells into buckets of 10 um
    by_name = {name: place for name, _, place in components}
    step = 10.0
    grid = {}
    for name, kind, master, x, y, cluster in spares:
        place = by_name.get(name)
        x, y = centre(master, x, y, place[3] if place else "N", sizes)
        grid.setdefault((int(x // step), int(y // step)), []).append((name, x, y))

    # Measure each logic cell to the nearest spare cell
    measure = METRICS[args.metric]
    worst = {"all": (0.0, None, None)}
    worst.update((unit, (0.0, None, None)) for unit in args.units)
    counts = dict.fromkeys(worst, 0)
    unplaced = 0
    for name, master, place in logic:
        if place is None:
            unplaced += 1
            continue
        x, y = centre(master, place[1] / units, place[2] / units, place[3], sizes)
        distance, spare = nearest(grid, step, x, y, measure)
        for key in ["all"] + [unit for unit in args.units if name.startswith(unit + ".")]:
            counts[key] += 1
            if distance > worst[key][0]:
                worst[key] = (distance, name, spare)
    if unplaced:
        faults.append(f"{unplaced} logic cells are not placed")

    # Report the distances
    print(f"check_spares: largest {args.metric} distance from a logic cell to the nearest spare cell")
    for key, (distance, name, spare) in worst.items():
        limit = args.max_distance if key == "all" else args.max_distance_control
        print(f"  {key:11} {counts[key]:6d} cells {distance:6.1f} um (at most {limit:g})  {name} to {spare}")
        if not counts[key]:
            faults.append(f"no placed logic cell named {key}.*")
        elif distance > limit:
            faults.append(f"{name} stands {distance:.1f} um from {spare}, over {limit:g} um")

    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"check_spares: FAIL, {len(faults)} faults")
        return 1
    print("check_spares: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
