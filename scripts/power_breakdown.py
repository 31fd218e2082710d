#!/usr/bin/env python3
# Workload power by unit and class

import argparse
import glob
import json
import os
import re
import sys
import textwrap
import tomllib
from collections import defaultdict

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
REGISTERS = ("DFF", "SDF", "ASYNC", "DHL", "DLL")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
CLOCK_TREE = ("clkbuf", "clkload")
REGISTER_CLOCK_PIN = "CLK"
TOP_CLOCK_TREE = "clock tree (top)"
TOP_LEVEL = "top level (repair, hold, spare, port buffers)"
TOLERANCE_MW = 0.01
RATE_TOLERANCE = 0.01
CAPACITANCE_UNITS = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}
VOLTAGE_UNITS = {"mV": 1e-3, "V": 1.0}

COLUMNS = [
    ("fixed", "macro fixed"),
    ("macro_clock", "macro clk pin"),
    ("macro_other", "macro other"),
    ("macro_leakage", "macro leak"),
    ("clock", "clock tree"),
    ("registers", "registers"),
    ("combinational", "comb."),
    ("leakage", "leakage"),
]
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


class BreakdownError(Exception):
    pass


def progress(message):
    print(f"power_breakdown: {message}", flush=True)


def read_text(path):
    if not os.path.isfile(path):
        raise BreakdownError(f"missing file {path}")
    with open(path) as stream:
        return stream.read()


# Liberty groups
def group_body(text, brace, path):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise BreakdownError(f"{path}: unbalanced braces")


def groups(text, kind, path):
    pattern = re.compile(rf"\b{kind}\s*\(\s*\"?([^\"()]*?)\"?\s*\)\s*\{{")
    found = []
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return found
        body = group_body(text, match.end() - 1, path)
        found.append((match.group(1), body))
        position = match.end() + len(body)


def table_values(body, kind, path):
    tables = groups(body, kind, path)
    if len(tables) != 1:
        raise BreakdownError(f"{path}: expected one {kind} table in the clock pin, found {len(tables)}")
    match = re.search(r"\bvalues\s*\((.*?)\)\s*;?", tables[0][1], re.S)
    if not match:
        raise BreakdownError(f"{path}: {kind} of the clock pin has no values")
    try:
        values = [float(value) for text in re.findall(r'"([^"]*)"', match.group(1))
                  for value in text.split(",") if value.strip()]
    except ValueError:
        raise BreakdownError(f"{path}: {kind} values not understood: {match.group(1).strip()!r}")
    if not values:
        raise BreakdownError(f"{path}: {kind} of the clock pin has no values")
    return values


# Read the clock pin and its energy per transition, in J, of each macro view
def read_macro_views(folder):
    views = {}
    for path in sorted(glob.glob(os.path.join(folder, "macro*.lib"))):
        text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)
        capacitance = re.search(r"\bcapacitive_load_unit\s*\(\s*([\d.eE+-]+)\s*,\s*(\w+)\s*\)", text)
        voltage = re.search(r"\bvoltage_unit\s*:\s*\"?([\d.]+)\s*(\w+)\"?", text)
        if not capacitance or capacitance.group(2).lower() not in CAPACITANCE_UNITS:
            raise BreakdownError(f"{path}: no capacitive_load_unit that gives the energy unit")
        if not voltage or voltage.group(2) not in VOLTAGE_UNITS:
            raise BreakdownError(f"{path}: no voltage_unit that gives the energy unit")
        volts = float(voltage.group(1)) * VOLTAGE_UNITS[voltage.group(2)]
        energy_unit = float(capacitance.group(1)) * CAPACITANCE_UNITS[capacitance.group(2).lower()] * volts ** 2

        cells = groups(text, "cell", path)
        if not cells:
            raise BreakdownError(f"{path}: no cell group")
        for cell, body in cells:
            clock_pins = [(name, pin) for name, pin in groups(body, "pin", path)
                          if re.search(r"\bclock\s*:\s*true\b", pin)]
            if len(clock_pins) != 1:
                raise BreakdownError(f"{path}: {cell} has {len(clock_pins)} clock pins, expected one")
            pin, pin_body = clock_pins[0]
            power = groups(pin_body, "internal_power", path)
            if len(power) != 1:
                raise BreakdownError(f"{path}: clock pin {pin} of {cell} has {len(power)} internal_power groups, expected one")
            rise = table_values(power[0][1], "rise_power", path)
            fall = table_values(power[0][1], "fall_power", path)
            if max(rise + fall) - min(rise + fall) > 1e-9 * max(rise + fall):
                progress(f"{cell}: clock pin energy depends on slew, the mean of its table is taken")
            energy = (sum(rise) / len(rise) + sum(fall) / len(fall)) / 2 * energy_unit
            views[cell] = (pin, energy)
            progress(f"{cell}: clock pin {pin}, {energy * 1e12:.4g} pJ per transition, from {path}")
    return views


