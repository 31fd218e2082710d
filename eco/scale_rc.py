#!/usr/bin/env python3
# Wire capacitance of the kit update

import argparse
import re
import sys


def say(text):
    print(f"scale_rc: {text}", flush=True)


def routing_layers(lef):
    layers = []
    current = None
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                current = words[1]
            elif words[:2] == ["TYPE", "ROUTING"] and current:
                layers.append(current)
                current = None
    return layers


def factors_of(settings, layers):
    factors = {}
    for setting in settings:
        span, factor = setting.split("=")
        first, _, last = span.partition("-")
        last = last or first
        if first not in layers or last not in layers:
            sys.exit(f"scale_rc: {span} names a layer that the technology LEF lacks")
        for layer in layers[layers.index(first):layers.index(last) + 1]:
            factors[layer] = float(factor)
    return factors


# Extraction rules
# Each table row of a capacitance table reads: distance, coupling, fringe,
# resistance. RESOVER tables hold resistance only and stay as they are.
def scale_rules(source, target, factors, layers):
    scaled = {layer: 0 for layer in factors}
    factor = None
    with open(source) as stream, open(target, "w") as out:
        for line in stream:
            words = line.split()
            if words[:1] == ["Metal"] and len(words) >= 3:
                level = int(words[1])
                layer = layers[level - 1] if level <= len(layers) else None
                factor = factors.get(layer) if words[2] != "RESOVER" else None
            elif factor is not None and len(words) == 4 and re.match(r"^[-\d.eE+]+$", words[0]):
                distance, coupling, fringe, resistance = words
                line = f"{distance} {float(coupling) * factor:g} {float(fringe) * factor:g} {resistance}\n"
                scaled[layer] += 1
            out.write(line)
    for layer in sorted(scaled, key=layers.index):
        if not scaled[layer]:
            sys.exit(f"scale_rc: no capacitance row of {layer} in {source}")
        say(f"{layer}: {scaled[layer]} rows of {source.split('/')[-1]} times {factors[layer]:g}")


# Layer RC of the layout
# The kit file that the project's file sources is written out in its place.
def scale_layer_rc(project, kit, target, factors, layers):
    with open(kit) as stream:
        kit_lines = stream.readlines()
    lines = []
    with open(project) as stream:
        for line in stream:
            if re.match(r"^\s*source\s+.*setRC\.tcl\s*$", line):
                lines.append(f"# {kit}\n")
                lines.extend(kit_lines)
            else:
                lines.append(line)
    seen = set()
    with open(target, "w") as out:
        out.write(f"# Layer RC of the kit update, written by eco/scale_rc.py from {project}\n")
        for line in lines:
            layer = re.search(r"set_layer_rc\s.*-layer\s+(\S+)", line)
            wire = re.search(r"set_wire_rc\s", line)
            value = re.search(r"-capacitance\s+(\S+)", line)
            if value and (layer and layer.group(1) in factors or wire):
                # Wire RC given by value is scaled as the lowest scaled layer
                lowest = next(name for name in layers if name in factors)
                factor = factors[layer.group(1)] if layer else factors[lowest]
                scaled = float(value.group(1)) * factor
                line = line[:value.start(1)] + f"{scaled:.6g}" + line[value.end(1):]
                if layer:
                    seen.add(layer.group(1))
                say(f"{line.strip()} (times {factor:g})")
            out.write(line)
    missing = sorted(set(factors) - seen)
    if missing:
        sys.exit(f"scale_rc: no set_layer_rc for {' '.join(missing)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--scale", action="append", required=True, help="M1-M5=1.08")
    parser.add_argument("--rules", help="extraction rules to scale")
    parser.add_argument("--rules-out")
    parser.add_argument("--layer-rc", help="the layout's layer RC file")
    parser.add_argument("--kit-rc", help="the kit's layer RC file that it sources")
    parser.add_argument("--layer-rc-out")
    args = parser.parse_args()

    layers = routing_layers(args.lef)
    factors = factors_of(args.scale, layers)
    if args.rules:
        scale_rules(args.rules, args.rules_out, factors, layers)
    if args.layer_rc:
        scale_layer_rc(args.layer_rc, args.kit_rc, args.layer_rc_out, factors, layers)


if __name__ == "__main__":
    main()
