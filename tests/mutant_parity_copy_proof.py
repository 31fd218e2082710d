#!/usr/bin/env python3
# Proof of the parity copy mutant

import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Registers that may differ between the two copies in a reachable state: the
# parity copies while the list is idle, and the lookahead that they steer,
# which every block start refills before its first use.
FREE_REGISTERS = {
    "parity_copy_q", "list_vector_q", "hit_found_q", "hit_index_q", "hit_vector_q",
    "upcoming_group_q", "upcoming_dy_q", "upcoming_phase_q", "upcoming_index_q",
    "upcoming_pattern_column_q", "upcoming_pattern_row_q", "upcoming_pattern_group_q",
    "upcoming_pattern_dy_q", "more_groups_q",
}

# Read addresses to the window, and the third quad flag of the low-power RTL,
# compared only while a search read is requested
QUALIFIED_OUTPUTS = {"search_cg", "search_rq", "search_third_quad"}


def say(text):
    print(f"mutant_parity_copy: {text}", flush=True)


def fail(text):
    say(text)
    say("FAIL")
    sys.exit(1)


def run(command, cwd, log):
    with open(cwd / log, "w") as out:
        status = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT).returncode
    return status


def pins(text):
    """Return the pin connections of an instance as a dictionary"""
    connections = {}
    for match in re.finditer(r"\.(\w+)\s*\(", text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            depth += {"(": 1, ")": -1}.get(text[position], 0)
            position += 1
        connections[match.group(1)] = text[match.end():position - 1].strip()
    return connections


def live_lines(text, defines):
    """Mark each line that the preprocessor keeps under the defines, directives left out"""
    defined = set(defines) | {"SYNTHESIS"}
    live = []
    stack = []
    for line in text.splitlines():
        words = line.split()
        directive = words[0] if words and words[0].startswith("`") else ""
        outer = all(kept for kept, _ in stack)
        if directive in ("`ifdef", "`ifndef"):
            kept = (words[1] in defined) == (directive == "`ifdef")
            stack.append((kept, kept))
        elif directive == "`elsif" and stack:
            taken = stack[-1][1]
            kept = not taken and words[1] in defined
            stack[-1] = (kept, taken or kept)
        elif directive == "`else" and stack:
            stack[-1] = (not stack[-1][1], True)
        elif directive == "`endif" and stack:
            stack.pop()
        elif directive in ("`define", "`undef"):
            fail(f"the proof does not follow '{line.strip()}'")
        else:
            live.append(outer)
            continue
        live.append(False)
    if stack:
        fail("a conditional is not closed")
    return live


def live_text(text, defines):
    """Blank out each line that the defines leave out, keeping every position"""
    lines = text.split("\n")
    return "\n".join(line if kept else " " * len(line) for line, kept in zip(lines, live_lines(text, defines)))


def gates_as_enables(text, defines):
    """Load the registers of each kept clock gate on clk at its enable, and return the text and the gated clocks"""
    clocks = []
    while True:
        kept = live_text(text, defines)
        gate = re.search(r"\n( *)ibc_clock_gate (\w+) \((.*?)\);\n", kept, re.S)
        if not gate:
            break
        connection = pins(gate.group(3))
        clock = connection.get("gclk", "")
        if (connection.get("clk") != "clk" or not {"enable", "test_enable"} <= connection.keys()
                or not re.fullmatch(r"\w+", clock) or clock in clocks):
            fail(f"clock gate {gate.group(2)} is not on clk or has no gated clock of its own")
        head = f"always_ff @(posedge {clock})"
        enabled = f"always_ff @(posedge clk) if ({connection['enable']} | {connection['test_enable']})"
        edits = [(found.start(), found.end(), enabled) for found in re.finditer(re.escape(head), kept)]
        if not edits:
            fail(f"clock gate {gate.group(2)} clocks no register")
        edits.append((gate.start(), gate.end(), f"\n{gate.group(1)}assign {clock} = clk;\n"))
        for begin, end, replacement in sorted(edits, reverse=True):
            text = text[:begin] + replacement + text[end:]
        clocks.append(clock)

    # Check that a gated clock reaches nothing but its registers, and no register is left on another clock
    kept = live_text(text, defines)
    for clock in clocks:
        if len(re.findall(rf"\b{clock}\b", kept)) != 2:
            fail(f"the gated clock {clock} has other loads than its registers")
    if set(re.findall(r"@\(\s*(?:posedge|negedge)\s+(\w+)", kept)) != {"clk"} or "always_latch" in kept:
        fail("a register is left on a clock other than clk")
    return text, clocks


def prepare_candgen(text, name, defines):
    """Rename the module, turn the clock gates into enables and bring out the parity state"""
    if text.count("module ibc_candgen") != 1:
        fail("ibc_candgen is not declared once")
    text = text.replace("module ibc_candgen", f"module {name}", 1)

    # The gate loads stage 1 exactly at the edges where the grant or scan_en is high,
    # and each record gate of the low-power RTL at its record write.
    if text.count("always_ff @(posedge stage1_clk) begin") != 2:
        fail("the stage 1 registers are not where the proof expects them")
    if not re.search(r"\n  ibc_clock_gate u_stage1_gate \(.*?\);\n", text, re.S):
        fail("the stage 1 clock gate is missing")
    text, clocks = gates_as_enables(text, defines)

    copies = re.search(r"localparam int PARITY_COPIES = (\d+);", text)
    first_port = re.search(r"\n(\s*)(input|output)\s", text)
    if not copies or not first_port:
        fail("the parity copies or the port list are not where the proof expects them")
    start = first_port.start() + 1
    text = (text[:start] + f"  output logic [{int(copies.group(1)) - 1}:0] dbg_parity,\n"
            "  output logic dbg_group_valid,\n  output logic dbg_list_active,\n" + text[start:])
    end = text.rindex("endmodule")
    return (text[:end] + "  assign dbg_parity = parity_copy_q;\n  assign dbg_group_valid = group_valid_q;\n"
            "  assign dbg_list_active = list_active_q;\n\n" + text[end:]), clocks


def module_ports(work, top, options):
    """Elaborate the module and return its ports as (name, direction, width)"""
    script = work / "ports.ys"
    script.write_text(f"read_slang {options}gold.sv --top {top}\nproc\nwrite_json ports.json\n")
    if run(["yosys", "-q", "-s", "ports.ys"], work, "ports.log") != 0:
        fail(f"yosys could not read the design, see {work}/ports.log")
    module = json.loads((work / "ports.json").read_text())["modules"][top]
    return [(name, port["direction"], len(port["bits"])) for name, port in module["ports"].items()]


def write_miter(work, ports):
    inputs = [(n, w) for n, d, w in ports if d == "input"]
    outputs = [(n, w) for n, d, w in ports if d == "output"]
    names = {n for n, _, _ in ports}
    for needed in ("search_gnt", "search_req", "search_pv", "write_req", "hash_req", "scan_en"):
        if needed not in names:
            fail(f"port {needed} is missing")

    def vector(w):
        return f"[{w - 1}:0] " if w > 1 else ""

    lines = ["// Candidate generator against its parity copy mutant", "", "module miter ("]
    lines.append(",\n".join(f"  input wire {vector(w)}{n}" for n, w in inputs))
    lines.append(");")
    for n, w in outputs:
        lines.append(f"  wire {vector(w)}gold_{n}, gate_{n};")
    for module, side in (("cg_gold", "gold"), ("cg_gate", "gate")):
        links = [f".{n}({n})" for n, _ in inputs] + [f".{n}({side}_{n})" for n, _ in outputs]
        lines.append(f"  {module} u_{side} ({', '.join(links)});")
    lines += [
        "",
        "`ifdef FORMAL",
        "  always @* begin",
        "    // Functional mode, and the grant that the window gives",
        "    assume (!scan_en);",
        "    assume (search_gnt == (gold_search_pv | (gold_search_req & ~write_req & ~hash_req)));",
        "",
        "    // The parity copies agree, or differ after a block end without a start while the list is idle",
        "    assert (gold_dbg_parity == gate_dbg_parity || (!gold_dbg_group_valid && !gold_dbg_list_active",
        "            && gate_dbg_parity == ~gold_dbg_parity));",
        "",
        "    // Every output agrees, the read address whenever a search read is requested",
    ]
    for n, _ in outputs:
        if n.startswith("dbg_"):
            continue
        if n in QUALIFIED_OUTPUTS:
            lines.append(f"    if (gold_search_req) assert (gold_{n} == gate_{n});")
        else:
            lines.append(f"    assert (gold_{n} == gate_{n});")
    lines += ["  end", "`endif", "", "endmodule", ""]
    (work / "miter.v").write_text("\n".join(lines))
    return len([n for n, _ in outputs if not n.startswith("dbg_")])


def add_register_invariants(work):
    """Assert that every register pair but the free ones agrees, and start both copies alike"""
    text = (work / "flat.il").read_text()
    start = text.index("\nmodule \\miter\n")
    end = text.index("\nend\n", start)
    cells = ["  wire $start\n  cell $initstate $start_cell\n    connect \\Y $start\n  end"]
    wires = set(re.findall(r"\n  wire (?:.* )?(\S+)(?=\n)", text[start:end]))
    pairs = 0
    held = 0
    unpaired = 0
    registers = {}

    def compare(tag, gold, gate, width, kind, enable):
        return (f"  wire $eq_{tag}\n  cell $eq $eq_cell_{tag}\n"
                f"    parameter \\A_SIGNED 0\n    parameter \\A_WIDTH {width}\n"
                f"    parameter \\B_SIGNED 0\n    parameter \\B_WIDTH {width}\n    parameter \\Y_WIDTH 1\n"
                f"    connect \\A {gold}\n    connect \\B {gate}\n    connect \\Y $eq_{tag}\n  end\n"
                f"  cell {kind} ${kind[1:]}_cell_{tag}\n    connect \\A $eq_{tag}\n    connect \\EN {enable}\n  end")

    for body in re.findall(r"\n  cell \$dff \S+\n(.*?)\n  end", text[start:end], re.S):
        gold = re.search(r"connect \\Q (.+)", body).group(1).strip()
        if not gold.startswith("\\u_gold."):
            continue
        width = int(re.search(r"parameter \\WIDTH (\d+)", body).group(1))
        gate = gold.replace("\\u_gold.", "\\u_gate.", 1)
        # A register that a bad case leaves unused is gone from the mutant, so it starts free.
        if gate.split(" ")[0] not in wires:
            unpaired += 1
            continue
        pairs += 1
        cells.append(compare(f"start_{pairs}", gold, gate, width, "$assume", "$start"))
        if re.match(r"\\u_gold\.(\w+)", gold).group(1) not in FREE_REGISTERS:
            held += 1
            cells.append(compare(f"held_{pairs}", gold, gate, width, "$assert", "1'1"))
            registers[f"held_{pairs}"] = gold.removeprefix("\\u_gold.")
    (work / "flat_invariants.il").write_text(text[:end] + "\n" + "\n".join(cells) + text[end:])
    return pairs, held, unpaired, registers


def prove_candgen(work, candgen, patch, setting):
    gold = candgen.read_text()
    mutant_dir = work / "mutant"
    shutil.rmtree(mutant_dir, ignore_errors=True)
    (mutant_dir / "rtl").mkdir(parents=True)
    shutil.copy(candgen, mutant_dir / "rtl/ibc_candgen.sv")
    if run(["patch", "-p1", "--forward", "--batch", "-i", str(patch)], mutant_dir, "../patch.log") != 0:
        fail(f"the mutant patch does not apply, see {work}/patch.log")
    gate = (mutant_dir / "rtl/ibc_candgen.sv").read_text()
    if gate == gold:
        fail("the mutant patch changes nothing")
    gold_text, clocks = prepare_candgen(gold, "cg_gold", setting.defines)
    gate_text, gate_clocks = prepare_candgen(gate, "cg_gate", setting.defines)
    if clocks != gate_clocks:
        fail("the design and the mutant have different clock gates")
    (work / "gold.sv").write_text(gold_text)
    (work / "gate.sv").write_text(gate_text)
    if clocks == ["stage1_clk"]:
        say("design and mutant prepared, the stage 1 clock gate taken as its enable")
    else:
        say(f"design and mutant prepared, {len(clocks)} clock gates taken as their enables ({', '.join(clocks)})")

    outputs = write_miter(work, module_ports(work, "cg_gold", setting.options))
    say(f"miter written, {outputs} outputs compared")

    (work / "flat.ys").write_text(
        f"read_slang {setting.options}gold.sv gate.sv --top cg_gold --top cg_gate\n"
        "read_verilog -formal miter.v\nprep -top miter\nmemory\nflatten\nopt_clean\nwrite_rtlil flat.il\n")
    if run(["yosys", "-q", "-s", "flat.ys"], work, "flat.log") != 0:
        fail(f"yosys could not flatten the miter, see {work}/flat.log")
    pairs, held, unpaired, registers = add_register_invariants(work)
    say(f"{pairs} register pairs start alike, {held} of them are asserted equal at every step")
    if unpaired:
        say(f"{unpaired} register{'s' if unpaired > 1 else ''} of the design without a partner in the mutant")

    (work / "candgen.sby").write_text(
        f"[options]\nmode prove\ndepth 4\n{setting.timeout}\n[engines]\nsmtbmc yices\n\n"
        "[script]\nread_rtlil flat_invariants.il\nhierarchy -top miter\n\n[files]\nflat_invariants.il\n")
    say("k-induction of the candidate generator, depth 4")
    run(["sby", "-f", "candgen.sby"], work, "candgen_sby.log")
    return verdict(work / "candgen_sby.log", work / "miter.v", registers)


def prove_window(work, window, setting):
    text = window.read_text()
    third_quad = re.search(r"\binput\s+logic\s+search_third_quad\b", live_text(text, setting.defines))
    text = text.replace("module ibc_window (\n", "module window_probe (\n  output logic [7:0] dbg_ce,\n"
                        "  output logic [7:0] dbg_we,\n  output logic [63:0] dbg_addr,\n", 1)
    if "module window_probe" not in text:
        fail("ibc_window is not where the proof expects it")
    end = text.rindex("endmodule")
    text = (text[:end] + "  assign dbg_ce = bank_ce_q;\n  assign dbg_we = bank_we_q;\n"
            "  assign dbg_addr = bank_addr_q;\n\n" + text[end:])
    (work / "window_probe.sv").write_text(text)
    (work / "window_boxes.sv").write_text(
        "(* blackbox *) module ibc_sram_256x256 (input clk, input ce, input we, input [7:0] addr,\n"
        "  input [255:0] wdata, output [255:0] rdata); endmodule\n"
        "(* blackbox *) module ibc_clock_gate (input clk, input enable, input test_enable, output gclk);"
        " endmodule\n")
    sides = []
    for side in ("a", "b"):
        sides.append(
            f"  window_probe u_{side} (.dbg_ce(ce_{side}), .dbg_we(we_{side}), .dbg_addr(addr_{side}), .clk(clk),\n"
            f"    .rst_n(rst_n), .scan_en(scan_en), .search_req(search_req), .search_pv(search_pv),\n"
            f"    .search_pv_copy({{4{{search_pv}}}}), .search_rq(search_rq_{side}), .search_cg(search_cg_{side}),\n"
            + (f"    .search_third_quad(third_quad_{side}),\n" if third_quad else "") +
            f"    .search_gnt(gnt_{side}), .write_req(write_req), .write_rq(write_rq), .write_cg(write_cg),\n"
            f"    .write_data(write_data), .write_gnt(write_gnt_{side}), .hash_req(hash_req),\n"
            f"    .hash_req_copy({{4{{hash_req}}}}), .hash_rq(hash_rq), .hash_cg(hash_cg),\n"
            f"    .hash_gnt(hash_gnt_{side}), .hash_data_valid(hash_valid_{side}), .read_data());")
    (work / "window_miter.v").write_text(
        "// Window fed with two read addresses that agree whenever a search read is requested\n\n"
        "module window_miter (\n  input wire clk, rst_n, scan_en, search_req, search_pv, write_req, hash_req,\n"
        "  input wire [4:0] search_rq_a, search_rq_b, write_rq, hash_rq,\n"
        "  input wire [5:0] search_cg_a, search_cg_b, write_cg, hash_cg,\n"
        + ("  input wire third_quad_a, third_quad_b,\n" if third_quad else "")
        + "  input wire [255:0] write_data\n);\n"
        "  wire [7:0] ce_a, ce_b, we_a, we_b;\n  wire [63:0] addr_a, addr_b;\n"
        "  wire gnt_a, gnt_b, write_gnt_a, write_gnt_b, hash_gnt_a, hash_gnt_b, hash_valid_a, hash_valid_b;\n\n"
        + "\n".join(sides) + "\n\n`ifdef FORMAL\n  always @* begin\n"
        "    // The candidate generator raises search_pv only with search_req\n"
        "    assume (!search_pv || search_req);\n"
        "    if (search_req) assume (search_rq_a == search_rq_b && search_cg_a == search_cg_b"
        + (" && third_quad_a == third_quad_b" if third_quad else "") + ");\n"
        "    assert (gnt_a == gnt_b && write_gnt_a == write_gnt_b && hash_gnt_a == hash_gnt_b);\n"
        "    assert (hash_valid_a == hash_valid_b && ce_a == ce_b && we_a == we_b);\n  end\n\n"
        "  // A bank that is accessed gets the same address from both\n  genvar b;\n"
        "  for (b = 0; b < 8; b = b + 1) begin : g_bank\n"
        "    always @* if (ce_a[b]) assert (addr_a[8*b +: 8] == addr_b[8*b +: 8]);\n  end\n`endif\n\n"
        "endmodule\n")
    (work / "window.sby").write_text(
        f"[options]\nmode prove\ndepth 4\n{setting.timeout}\n[engines]\nsmtbmc yices\n\n[script]\n"
        f"read_slang {setting.defines_options}window_probe.sv window_boxes.sv --top window_probe\n"
        "read_verilog -formal window_miter.v\n"
        "prep -top window_miter\nmemory\nflatten\nsetundef -zero -init\nopt_clean\n\n"
        "[files]\nwindow_probe.sv\nwindow_boxes.sv\nwindow_miter.v\n")
    if third_quad:
        say("the third quad flag taken by the window as the read address")
    say("k-induction of the window's macro pins, depth 4")
    run(["sby", "-f", "window.sby"], work, "window_sby.log")
    return verdict(work / "window_sby.log", work / "window_miter.v")


def verdict(log, miter, registers=None):
    if not log.exists():
        fail(f"sby left no log {log}")
    text = log.read_text()
    for line in text.splitlines():
        if "summary:" in line or "DONE" in line:
            say(line.split("]", 1)[-1].strip())

    # Name each assertion that failed, with its line of the miter
    source = miter.read_text().splitlines()
    for failed in sorted(set(re.findall(r"Assert failed in \S+: (\S+)", text))):
        place = re.match(rf"{re.escape(miter.name)}:(\d+)", failed)
        pair = re.search(r"cell_(held_\d+)$", failed)
        if place:
            statement = source[int(place.group(1)) - 1].strip()
        else:
            statement = f"register {(registers or {}).get(pair.group(1), '?') if pair else '?'} differs"
        say(f"assertion failed at {failed}: {statement}")
    for trace in sorted(log.parent.glob(f"{log.stem.removesuffix('_sby')}/engine_*/trace*.vcd")):
        say(f"counterexample {trace}")
    return "DONE (PASS, rc=0)" in text


def read_design(design):
    """Return the defines of a design file and the lane count that ibc_search takes under them"""
    if not design.exists():
        fail(f"design file {design} is missing")
    defines = json.loads(design.read_text()).get("defines") or {}

    # A unit elaborated on its own must be given the lane count of ibc_search.
    search = live_text((ROOT / "rtl/ibc_search.sv").read_text(), defines)
    lanes = re.search(r"parameter int LANES = (\S+)", search)
    if not lanes:
        fail("the lane count of ibc_search is not where the proof expects it")
    value = lanes.group(1).rstrip(",")
    if value == "`IBC_LANES" and "IBC_LANES" in defines:
        value = str(defines["IBC_LANES"])
    if not value.isdigit():
        fail(f"the lane count {value} of ibc_search is not a number")
    return defines, int(value)


class Setting:
    """Defines, lane count and engine limit that the RTL is read and proved with"""

    def __init__(self, design, limit):
        self.defines = {}
        self.options = ""
        self.defines_options = ""
        self.timeout = f"timeout {limit}\n" if limit else ""
        if not design:
            return
        self.defines, lanes = read_design(design)
        self.defines_options = "".join(f"-D {name}={value} " for name, value in self.defines.items())
        self.options = f"{self.defines_options}-G LANES={lanes} "
        defines = ", ".join(f"{name}={value}" for name, value in self.defines.items()) or "none"
        say(f"{design}: defines {defines}, {lanes} lanes")


def main():
    parser = argparse.ArgumentParser(description="Prove the parity copy mutant equal to the design")
    parser.add_argument("--candgen", type=Path, default=ROOT / "rtl/ibc_candgen.sv")
    parser.add_argument("--window", type=Path, default=ROOT / "rtl/ibc_window.sv")
    parser.add_argument("--patch", type=Path, default=ROOT / "tests/cases/mutant_parity_copy.patch")
    parser.add_argument("--work", type=Path, default=ROOT / "build/mutant_parity_copy")
    parser.add_argument("--design", type=Path, help="a design file whose defines and lane count the RTL is read with")
    parser.add_argument("--limit", type=int, help="engine limit of each proof in seconds")
    args = parser.parse_args()

    work = args.work.resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    for source in (args.candgen, args.window):
        say(f"{source}, md5 {hashlib.md5(source.read_bytes()).hexdigest()}")
    setting = Setting(args.design, args.limit)

    candgen_proved = prove_candgen(work, args.candgen.resolve(), args.patch.resolve(), setting)
    window_proved = prove_window(work, args.window.resolve(), setting)
    if candgen_proved and window_proved:
        say("PASS")
        return 0
    fail(f"a proof did not pass, see {work}")


if __name__ == "__main__":
    sys.exit(main())
