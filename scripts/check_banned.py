#!/usr/bin/env python3
# Banned cells in a netlist

import re
import sys
from collections import Counter

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_banned.py NETLIST BANNED_LIST")
    netlist, listing = sys.argv[1:]

    # Read the banned list
    with open(listing) as stream:
        banned = {line.strip() for line in stream if line.strip() and not line.startswith("#")}
    if not banned:
        sys.exit(f"check_banned: {listing} names no cell")
    print(f"check_banned: {len(banned)} banned cells in {listing}")

    # Count the instances of each cell
    with open(netlist) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    cells = Counter()
    for statement in text.split(";"):
        found = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if found and found.group(1) not in KEYWORDS:
            cells[found.group(1)] += 1
    if not cells:
        sys.exit(f"check_banned: no instance in {netlist}")
    print(f"check_banned: {sum(cells.values())} instances in {netlist}")

    # Report every banned cell in use
    hits = {cell: count for cell, count in cells.items() if cell in banned}
    for cell in sorted(hits):
        print(f"check_banned: {hits[cell]:6d} {cell}")
    total = sum(hits.values())
    print(f"check_banned: {total} banned instances")
    if total:
        print("check_banned: FAIL")
        sys.exit(1)
    print("check_banned: PASS")


if __name__ == "__main__":
    main()
