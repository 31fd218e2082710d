#!/usr/bin/env python3
# Port register distances
import argparse
import glob
import os
import re
import sys

from spare_map import DefError, parse_component

PORTS = ["src_data", "rec_data", "rec_first", "pv_data", "res_data"]
PASSES = re.compile(r"(BUF|HB|INV|CKINV)")
REGISTER = re.compile(r"(DFF|SDF|ASYNC_DFF)")
HOLD_MUX_GATES = 2
SKIPPED = {"VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "PINPROPERTIES", "BLOCKAGES",
           "SPECIALNETS", "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS", "STYLES", "SLOTS"}
STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW",
              "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY", "COMPONENTMASKSHIFT"}
NET_KEYWORDS = {"USE", "ROUTED", "FIXED", "COVER", "NOSHIELD", "SHAPE", "SOURCE", "WEIGHT",
                "NONDEFAULTRULE", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP", "SHIELDNET",
                "VPIN", "SUBNET", "XTALK", "FREQUENCY"}
# Pin shape centre (x, y) turned by the pin orientation
TURN = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
        "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}


def default_lefs():
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    return sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_28_*_1x_220121a.lef"))
                  + glob.glob(os.path.join(folder, "fakeram7_*.lef")))


def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = masters.setdefault(words[1], {"size": None, "pins": {}})
                elif macro is None or not words:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    macro["pins"][pin] = words[1]
                elif words[:2] == ["END", pin]:
                    pin = None
    if not masters:
        raise DefError("no MACRO in the LEFs")
    return masters


def parse_pin(number, words):
    if len(words) < 2 or words[0] != "-":
        raise DefError(f"line {number}: pin not understood: {' '.join(words)[:80]}")
    pin = {"net": None, "direction": None, "shape": None, "place": None}
    index = 2
    while index < len(words):
        keyword = words[index + 1] if words[index] == "+" and index + 1 < len(words) else None
        if keyword in ("NET", "DIRECTION", "USE"):
            pin[keyword.lower()] = words[index + 2].replace("\\", "")
            index += 3
        elif keyword in ("SPECIAL", "PORT"):
            index += 2
        elif keyword == "LAYER":
            shape = index + (5 if words[index + 3] == "MASK" else 3)
            box = words[shape:shape + 8]
            if len(box) != 8 or box[0] != "(" or box[3] != ")" or box[4] != "(" or box[7] != ")":
                raise DefError(f"line {number}: shape of pin {words[1]} not understood")
            if pin["shape"] is None:
                pin["shape"] = ((int(box[1]) + int(box[5])) / 2, (int(box[2]) + int(box[6])) / 2)
            index = shape + 8
        elif keyword in ("PLACED", "FIXED", "COVER"):
            point = words[index + 2:index + 7]
            if len(point) != 5 or point[0] != "(" or point[3] != ")" or point[4] not in TURN:
                raise DefError(f"line {number}: place of pin {words[1]} not understood")
            if pin["place"] is None:
                pin["place"] = (int(point[1]), int(point[2]), point[4])
            index += 7
        else:
            raise DefError(f"line {number}: '{' '.join(words[index:index + 2])}' of pin {words[1]} not understood")
    return words[1], pin


def component(number, words):
    name, master, place = parse_component(number, words)
    return name, (master, place)


def read_section(lines, name, parse):
    """Parse each statement of a section up to its END line."""
    items = {}
    statement = []
    for number, line in lines:
        words = line.split()
        if words[:2] == ["END", name]:
            if statement:
                raise DefError(f"line {number}: statement not closed before END {name}")
            return items
        if not words or words[0].startswith("#"):
            continue
        if not statement:
            start = number
        statement += words
        if statement[-1].endswith(";"):
            statement[-1] = statement[-1][:-1]
            if parse:
                key, value = parse(start, [word for word in statement if word])
                items[key] = value
            statement = []
    raise DefError(f"end of file inside {name}")


def read_nets(lines):
    """Read the connections of each net, and recognise and skip its wiring."""
    nets = {}
    name = None
    wiring = False
    for number, line in lines:
        if name is not None and wiring and "+" not in line and ";" not in line:
            continue
        words = line.split()
        if words[:2] == ["END", "NETS"]:
            if name is not None:
                raise DefError(f"line {number}: net {name} not closed")
            return nets
        if not words:
            continue
        if name is None:
            if words[0] != "-" or len(words) < 2:
                raise DefError(f"line {number}: net not understood: {line.strip()[:80]}")
            name = words[1].replace("\\", "")
            nets[name] = []
            wiring = False
            words = words[2:]
        index = 0
        while index < len(words):
            word = words[index]
            if word == ";":
                name = None
                break
            if word == "+":
                if words[index + 1:index + 2] == [] or words[index + 1] not in NET_KEYWORDS:
                    raise DefError(f"line {number}: net keyword in {line.strip()[:80]} not understood")
                wiring = True
                index += 2
            elif wiring:
                index += 1
            elif word == "(" and len(words) > index + 3 and words[index + 3] == ")":
                nets[name].append((words[index + 1].replace("\\", ""), words[index + 2]))
                index += 4
            else:
                raise DefError(f"line {number}: '{word}' in net {name} not understood")
        if name is not None and words and words[-1].endswith(";") and words[-1] != ";":
            raise DefError(f"line {number}: '{words[-1]}' in net {name} not understood")
    raise DefError("end of file inside NETS")


