#!/usr/bin/env python3
"""Vt share and leakage by unit"""

import argparse
import glob
import gzip
import re
import sys
from collections import defaultdict

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


def fail(message):
    print(f"vt_leakage: {message}", file=sys.stderr)
    sys.exit(1)


# Read the mean leakage over the states of each cell, in pW
def read_leakage(paths):
    leakage = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end(): end if end > 0 else len(text)]
            values = [float(value) for value in
                      re.findall(r"leakage_power\s*\(\s*\)\s*\{\s*value\s*:\s*([-\d.eE+]+)", body)]
            if values:
                leakage[name] = sum(values) / len(values)
    if not leakage:
        fail("no leakage read from the Liberty files")
    return leakage


# Name the unit of an instance as synthesis counts it
def unit_of(name):
    levels = name.replace("\\", "").split(".")
    if len(levels) == 1:
        return "(top)"
    if levels[0].startswith("g_") and len(levels) > 2:
        return ".".join(levels[:2])
    return levels[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lib-dir", required=True)
    args = parser.parse_args()

    libs = [path for path in glob.glob(f"{args.lib_dir}/asap7sc7p5t_*_TT_nldm_*")
            if "FAKE" not in path and "_SRAM_" not in path]
    if not libs:
        fail(f"no typical Liberty in {args.lib_dir}")
    leakage = read_leakage(libs)
    print(f"vt_leakage: {len(leakage)} cells with leakage from {len(libs)} typical Liberty files")

    counts = defaultdict(lambda: defaultdict(int))
    power = defaultdict(float)
    premium = 0.0
    seen_end = False
    with open(args.def_file) as stream:
        inside = False
        for line in stream:
            if re.match(r"^COMPONENTS\s+\d+", line):
                inside = True
                continue
            if inside and line.startswith("END COMPONENTS"):
                seen_end = True
                break
            match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line) if inside else None
            if not match:
                continue
            name, master = match.groups()
            if re.match(r"^(TAPCELL|FILLER|FILLERxp|DECAP)", master):
                continue
            flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
            if not flavour:
                continue
            if master not in leakage:
                fail(f"no leakage for {master} of {name}")
            vt = FLAVOURS[flavour.group(1)]
            counts[unit_of(name)][vt] += 1
            counts["total"][vt] += 1
            power[vt] += leakage[master]
            if vt == "SLVT":
                twin = master[:-2] + "L"
                if twin not in leakage:
                    fail(f"no LVT twin {twin} of {master}")
                premium += leakage[master] - leakage[twin]
    if not seen_end:
        fail(f"no complete COMPONENTS section in {args.def_file}")

    print(f"{'unit':24s} {'LVT':>7s} {'RVT':>7s} {'SLVT':>7s} {'SLVT %':>7s}")
    for unit in sorted(counts, key=lambda key: (key == "total", key)):
        row = counts[unit]
        total = sum(row.values())
        share = 100.0 * row["SLVT"] / total if total else 0.0
        print(f"{unit:24s} {row['LVT']:7d} {row['RVT']:7d} {row['SLVT']:7d} {share:6.2f}%")
    total_power = sum(power.values())
    for vt in ("LVT", "RVT", "SLVT"):
        print(f"vt_leakage: {vt} leakage {power[vt] / 1e6:8.3f} uW at TT")
    print(f"vt_leakage: total leakage {total_power / 1e6:.3f} uW at TT; the SLVT cells leak "
          f"{premium / 1e6:.3f} uW more than their LVT twins would")


if __name__ == "__main__":
    main()
