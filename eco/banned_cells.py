#!/usr/bin/env python3
# Banned cells of the kit update

import argparse
import gzip
import itertools
import re
import sys

# A cell is banned if it is the weakest variant of an AOI or OAI function
# whose pull-up or pull-down holds a series stack of this many transistors.
STACK_LIMIT = 3
VTS = ("LVT", "RVT", "SLVT")


def say(text):
    print(f"banned: {text}", flush=True)


# Liberty reader

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        name = token
        following = tokens[position + 1]
        if following == ":":
            # Some kit files leave out the semicolon after a simple attribute
            stack[-1].attrs[name] = tokens[position + 2].strip('"')
            position += 3
            if tokens[position] == ";":
                position += 1
            continue
        if following == "(":
            args = []
            position += 2
            while tokens[position] != ")":
                if tokens[position] != ",":
                    args.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < count and tokens[position] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attrs.setdefault(name, args)
                if position < count and tokens[position] == ";":
                    position += 1
            continue
        position += 1
    return root.groups[0]


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


# Boolean functions

def parse_function(text, pins):
    """Truth table of a Liberty function over the pins, bit i of a row for pin i"""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'()*&+|^01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        value = term()
        while peek() in ("+", "|", "^"):
            operator = take()
            right = term()
            left = value
            if operator == "^":
                value = lambda row, l=left, r=right: l(row) ^ r(row)
            else:
                value = lambda row, l=left, r=right: l(row) | r(row)
        return value

    def term():
        value = factor()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            right = factor()
            left = value
            value = lambda row, l=left, r=right: l(row) & r(row)
        return value

    def factor():
        token = take()
        if token == "!":
            inner = factor()
            value = lambda row, i=inner: 1 - i(row)
        elif token == "(":
            value = expression()
            take()
        elif token in ("0", "1"):
            value = lambda row, c=int(token): c
        else:
            index = pins.index(token)
            value = lambda row, i=index: (row >> i) & 1
        while peek() == "'":
            take()
            inner = value
            value = lambda row, i=inner: 1 - i(row)
        return value

    function = expression()
    return tuple(function(row) for row in range(1 << len(pins)))


def unateness(table, count):
    positive = negative = True
    for row in range(1 << count):
        for index in range(count):
            if row >> index & 1:
                continue
            low, high = table[row], table[row | 1 << index]
            if high < low:
                positive = False
            if high > low:
                negative = False
    return positive, negative


def primes_of(table, pins):
    """Minimal true points of a monotone function, as sets of pin names"""
    found = set()
    for row, value in enumerate(table):
        if value and all(not table[row & ~(1 << i)] for i in range(len(pins)) if row >> i & 1):
            found.add(frozenset(pins[i] for i in range(len(pins)) if row >> i & 1))
    return found


def transversals(sets, support):
    support = sorted(support)
    hits = []
    for size in range(1, len(support) + 1):
        for chosen in itertools.combinations(support, size):
            chosen = frozenset(chosen)
            if any(hit <= chosen for hit in hits):
                continue
            if all(chosen & member for member in sets):
                hits.append(chosen)
    return set(hits)


def components(sets, support):
    parent = {name: name for name in support}

    def root(name):
        while parent[name] != name:
            name = parent[name]
        return name

    for member in sets:
        first, *rest = sorted(member)
        for name in rest:
            parent[root(name)] = root(first)
    groups = {}
    for name in support:
        groups.setdefault(root(name), set()).add(name)
    return list(groups.values())


def read_once(primes):
    """Read-once formula of a monotone function given by its primes, or None"""
    support = set().union(*primes)
    if len(support) == 1:
        return ("v", next(iter(support)))
    parts = sorted(components(primes, support), key=sorted)
    if len(parts) > 1:
        children = []
        for part in parts:
            child = read_once({p for p in primes if p <= part})
            if child is None:
                return None
            children.append(child)
        return ("or", tuple(sorted(children, key=order)))
    implicates = transversals(primes, support)
    parts = sorted(components(implicates, support), key=sorted)
    if len(parts) > 1:
        children = []
        for part in parts:
            local = {c for c in implicates if c <= part}
            child = read_once(transversals(local, part))
            if child is None:
                return None
            children.append(child)
        return ("and", tuple(sorted(children, key=order)))
    return None


