#!/usr/bin/env python3
# Proof of the ECO netlist against the baseline, cell by cell

import argparse
import re
import sys

from banned_cells import cells_of

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def say(text):
    print(f"prove: {text}", flush=True)


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    instances = {}
    for statement in text.split(";"):
        found = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not found or found.group(1) in KEYWORDS:
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", found.group(3))}
        instances[found.group(2)] = (found.group(1), pins)
    return instances


def flavour_free(cell_name):
    return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", cell_name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="baseline netlist")
    parser.add_argument("--eco", required=True, help="ECO netlist")
    parser.add_argument("--replacements", required=True)
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    # Read the cells and both netlists
    cells = {}
    for path in args.liberty:
        for cell in cells_of(path):
            cells[cell.name] = cell
    replacements = {}
    with open(args.replacements) as stream:
        next(stream)
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            replacements[fields[0]] = fields
    base = read_netlist(args.base)
    eco = read_netlist(args.eco)
    say(f"{len(base)} instances in {args.base}, {len(eco)} in {args.eco}")

    def is_buffer(name):
        cell = cells.get(name)
        return cell is not None and len(cell.inputs) == 1 and cell.table == (0, 1)

    # Take buffers that only one side has as wires
    def aliases(own, other):
        found = {}
        for name, (cell, pins) in own.items():
            if name not in other and is_buffer(cell):
                found[pins[cells[cell].output]] = pins[cells[cell].inputs[0]]
        return found

    base_alias = aliases(base, eco)
    eco_alias = aliases(eco, base)

    def canonical(net, alias):
        seen = set()
        while net in alias and net not in seen:
            seen.add(net)
            net = alias[net]
        return net

    inner_by_net = {}
    for name, (cell, pins) in eco.items():
        if name not in base and not is_buffer(cell) and cell in cells:
            inner_by_net[canonical(pins[cells[cell].output], eco_alias)] = name
    used_inner = set()
    counts = {"same": 0, "swap": 0, "split": 0, "resize": 0}
    faults = []

    def nets_of(pins, cell, alias):
        return {pin: canonical(pins.get(pin, ""), alias) for pin in cell.inputs + [cell.output]}

    # Check every baseline instance
    for name, (cell_name, pins) in base.items():
        if name not in eco:
            if is_buffer(cell_name):
                continue
            faults.append(f"{name} ({cell_name}) is gone")
            continue
        eco_name, eco_pins = eco[name]
        if cell_name not in cells or eco_name not in cells:
            # Without a function, accept only another Vt of the same cell on
            # the same nets, buffers taken as wires
            same_nets = ({pin: canonical(net, base_alias) for pin, net in pins.items()}
                         == {pin: canonical(net, eco_alias) for pin, net in eco_pins.items()})
            if (cell_name, pins) == (eco_name, eco_pins):
                counts["same"] += 1
            elif same_nets and flavour_free(cell_name) == flavour_free(eco_name):
                counts["resize"] += 1
            else:
                faults.append(f"{name} ({cell_name}) changed, and Liberty has no function for it")
            continue
        old, new = cells[cell_name], cells[eco_name]
        old_nets = nets_of(pins, old, base_alias)
        kind = replacements.get(cell_name, [None, None])[1]
        if kind == "split":
            # Evaluate the pair on every value of the nets that the banned cell reads
            outer = new
            outer_nets = nets_of(eco_pins, outer, eco_alias)
            links = [pin for pin in outer.inputs if outer_nets[pin] in inner_by_net]
            planned = cells.get(replacements[cell_name][2])
            same_kind = (planned is not None and planned.inputs == outer.inputs
                         and planned.table == outer.table)
            if not same_kind or len(links) != 1:
                faults.append(f"{name}: no split of {cell_name} into {replacements[cell_name][2]}")
                continue
            inner_name = inner_by_net[outer_nets[links[0]]]
            used_inner.add(inner_name)
            inner = cells[eco[inner_name][0]]
            inner_nets = nets_of(eco[inner_name][1], inner, eco_alias)
            support = sorted({old_nets[pin] for pin in old.inputs})
            equal = outer_nets[outer.output] == old_nets[old.output]
            for row in range(1 << len(support)):
                if not equal:
                    break
                values = {net: row >> i & 1 for i, net in enumerate(support)}
                expected = old.table[sum(values[old_nets[p]] << i for i, p in enumerate(old.inputs))]
                if any(inner_nets[p] not in values for p in inner.inputs):
                    equal = False
                    break
                values[outer_nets[links[0]]] = inner.table[
                    sum(values[inner_nets[p]] << i for i, p in enumerate(inner.inputs))]
                if any(outer_nets[p] not in values for p in outer.inputs):
                    equal = False
                    break
                got = outer.table[sum(values[outer_nets[p]] << i for i, p in enumerate(outer.inputs))]
                equal = got == expected
            if equal:
                counts["split"] += 1
            else:
                faults.append(f"{name}: {inner.name} into {outer.name} differs from {cell_name}")
            continue
        # Compare the two cells on every value of the nets that either reads
        new_nets = nets_of(eco_pins, new, eco_alias)
        support = sorted({old_nets[p] for p in old.inputs} | {new_nets[p] for p in new.inputs})
        equal = old_nets[old.output] == new_nets[new.output] and len(support) <= 16
        for row in range(1 << len(support)) if equal else []:
            values = {net: row >> i & 1 for i, net in enumerate(support)}
            if (old.table[sum(values[old_nets[p]] << i for i, p in enumerate(old.inputs))]
                    != new.table[sum(values[new_nets[p]] << i for i, p in enumerate(new.inputs))]):
                equal = False
                break
        if not equal:
            faults.append(f"{name}: {cell_name} to {eco_name} changes its function or its nets")
        elif cell_name == eco_name and old_nets == new_nets:
            counts["same"] += 1
        elif kind == "swap":
            counts["swap"] += 1
        else:
            counts["resize"] += 1

    # Every added cell must be an inner cell of a split or a buffer
    for name, (cell_name, pins) in eco.items():
        if name not in base and name not in used_inner and not is_buffer(cell_name):
            faults.append(f"{name} ({cell_name}) was added and is not proved")

    for fault in faults[:20]:
        say(fault)
    say(f"{counts['same']} cells unchanged, {counts['swap']} swapped, {counts['split']} split,"
        f" {counts['resize']} resized or with pins swapped, {len(base_alias) + len(eco_alias)} buffers taken as wires")
    if faults:
        say(f"FAIL: {len(faults)} cells not proved")
        sys.exit(1)
    say("PASS: the ECO netlist computes what the baseline computes, cell by cell")


if __name__ == "__main__":
    main()