# Read the transition rate of every pin and port, per second
def read_activity(path):
    rates = {}
    applier = False
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        if applier:
            continue
        if not line.strip() or line.startswith("#"):
            continue
        # The file ends with the Tcl loop that hands the values to the power tool.
        if line.startswith("foreach "):
            applier = True
            continue
        match = ACTIVITY.match(line)
        if not match:
            raise BreakdownError(f"{path} line {number} not understood: {line!r}")
        try:
            rate, _ = float(match.group(2)), float(match.group(3))
        except ValueError:
            raise BreakdownError(f"{path} line {number} not understood: {line!r}")
        rates[re.sub(r"\\(.)", r"\1", match.group(1))] = rate
    if not rates:
        raise BreakdownError(f"{path}: no activity")
    return rates


def read_instances(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise BreakdownError(f"{path} does not begin with the header {' '.join(HEADER)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != len(HEADER):
                raise ValueError
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            raise BreakdownError(f"{path} line {number} not understood: {line!r}")
        if min(internal, switching, leakage) < 0:
            raise BreakdownError(f"{path} line {number}: negative power: {line!r}")
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            raise BreakdownError(f"{path} line {number}: total_w {total} is not the sum of its parts")
        rows.append((fields[0].replace("\\", ""), fields[1], internal * 1e3, switching * 1e3, leakage * 1e3))
    if not rows:
        raise BreakdownError(f"{path} has no instance")
    return rows


def unit_of(name):
    levels = name.split(".")
    if len(levels) == 1:
        return TOP_CLOCK_TREE if name.startswith(("clkbuf", "clknet")) else TOP_LEVEL
    generate = re.fullmatch(r"g_(\w+)\[\d+\]", levels[0])
    return f"{generate.group(1)}s" if generate else levels[0]


def class_of(name, cell):
    if name.split(".")[-1].startswith(CLOCK_TREE) or cell.startswith("ICG"):
        return "clock"
    if cell.startswith(REGISTERS):
        return "registers"
    return "combinational"


# Name a register group, with bit and generate indices folded
def group_of(name):
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return re.sub(r"^spare_c\d+_(\w+)_\d+$", r"spare_c*_\1_*", name)


def table(headers, rows, align):
    widths = [max(len(str(cells[index])) for cells in [headers] + rows) for index in range(len(headers))]
    border = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).rjust(width) if side == "r" else str(cell).ljust(width)
                         for cell, width, side in zip(cells, widths, align)).rstrip()

    return "\n".join([border, line(headers), border] + [line(cells) for cells in rows] + [border])


def paragraph(text):
    return textwrap.fill(text, width=100)


