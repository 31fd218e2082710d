#!/usr/bin/env python3
# Spare cell map
import re
import sys

SPARE = re.compile(r"spare_(c\d+)_(\w+)_(\d+)$")
ONE_WORD = {"SOURCE", "WEIGHT", "EEQMASTER", "REGION", "MASKSHIFT"}


class DefError(Exception):
    pass


def parse_component(number, words):
    if len(words) < 3 or words[0] != "-":
        raise DefError(f"line {number}: component not understood: {' '.join(words)[:80]}")
    name, master = words[1].replace("\\", ""), words[2]
    place = None
    index = 3
    while index < len(words):
        keyword = words[index + 1] if words[index] == "+" and index + 1 < len(words) else None
        if keyword in ("PLACED", "FIXED", "COVER"):
            point = words[index + 2:index + 7]
            if len(point) != 5 or point[0] != "(" or point[3] != ")":
                raise DefError(f"line {number}: location of {name} not understood")
            place = (keyword, int(point[1]), int(point[2]), point[4])
            index += 7
        elif keyword == "UNPLACED":
            index += 2
        elif keyword in ONE_WORD:
            index += 3
        elif keyword == "PROPERTY":
            index += 4
        elif keyword == "HALO":
            index += 7 if words[index + 2] == "SOFT" else 6
        elif keyword == "ROUTEHALO":
            index += 5
        else:
            raise DefError(f"line {number}: '{' '.join(words[index:index + 2])}' of {name} not understood")
    return name, master, place


def read_components(path):
    """Read UNITS and COMPONENTS of a DEF, stopping at END COMPONENTS."""
    units = None
    components = []
    with open(path) as text:
        lines = enumerate(text, 1)
        for number, line in lines:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            if not words or words[0] != "COMPONENTS":
                continue
            if units is None:
                raise DefError("no UNITS DISTANCE MICRONS before COMPONENTS")
            statement = []
            for number, line in lines:
                words = line.split()
                if words[:2] == ["END", "COMPONENTS"]:
                    if statement:
                        raise DefError(f"line {number}: component not closed")
                    return units, components
                if not statement:
                    start = number
                statement += words
                if statement and statement[-1] == ";":
                    components.append(parse_component(start, statement[:-1]))
                    statement = []
                elif statement and statement[-1].endswith(";"):
                    statement[-1] = statement[-1][:-1]
                    components.append(parse_component(start, statement))
                    statement = []
            raise DefError("end of file inside COMPONENTS")
    raise DefError("no COMPONENTS section")


def spares_of(components, units):
    spares = []
    for name, master, place in components:
        match = SPARE.match(name)
        if not match:
            continue
        if place is None:
            raise DefError(f"{name} is not placed")
        cluster, kind, _ = match.groups()
        spares.append((name, kind, master, place[1] / units, place[2] / units, cluster))
    return sorted(spares)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: spare_map.py DEF MAP.csv")
    def_path, map_path = sys.argv[1:]

    # Read the spares
    print(f"spare_map: reading {def_path}", flush=True)
    try:
        units, components = read_components(def_path)
        spares = spares_of(components, units)
    except (OSError, ValueError, IndexError, DefError) as error:
        print(f"spare_map: FAIL, {def_path} not read: {error}")
        return 1
    if not spares:
        print(f"spare_map: FAIL, no spare cell among the {len(components)} components of {def_path}")
        return 1

    # Write one line a spare
    with open(map_path, "w") as out:
        out.write("name,type,master,x,y,cluster\n")
        for name, kind, master, x, y, cluster in spares:
            out.write(f"{name},{kind},{master},{x:.4f},{y:.4f},{cluster}\n")
    clusters = {spare[5] for spare in spares}
    print(f"spare_map: {len(spares)} spares in {len(clusters)} clusters written to {map_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