def key(tree):
    if tree[0] == "v":
        return "x"
    return tree[0] + "(" + ",".join(sorted(key(child) for child in tree[1])) + ")"


def text(tree):
    if tree[0] == "v":
        return tree[1]
    joiner = " & " if tree[0] == "and" else " | "
    return "(" + joiner.join(text(child) for child in tree[1]) + ")"


def order(tree):
    return (key(tree), text(tree))


def series_depth(tree, series):
    if tree[0] == "v":
        return 1
    depths = [series_depth(child, series) for child in tree[1]]
    return sum(depths) if tree[0] == series else max(depths)


def match(pattern, target):
    """Pin map from a cell's tree to an equal-keyed target tree"""
    if pattern[0] == "v":
        return {pattern[1]: target[1]}
    mapping = {}
    left = sorted(pattern[1], key=order)
    right = sorted(target[1], key=order)
    for one, other in zip(left, right):
        mapping.update(match(one, other))
    return mapping


def flatten(tree):
    if tree[0] == "v":
        return tree
    children = []
    for child in tree[1]:
        child = flatten(child)
        if child[0] == tree[0]:
            children.extend(child[1])
        else:
            children.append(child)
    if len(children) == 1:
        return children[0]
    return (tree[0], tuple(children))


def classify(inverting, tree):
    if tree[0] == "v":
        return "INV" if inverting else "BUF"
    levels = all(child[0] == "v" or all(grand[0] == "v" for grand in child[1]) for child in tree[1])
    if not levels:
        return "complex"
    if all(child[0] == "v" for child in tree[1]):
        plain = {"and": "NAND", "or": "NOR"} if inverting else {"and": "AND", "or": "OR"}
        return plain[tree[0]]
    mixed = {"or": "AOI", "and": "OAI"} if inverting else {"or": "AO", "and": "OA"}
    return mixed[tree[0]]


# Cells

class Cell:
    pass