def heading(text, mark):
    return f"{text}\n{mark * len(text)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off output folder")
    parser.add_argument("--limits", required=True, help="limits file of the level")
    parser.add_argument("--clock", default="clk", help="root clock port")
    parser.add_argument("--top", type=int, default=10, help="register groups to list")
    parser.add_argument("--out")
    args = parser.parse_args()

    # Sign-off figures and fixed macro estimates
    report_path = os.path.join(args.run, "report.json")
    try:
        report = json.loads(read_text(report_path))
        figures = {key: float(report["figures"][key]) for key in (
            "power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
            "combinational_power_mw", "leakage_power_mw")}
    except (ValueError, KeyError, TypeError) as error:
        raise BreakdownError(f"{report_path}: power figures not understood ({error})")
    design = report.get("name", os.path.basename(os.path.normpath(args.run)))
    try:
        limits = tomllib.loads(read_text(args.limits))
    except tomllib.TOMLDecodeError as error:
        raise BreakdownError(f"{args.limits}: {error}")
    estimates = limits.get("power", {}).get("macro_mw", {})
    clock_names = [clock["name"] for clock in limits.get("timing", {}).get("clock", []) if "name" in clock]
    progress(f"{design}: power_mw {figures['power_mw']:.3f}, fixed estimates for {', '.join(estimates) or 'no macro'}")

    views = read_macro_views(os.path.join(args.run, "power"))
    activity_path = os.path.join(args.run, "activity", "activity.tcl")
    rates = read_activity(activity_path)
    progress(f"{len(rates)} activities from {activity_path}")
    if args.clock not in rates:
        raise BreakdownError(f"{activity_path}: no activity of the root clock port {args.clock}")
    root_rate = rates[args.clock]
    other_clocks = {name: rates[name] for name in dict.fromkeys(clock_names)
                    if name != args.clock and name in rates}
    progress(f"root clock {args.clock} at {root_rate:.4g} transitions/s"
             + "".join(f", {name} at {rate:.4g}" for name, rate in other_clocks.items()))

    instances_path = os.path.join(args.run, "power", "instances.tsv")
    rows = read_instances(instances_path)
    progress(f"{len(rows)} instances from {instances_path}")

    # Sort every instance into its unit and class
    power = defaultdict(lambda: defaultdict(float))
    class_leakage = defaultdict(float)
    register_split = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
    register_groups = defaultdict(lambda: [0, 0, 0.0])
    macro_cells = defaultdict(int)
    physical = 0
    for name, cell, internal, switching, leakage in rows:
        dynamic = internal + switching
        if cell.startswith(PHYSICAL) and dynamic + leakage == 0:
            physical += 1
            continue
        unit = unit_of(name)

        if cell in views or cell in estimates:
            if cell not in estimates:
                raise BreakdownError(f"macro {name} of {cell} has no fixed estimate in {args.limits}")
            if cell not in views:
                raise BreakdownError(f"macro {name} of {cell} has no Liberty view with a clock pin in {args.run}/power")
            pin, energy = views[cell]
            if f"{name}.{pin}" not in rates:
                raise BreakdownError(f"macro {name} has no activity on its clock pin {pin}")
            clock_pin = energy * rates[f"{name}.{pin}"] * 1e3
            if clock_pin > dynamic * (1 + 1e-6):
                raise BreakdownError(f"macro {name}: clock pin power {clock_pin:.4f} mW exceeds its "
                                     f"internal and switching power {dynamic:.4f} mW")
            macro_cells[cell] += 1
            power[unit]["fixed"] += estimates[cell]
            power[unit]["macro_clock"] += clock_pin
            power[unit]["macro_other"] += dynamic - clock_pin
            power[unit]["macro_leakage"] += leakage
            continue

        kind = class_of(name, cell)
        power[unit][kind] += dynamic
        power[unit]["leakage"] += leakage
        class_leakage[kind] += leakage
        if kind != "registers":
            continue

        # Split the registers by the rate at their clock pin
        pin = f"{name}.{REGISTER_CLOCK_PIN}"
        if pin not in rates:
            raise BreakdownError(f"register {name} has no activity on {REGISTER_CLOCK_PIN}")
        rate = rates[pin]
        domain = args.clock if abs(rate - root_rate) <= RATE_TOLERANCE * root_rate else "gated"
        for clock, clock_rate in other_clocks.items():
            if domain == "gated" and abs(rate - clock_rate) <= RATE_TOLERANCE * clock_rate:
                domain = clock
        register_split[unit][domain][0] += 1
        register_split[unit][domain][1] += dynamic
        group = register_groups[(unit, group_of(name))]
        group[0] += 1
        if domain == args.clock:
            group[1] += 1
            group[2] += dynamic
    progress(f"{sum(macro_cells.values())} macros, {physical} filler, tap and decap cells without power left out")

    # Totals against the sign-off's own figures
    units = sorted(power, key=lambda unit: -sum(power[unit].values()))
    totals = {key: sum(power[unit][key] for unit in units) for key, _ in COLUMNS}
    total = sum(totals.values())
    macro = totals["fixed"] + totals["macro_clock"] + totals["macro_other"] + totals["macro_leakage"]
    mine = {
        "power_mw": total,
        "macro_power_mw": macro,
        "standard cells": total - macro,
        "clock_power_mw": totals["clock"] + class_leakage["clock"],
        "sequential_power_mw": totals["registers"] + class_leakage["registers"],
        "combinational_power_mw": totals["combinational"] + class_leakage["combinational"],
        "leakage_power_mw": totals["leakage"] + totals["macro_leakage"],
    }
    theirs = dict(figures)
    theirs["standard cells"] = figures["power_mw"] - figures["macro_power_mw"]

    # Report
    out = [heading(f"Workload power of {design}", "="), ""]
    out.append(paragraph(f"Sign-off run {args.run} with the fixed macro estimates of {args.limits}. "
                         "Power is in mW at the typical corner. The macro columns hold the fixed estimate, "
                         "the clock pin's energy from the macro's Liberty at its clock rate, the rest of the "
                         "macro's internal and switching power, and the macro's leakage. The leakage column "
                         "holds the standard cells' leakage only."))
    out += ["", heading("By unit and class", "-"), ""]
    body = [[unit] + [f"{power[unit][key]:.3f}" for key, _ in COLUMNS] + [f"{sum(power[unit].values()):.3f}"]
            for unit in units]
    body.append(["total"] + [f"{totals[key]:.3f}" for key, _ in COLUMNS] + [f"{total:.3f}"])
    out.append(table(["unit"] + [label for _, label in COLUMNS] + ["total"], body, "l" + "r" * (len(COLUMNS) + 1)))

    out += ["", heading("Totals", "-"), ""]
    out.append(paragraph("The sign-off's clock, sequential and combinational classes include the standard "
                         "cells' leakage, so the leakage of each class is added back here."))
    out.append("")
    body = [[key, f"{mine[key]:.3f}", f"{theirs[key]:.3f}", f"{round(mine[key] - theirs[key], 3) + 0.0:+.3f}"]
            for key in mine]
    out.append(table(["figure", "breakdown", "sign-off", "difference"], body, "lrrr"))

    domains = [args.clock, "gated"] + list(other_clocks)
    out += ["", heading("Registers by clock", "-"), ""]
    out.append(paragraph(f"Registers whose {REGISTER_CLOCK_PIN} pin toggles within {RATE_TOLERANCE:.0%} of the "
                         f"rate of the {args.clock} port load on every cycle. Counts and internal plus "
                         "switching power in mW."))
    out.append("")
    body = []
    for unit in units + ["total"]:
        split = register_split[unit]
        if unit == "total":
            split = {domain: [sum(register_split[name][domain][index] for name in units) for index in (0, 1)]
                     for domain in domains}
        elif not split:
            continue
        cells = [unit]
        for domain in domains:
            count, value = split.get(domain, [0, 0.0])
            cells += [str(count), f"{value:.3f}"]
        body.append(cells)
    headers = ["unit"]
    for domain in domains:
        headers += [f"{domain} regs", f"{domain} mW"]
    out.append(table(headers, body, "l" + "r" * (2 * len(domains))))

    out += ["", heading(f"Register groups on {args.clock}", "-"), ""]
    out.append(paragraph(f"The {args.top} groups that spend the most power on {args.clock} without a gate, "
                         "by instance name with bit indices folded."))
    out.append("")
    ranked = sorted(((key, value) for key, value in register_groups.items() if value[1]),
                    key=lambda item: -item[1][2])[:args.top]
    body = [[group, f"{value[1]}/{value[0]}", f"{value[2]:.3f}", f"{value[2] / value[1] * 1e3:.2f}"]
            for (unit, group), value in ranked]
    out.append(table(["group", f"on {args.clock}", "mW", "uW each"], body, "lrrr"))
    text = "\n".join(out) + "\n"
    print(text, end="")

    differences = [key for key in ("power_mw", "macro_power_mw") if abs(mine[key] - theirs[key]) > TOLERANCE_MW]
    if differences:
        raise BreakdownError("; ".join(f"{key} {mine[key]:.3f} mW differs from the sign-off's {theirs[key]:.3f} mW"
                                       for key in differences))
    if args.out:
        with open(args.out, "w") as stream:
            stream.write(text)
        progress(f"written to {args.out}")
    progress(f"total {total:.3f} mW and macro {macro:.3f} mW agree with the sign-off within {TOLERANCE_MW} mW")


if __name__ == "__main__":
    try:
        main()
    except BreakdownError as error:
        print(f"power_breakdown: error: {error}", file=sys.stderr)
        sys.exit(1)
