#!/usr/bin/env python3
# Unit centroids of a placed DEF

import re
import sys

UNITS = ["u_result", "u_candgen", "u_align", "u_hash", "u_source", "u_window", "u_writer",
         "u_ring", "u_validity", "g_lane[0]", "g_lane[1]", "g_lane[2]"]
LANE = re.compile(r"(g_lane\[\d+\])\.")


def main(path):
    print(f"unit_centroids: reading {path}", flush=True)
    units = {unit: [0.0, 0.0, 0] for unit in UNITS}
    scale = None
    in_components = False
    with open(path) as text:
        for line in text:
            if scale is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    scale = float(match.group(1))
                continue
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components or not line.lstrip().startswith("-"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            unit = next((unit for unit in UNITS if name.startswith(unit + ".")), None)
            lane = LANE.match(name)
            if lane and not unit:
                unit = lane.group(1)
                units.setdefault(unit, [0.0, 0.0, 0])
            if unit:
                units[unit][0] += int(match.group(2)) / scale
                units[unit][1] += int(match.group(3)) / scale
                units[unit][2] += 1
    if scale is None or not in_components:
        print("unit_centroids: FAIL no units or components in the DEF")
        return 1
    for unit, (x, y, count) in units.items():
        if not count:
            print(f"unit_centroids: FAIL no cell of {unit}")
            return 1
        print(f"  {unit:<10} {count:6d} cells  centroid {x / count:6.1f} {y / count:6.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