# Drive resistance in kohm: the slope of delay over load from the third
# largest load of the table to the largest, at its middle input slew
def slope(table, template):
    rows = numbers(table.attrs["index_1"][0]) if "index_1" in table.attrs else template[0]
    loads = numbers(table.attrs["index_2"][0]) if "index_2" in table.attrs else template[1]
    values = [numbers(row) for row in table.attrs["values"]]
    row = values[len(rows) // 2]
    return (row[-1] - row[-3]) / (loads[-1] - loads[-3])


def cells_of(path):
    library = read_liberty(path)
    vt = next((vt for vt in VTS if f"_{vt}_" in library.args[0] + "_"), None)
    templates = {}
    for template in library.find("lu_table_template"):
        indices = [numbers(template.attrs[name][0]) if name in template.attrs else None
                   for name in ("index_1", "index_2")]
        templates[template.args[0]] = indices
    found = []
    for group in library.find("cell"):
        if group.find("ff") or group.find("latch") or group.find("statetable"):
            continue
        pins = group.find("pin")
        inputs = [pin.args[0] for pin in pins if pin.attrs.get("direction") == "input"]
        outputs = [pin for pin in pins if pin.attrs.get("direction") == "output"]
        if len(outputs) != 1 or "function" not in outputs[0].attrs or not inputs:
            continue
        output = outputs[0]
        cell = Cell()
        cell.name = group.args[0]
        cell.vt = vt
        cell.area = float(group.attrs.get("area", "0"))
        cell.inputs = sorted(inputs)
        cell.output = output.args[0]
        cell.function = output.attrs["function"]
        cell.table = parse_function(cell.function, cell.inputs)
        cell.max_cap = float(output.attrs.get("max_capacitance", "0"))
        rise, fall = [], []
        for timing in output.find("timing"):
            for table in timing.find("cell_rise"):
                rise.append(slope(table, templates.get(table.args[0], [None, None])))
            for table in timing.find("cell_fall"):
                fall.append(slope(table, templates.get(table.args[0], [None, None])))
        if not rise or not fall:
            continue
        cell.pull_up_kohm = max(rise)
        cell.pull_down_kohm = max(fall)
        cell.drive_kohm = max(cell.pull_up_kohm, cell.pull_down_kohm)
        positive, negative = unateness(cell.table, len(cell.inputs))
        cell.tree = None
        cell.kind = "other"
        cell.inverting = negative and not positive
        if positive != negative:
            monotone = tuple(1 - v for v in cell.table) if cell.inverting else cell.table
            primes = primes_of(monotone, cell.inputs)
            if primes and set().union(*primes) == set(cell.inputs):
                cell.tree = read_once(primes)
        if cell.tree is not None:
            cell.kind = classify(cell.inverting, cell.tree)
            cell.pull_down_stack = series_depth(cell.tree, "and")
            cell.pull_up_stack = series_depth(cell.tree, "or")
        # Read the drive suffix: xp33 is 0.33, x1p5 is 1.5
        suffix = re.search(r"x(p?)(\d+)(?:p(\d+))?$", cell.name.split("_")[0])
        cell.suffix = None
        if suffix:
            whole, fraction = ("0", suffix.group(2)) if suffix.group(1) else (suffix.group(2), suffix.group(3) or "0")
            cell.suffix = float(f"{whole}.{fraction}")
        found.append(cell)
    return found


# Replacements

def splits(tree):
    """(inner tree, outer tree with the inner one as pin h) for each way to cut a tree"""
    found = []

    def walk(node, rebuild):
        if node[0] == "v":
            return
        children = node[1]
        for size in range(2, len(children) + 1):
            for chosen in itertools.combinations(range(len(children)), size):
                inner = node if size == len(children) else (node[0], tuple(children[i] for i in chosen))
                rest = tuple(children[i] for i in range(len(children)) if i not in chosen)
                replaced = ("v", "h") if not rest else (node[0], rest + (("v", "h"),))
                found.append((inner, flatten(rebuild(replaced))))
        for index, child in enumerate(children):
            def deeper(replacement, index=index, node=node, rebuild=rebuild):
                changed = list(node[1])
                changed[index] = replacement
                return rebuild((node[0], tuple(changed)))
            walk(child, deeper)

    walk(tree, lambda replaced: replaced)
    return found


def prove(banned, outer, outer_map, inner, inner_map):
    """Compare the two-cell circuit with the banned cell's Liberty function on every row"""
    for row in range(1 << len(banned.inputs)):
        values = {pin: row >> i & 1 for i, pin in enumerate(banned.inputs)}
        inner_row = sum(values[inner_map[pin]] << i for i, pin in enumerate(inner.inputs))
        h = inner.table[inner_row]
        outer_row = sum((h if outer_map[pin] == "h" else values[outer_map[pin]]) << i
                        for i, pin in enumerate(outer.inputs))
        if outer.table[outer_row] != banned.table[row]:
            return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder for the lists")
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    # Read the kit
    cells = []
    for path in sorted(args.liberty):
        found = cells_of(path)
        say(f"{len(found)} combinational cells in {path.split('/')[-1]}")
        cells.extend(found)
    cells = [cell for cell in cells if cell.vt in VTS]
    if not cells:
        sys.exit("banned: no cell of the Vts " + ", ".join(VTS))

    # Group the variants of each function by Vt
    groups = {}
    for cell in cells:
        groups.setdefault((cell.vt, tuple(cell.inputs), cell.table), []).append(cell)

    # Ban the weakest variant of each AOI and OAI function with a tall stack
    banned = {}
    rows = []
    for (vt, inputs, table), variants in sorted(groups.items(), key=lambda item: item[1][0].name):
        first = variants[0]
        if first.kind not in ("AOI", "OAI"):
            continue
        stack = max(first.pull_up_stack, first.pull_down_stack)
        weakest = max(variants, key=lambda cell: cell.drive_kohm)
        agree = (weakest.suffix is not None
                 and all(other.suffix is not None and other.suffix > weakest.suffix
                         and other.max_cap >= weakest.max_cap
                         for other in variants if other is not weakest))
        for cell in sorted(variants, key=lambda cell: -cell.drive_kohm):
            rule = stack >= STACK_LIMIT and cell is weakest
            if rule:
                banned[cell.name] = cell
            rows.append([cell.name, vt, first.kind, text(first.tree), str(first.pull_up_stack),
                         str(first.pull_down_stack), f"{cell.drive_kohm:.2f}", f"{cell.max_cap:g}",
                         f"{cell.area:g}", "yes" if cell is weakest else "no",
                         "agree" if agree else "DIFFER", "banned" if rule else "legal"])
        # Stop where the name or the load limit ranks the variants otherwise
        if stack >= STACK_LIMIT and not agree:
            sys.exit(f"banned: the drive suffix or max_capacitance of {weakest.name}"
                     " does not rank it weakest, as its delay tables do")
    legal = [cell for cell in cells if cell.name not in banned]

    # Swap to the next stronger variant, or cut into two legal cells
    replacements = []
    for name in sorted(banned):
        cell = banned[name]
        variants = groups[(cell.vt, tuple(cell.inputs), cell.table)]
        stronger = [other for other in variants
                    if other.name not in banned and other.drive_kohm < cell.drive_kohm]
        if stronger:
            target = max(stronger, key=lambda other: (other.drive_kohm, -other.area))
            if target.inputs != cell.inputs or target.output != cell.output:
                sys.exit(f"banned: pins of {target.name} differ from {name}")
            replacements.append([name, "swap", target.name, " ".join(f"{p}={p}" for p in cell.inputs),
                                 "-", "-", f"{target.area - cell.area:.5f}", "same function"])
            continue
        outers = [c for c in legal if c.vt == cell.vt and c.inverting and c.tree is not None
                  and c.drive_kohm <= cell.drive_kohm]
        inners = [c for c in legal if c.vt == cell.vt and not c.inverting and c.tree is not None
                  and len(c.inputs) > 1]
        best = None
        for inner_tree, outer_tree in splits(cell.tree):
            for outer in outers:
                if key(outer.tree) != key(outer_tree):
                    continue
                for inner in inners:
                    if key(inner.tree) != key(inner_tree):
                        continue
                    # Keep as many inputs as possible on the outer cell, one stage from
                    # the output, then take the shorter stack and the smaller area
                    stack = max(outer.pull_up_stack, outer.pull_down_stack)
                    cost = (len(inner.inputs), stack, round(outer.area + inner.area, 6), outer.name, inner.name)
                    if best is None or cost < best[0]:
                        best = (cost, outer, match(outer.tree, outer_tree), inner,
                                match(inner.tree, inner_tree), outer_tree, inner_tree)
        if best is None:
            sys.exit(f"banned: no stronger variant and no legal pair for {name}")
        cost, outer, outer_map, inner, inner_map, outer_tree, inner_tree = best
        if not prove(cell, outer, outer_map, inner, inner_map):
            sys.exit(f"banned: {inner.name} into {outer.name} is not equal to {name}")
        replacements.append([name, "split", outer.name,
                             " ".join(f"{p}={outer_map[p]}" for p in outer.inputs), inner.name,
                             " ".join(f"{p}={inner_map[p]}" for p in inner.inputs),
                             f"{cost[2] - cell.area:.5f}", f"proved on {1 << len(cell.inputs)} rows"])
        say(f"{name}: no stronger variant, {inner.name} into {outer.name} {text(outer_tree)},"
            f" proved equal on all {1 << len(cell.inputs)} input rows")

    # Write the lists
    with open(f"{args.out}/banned_cells.txt", "w") as stream:
        stream.write("# Banned cells, derived by eco/banned_cells.py from:\n")
        for path in sorted(args.liberty):
            stream.write(f"#   {path}\n")
        for name in sorted(banned):
            stream.write(name + "\n")
    with open(f"{args.out}/aoi_oai_cells.tsv", "w") as stream:
        stream.write("\t".join(["cell", "vt", "kind", "function", "pull_up_stack", "pull_down_stack",
                                "drive_kohm", "max_cap_ff", "area_um2", "weakest", "suffix_and_cap",
                                "verdict"]) + "\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")
    with open(f"{args.out}/replacements.tsv", "w") as stream:
        stream.write("\t".join(["banned", "kind", "outer", "outer_pins", "inner", "inner_pins",
                                "added_area_um2", "check"]) + "\n")
        for row in replacements:
            stream.write("\t".join(row) + "\n")
    swaps = sum(1 for row in replacements if row[1] == "swap")
    say(f"{len(banned)} banned cells, {swaps} by a stronger variant and"
        f" {len(replacements) - swaps} by two legal cells, in {args.out}")


if __name__ == "__main__":
    main()