def read_def(path):
    design = {"units": None}
    with open(path) as text:
        lines = enumerate(text, 1)
        for number, line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words == ["END", "DESIGN"]:
                break
            if words[0] == "COMPONENTS":
                design["components"] = read_section(lines, "COMPONENTS", component)
            elif words[0] == "PINS":
                design["pins"] = read_section(lines, "PINS", parse_pin)
            elif words[0] == "NETS":
                design["nets"] = read_nets(lines)
            elif words[0] in SKIPPED:
                read_section(lines, words[0], None)
            elif words[0] in STATEMENTS:
                while not words[-1].endswith(";"):
                    number, line = next(lines, (number, None))
                    if line is None:
                        raise DefError(f"end of file inside {words[0]}")
                    words += line.split()
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
            else:
                raise DefError(f"line {number}: '{line.strip()[:80]}' not understood")
        else:
            raise DefError("no END DESIGN")
    for part in ("units", "components", "pins", "nets"):
        if not design.get(part):
            raise DefError(f"no {part.upper()} in the DEF")
    return design


class Netlist:
    def __init__(self, design, masters):
        self.components = design["components"]
        self.nets = design["nets"]
        self.masters = masters
        self.pins_of = {}
        for name, (master, _) in self.components.items():
            if master not in masters:
                raise DefError(f"master {master} of {name} is in no LEF")
        for net, connections in self.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    continue
                if instance not in self.components:
                    raise DefError(f"net {net} names an unknown component {instance}")
                self.pins_of.setdefault(instance, {})[pin] = net

    def master(self, instance):
        return self.components[instance][0]

    def direction(self, instance, pin):
        return self.masters[self.master(instance)]["pins"].get(pin)

    def nets_of(self, instance, direction):
        return [net for pin, net in self.pins_of.get(instance, {}).items()
                if self.direction(instance, pin) == direction]

    def is_register(self, instance):
        return bool(REGISTER.match(self.master(instance)))

    def forward(self, net):
        """Nets reached from a net through buffers and inverters, and the other loads there."""
        nets = [net]
        loads = []
        for each in nets:
            for instance, pin in self.nets.get(each, []):
                if instance == "PIN" or self.direction(instance, pin) != "INPUT":
                    continue
                if PASSES.match(self.master(instance)):
                    nets += [output for output in self.nets_of(instance, "OUTPUT") if output not in nets]
                else:
                    loads.append((instance, pin))
        return nets, loads

    def input_registers(self, net):
        _, loads = self.forward(net)
        registers = sorted({instance for instance, pin in loads if self.is_register(instance) and pin == "D"})
        if registers:
            return registers, False

        # Look behind the hold mux of an enabled register, which its own
        # output feeds back into
        held = set()
        paths = [[instance] for instance, _ in loads if not self.is_register(instance)]
        while paths:
            path = paths.pop()
            for output in self.nets_of(path[-1], "OUTPUT"):
                for instance, pin in self.forward(output)[1]:
                    if not self.is_register(instance):
                        if len(path) < HOLD_MUX_GATES:
                            paths.append(path + [instance])
                        continue
                    if pin != "D":
                        continue
                    feedback = set()
                    for output_pin in ("QN", "Q"):
                        if output_pin in self.pins_of.get(instance, {}):
                            feedback.update(self.forward(self.pins_of[instance][output_pin])[0])
                    if any(feedback.intersection(self.nets_of(gate, "INPUT")) for gate in path):
                        held.add(instance)
        return sorted(held), True

    def output_register(self, net):
        seen = set()
        while net not in seen:
            seen.add(net)
            drivers = [instance for instance, pin in self.nets.get(net, [])
                       if instance != "PIN" and self.direction(instance, pin) == "OUTPUT"]
            if len(drivers) != 1:
                return []
            if self.is_register(drivers[0]):
                return drivers
            inputs = self.nets_of(drivers[0], "INPUT")
            if not PASSES.match(self.master(drivers[0])) or len(inputs) != 1:
                return []
            net = inputs[0]
        return []


