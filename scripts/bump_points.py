#!/usr/bin/env python3
# Feed points of the bump grid

import argparse

# Each rail has a bump every 50 um, fixed to the die origin, and the
# signoff feeds a bump at three points 6 um apart along its M9 strap.
PITCH = 50.0
FIRST = {"VDD": (21.82, 9.32), "VSS": (34.32, 34.32)}
ALONG = (-6.0, 0.0, 6.0)


def points(rail, core_low, core_high):
    x0, y0 = FIRST[rail]
    found = []
    x = x0
    while x <= core_high:
        if x >= core_low:
            y = y0
            while y - 6.0 <= core_high:
                for step in ALONG:
                    if core_low <= y + step <= core_high:
                        found.append((x, y + step))
                y += PITCH
        x += PITCH
    return found


def main():
    parser = argparse.ArgumentParser(description="print the [power] sources of a square core")
    parser.add_argument("--core", nargs=2, type=float, required=True, metavar=("LOW", "HIGH"))
    args = parser.parse_args()
    for rail in ("VDD", "VSS"):
        found = points(rail, *args.core)
        text = ", ".join(f'["M9", {x:.2f}, {y:.2f}]' for x, y in found)
        print(f"sources.{rail} = [{text}]")


if __name__ == "__main__":
    main()
