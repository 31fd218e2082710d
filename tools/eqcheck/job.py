#!/usr/bin/env python3
"""eqcheck job for the RTL against a netlist"""

import argparse

FREE_X = ("x", "undriven", "full_case", "parallel_case")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", required=True, help="list of Liberty files, one a line")
    parser.add_argument("--findings", required=True, help="findings of gatesyn ref")
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("--ignored", default="", help="cells without function, such as taps")
    args = parser.parse_args()

    libraries = [line.strip() for line in open(args.liberty)
                 if line.strip() and not line.startswith("#")]
    kinds = {line.split()[0] for line in open(args.findings) if line.strip()}

    # Let an x of the RTL take any value where the reference holds one
    golden_x = "dont_care" if kinds & set(FREE_X) else "free"

    quoted = lambda names: "[" + ", ".join(f"'{name}'" for name in names) + "]"
    lines = [
        "# eqcheck job written by tools/eqcheck/job.py",
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "clock: ['clk', 'ring_clk']",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.wall}",
        "threads: 4",
        "report_json: 'report.json'",
    ]
    if args.ignored.split():
        lines.append(f"ignored_cells: {quoted(args.ignored.split())}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