def limits_from(values):
    limits = {}
    for value in values:
        group, _, number = value.rpartition("=")
        if group and group not in PORTS:
            raise SystemExit(f"check_port_registers: no port group {group}")
        limits[group or "*"] = float(number)
    if "*" not in limits and set(PORTS) - set(limits):
        raise SystemExit("check_port_registers: --max-distance needs a value for every port group")
    return limits


def main():
    parser = argparse.ArgumentParser(description="distance of each port register from its pin")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--max-distance", action="append", required=True, metavar="[GROUP=]UM",
                        help="largest Manhattan distance from the pin to the register centre")
    parser.add_argument("--listing", help="port registers that the layout held, to compare")
    parser.add_argument("--lef", nargs="+", help="LEFs of the masters (default: the platform's)")
    parser.add_argument("--list", action="store_true", help="print every register")
    args = parser.parse_args()
    limits = limits_from(args.max_distance)

    # Read the masters and the layout
    try:
        masters = read_lefs(args.lef or default_lefs())
        print(f"check_port_registers: {len(masters)} masters read", flush=True)
        design = read_def(args.def_file)
        units = design["units"]
        print(f"check_port_registers: {len(design['components'])} components, {len(design['pins'])} pins"
              f" and {len(design['nets'])} nets in {args.def_file}", flush=True)
        netlist = Netlist(design, masters)
    except (OSError, ValueError, IndexError, DefError) as error:
        print(f"check_port_registers: FAIL, input not read: {error}")
        return 1

    # Trace each port to its registers and measure
    faults = []
    found = {}
    results = {group: [] for group in PORTS}
    for group in PORTS:
        ports = sorted((name for name in design["pins"] if re.fullmatch(re.escape(group) + r"(\[\d+\])?", name)),
                       key=lambda name: int(re.sub(r"\D", "", name[len(group):]) or 0))
        if not ports:
            faults.append(f"no port {group}")
        for port in ports:
            pin = design["pins"][port]
            if pin["direction"] == "OUTPUT":
                registers, behind_mux = netlist.output_register(pin["net"]), False
            else:
                registers, behind_mux = netlist.input_registers(pin["net"])
            if not registers:
                faults.append(f"{port}: no port register found")
                continue
            if pin["place"] is None or pin["shape"] is None:
                faults.append(f"{port}: pin not placed")
                continue
            x, y, orient = pin["place"]
            dx, dy = TURN[orient](*pin["shape"])
            pin_x, pin_y = (x + dx) / units, (y + dy) / units
            for register in registers:
                master, place = design["components"][register]
                if place is None:
                    faults.append(f"{port}: {register} not placed")
                    continue
                width, height = masters[master]["size"]
                if place[3] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                distance = abs(place[1] / units + width / 2 - pin_x) + abs(place[2] / units + height / 2 - pin_y)
                results[group].append((distance, port, register, behind_mux))
                found.setdefault(port, set()).add(register)
                limit = limits.get(group, limits.get("*"))
                if distance > limit:
                    faults.append(f"{port}: {register} stands {distance:.1f} um from its pin, over {limit:g} um")
                if args.list:
                    print(f"  {port:14} {register:40} {distance:6.1f} um")

    # Compare with the registers that the layout held
    if args.listing:
        held = {}
        try:
            with open(args.listing) as text:
                for line in text:
                    words = line.split()
                    if words and not words[0].startswith("#"):
                        held.setdefault(words[0], set()).add(words[1].replace("\\", ""))
        except (OSError, IndexError) as error:
            print(f"check_port_registers: FAIL, listing not read: {error}")
            return 1
        differ = sorted(port for port in set(held) | set(found) if held.get(port) != found.get(port))
        print(f"check_port_registers: {sum(map(len, held.values()))} registers held by the layout,"
              f" {len(differ)} ports found otherwise")
        if differ:
            faults.append(f"{len(differ)} ports have other registers than the layout held, first {differ[0]}")

    # Report each group
    print(f"  {'group':10} {'ports':>5} {'registers':>9} {'hold mux':>8} {'largest':>9} {'mean':>9} {'limit':>7}"
          f"  worst register")
    for group, rows in results.items():
        if rows:
            largest = max(rows)
            mean = sum(row[0] for row in rows) / len(rows)
            limit = limits.get(group, limits.get("*"))
            print(f"  {group:10} {len({row[1] for row in rows}):5} {len(rows):9} {sum(row[3] for row in rows):8}"
                  f" {largest[0]:6.1f} um"
                  f" {mean:6.1f} um {limit:4g} um  {largest[2]} ({largest[1]})")

    for fault in faults[:20]:
        print(f"  {fault}")
    if len(faults) > 20:
        print(f"  and {len(faults) - 20} more")
    if faults:
        print(f"check_port_registers: FAIL, {len(faults)} faults")
        return 1
    print(f"check_port_registers: PASS, {sum(len(rows) for rows in results.values())} registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
