#!/usr/bin/env python3
"""Netlist copy without one output port"""

import re
import sys


def main():
    top, port, source, target = sys.argv[1:5]
    text = open(source).read()

    # Take the port off the module header
    header = re.compile(r"(\bmodule\s+%s\s*\()(.*?)(\)\s*;)" % re.escape(top), re.S)
    found = header.search(text)
    if not found:
        sys.exit(f"drop_port: no module {top} in {source}")
    names = [name.strip() for name in found.group(2).split(",")]
    if port not in names:
        sys.exit(f"drop_port: {top} has no port {port}")
    kept = ", ".join(name for name in names if name != port)
    text = text[:found.start(2)] + kept + text[found.end(2):]

    # Keep its drivers on a plain wire
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port), re.M)
    text, count = declaration.subn(r"\1wire\2%s;" % port, text, count=1)
    if count != 1:
        sys.exit(f"drop_port: no output declaration of {port} in {source}")

    with open(target, "w") as out:
        out.write(text)
    print(f"drop_port: {target} is {source} without the output {port}")


if __name__ == "__main__":
    main()
