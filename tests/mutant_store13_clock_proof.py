#!/usr/bin/env python3
# Proof of the store word 13 clock mutant

import argparse
import hashlib
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Wall-clock limits in seconds
ENGINE_LIMIT = 1200
TOTAL_LIMIT = 3600

# Word 13 holds rows 4 to 7 of store entry 6.
WORD = 13
ENTRY = WORD // 2

TOOLS = ("patch", "yosys", "sby", "yosys-smtbmc", "z3", "yosys-abc")

started = time.monotonic()


def say(text):
    print(f"mutant_store13_clock: {text}", flush=True)


def fail(text):
    say(text)
    say("FAIL")
    sys.exit(1)


def run(command, cwd, log, limit=None):
    """Run a command into a log, killing its process group at the limit"""
    with open(cwd / log, "w") as out:
        process = subprocess.Popen(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            return process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def run_sby(work, name, limit):
    left = TOTAL_LIMIT - (time.monotonic() - started)
    if left < 60:
        fail("the total time limit is used up")
    limit = min(limit, int(left))
    begin = time.monotonic()
    status = run(["sby", "-f", f"{name}.sby"], work, f"{name}_sby.log", limit + 120)
    say(f"{name} took {time.monotonic() - begin:.0f} s")
    if status is None:
        say(f"{name} was killed at the wall-clock limit")
    return verdict(work / f"{name}_sby.log")


def verdict(log):
    text = log.read_text()
    for line in text.splitlines():
        if "summary:" in line or "DONE" in line:
            say(line.split("]", 1)[-1].strip())
    if "DONE (PASS, rc=0)" in text:
        return "pass"
    if "DONE (FAIL" in text:
        return "fail"
    return "undecided"


def without_low_power(text):
    """Keep the text that elaborates without IBC_LOW_POWER, as the released revisions do"""
    kept = []
    stack = []
    for line in text.splitlines(keepends=True):
        word = line.strip()
        if word == "`ifdef IBC_LOW_POWER":
            stack.append(False)
        elif word == "`ifndef IBC_LOW_POWER":
            stack.append(True)
        elif word.startswith(("`ifdef", "`ifndef", "`elsif")):
            fail(f"the proof reads only IBC_LOW_POWER conditionals, not '{word}'")
        elif stack and word == "`else":
            stack[-1] = not stack[-1]
        elif stack and word == "`endif":
            stack.pop()
        elif all(stack):
            kept.append(line)
    if stack:
        fail("an IBC_LOW_POWER block is not closed")
    return "".join(kept)


def prepare_buffer(text, name):
    """Rename the module, take the macro out to ports and bring out the store"""
    # The proof is of the released revisions, where IBC_LOW_POWER is not set.
    text = without_low_power(text)
    if text.count("module ibc_source_buffer (") != 1:
        fail("ibc_source_buffer is not declared once")
    text = text.replace("module ibc_source_buffer (", f"module {name} (", 1)

    # The macro's read data comes in from the miter, which keeps it steady between rising edges.
    macro = re.search(r"\n  ibc_sram_256x256 u_sram \(.*?\);\n", text, re.S)
    first_port = re.search(r"\n(\s*)(input|output)\s", text)
    if not macro or not first_port or "store_enable" not in text or "store_word" not in text:
        fail("the macro or the store is not where the proof expects them")
    text = (text[:macro.start()] + "\n  assign sram_rdata = dbg_sram_rdata;\n" + text[macro.end():])
    start = first_port.start() + 1
    text = (text[:start] + "  input  logic [255:0] dbg_sram_rdata,\n  output logic dbg_sram_ce,\n"
            "  output logic dbg_sram_we,\n  output logic [7:0] dbg_sram_addr,\n"
            "  output logic [255:0] dbg_sram_wdata,\n  output logic [15:0] dbg_store_enable,\n"
            "  output logic [255:0] dbg_word,\n" + text[start:])
    end = text.rindex("endmodule")
    return (text[:end] + "  assign dbg_sram_ce = sram_ce_q;\n  assign dbg_sram_we = sram_we_q;\n"
            "  assign dbg_sram_addr = sram_addr_q;\n  assign dbg_sram_wdata = port_data_q;\n"
            f"  assign dbg_store_enable = store_enable;\n  assign dbg_word = store_word[{WORD}];\n\n"
            + text[end:])


def module_ports(work, top):
    """Elaborate the module and return its ports as (name, direction, width)"""
    (work / "ports.ys").write_text(f"read_slang gold.sv gate_cells.sv --top {top}\nproc\nwrite_json ports.json\n")
    if run(["yosys", "-q", "-s", "ports.ys"], work, "ports.log") != 0:
        fail(f"yosys could not read the design, see {work}/ports.log")
    module = json.loads((work / "ports.json").read_text())["modules"][top]
    return [(name, port["direction"], len(port["bits"])) for name, port in module["ports"].items()]


def vector(width):
    return f"[{width - 1}:0] " if width > 1 else ""


def write_miter(work, ports):
    inputs = [(n, w) for n, d, w in ports if d == "input" and n != "clk" and n != "dbg_sram_rdata"]
    outputs = [(n, w) for n, d, w in ports if d == "output"]
    names = {n for n, _, _ in ports}
    for needed in ("clk", "scan_en", "lookup_select", "lookup_source", "lane_source", "dbg_sram_rdata"):
        if needed not in names:
            fail(f"port {needed} is missing")

    lines = ["// Source buffer against its store word 13 clock mutant", "", "module miter ("]
    lines.append(",\n".join([f"  input wire {vector(w)}{n}" for n, w in inputs]
                            + ["  input wire lookup_read", "  input wire [255:0] rdata_next"]))
    lines += [");", "", "  // Toggle the clock at every step of the global clock",
              "  reg clk;", "  always @($global_clock) clk <= !clk;", "",
              "  // Change the macro's read data only at a rising edge",
              "  reg [255:0] rdata;", "  always @(posedge clk) rdata <= rdata_next;", ""]
    for n, w in outputs:
        lines.append(f"  wire {vector(w)}gold_{n}, gate_{n};")
    for module, side in (("sb_gold", "gold"), ("sb_gate", "gate")):
        links = ([".clk(clk)", ".dbg_sram_rdata(rdata)"] + [f".{n}({n})" for n, _ in inputs]
                 + [f".{n}({side}_{n})" for n, _ in outputs])
        lines.append(f"  {module} u_{side} ({', '.join(links)});")
    lines += [
        "",
        "`ifdef FORMAL",
        "  always @* begin",
        "    // Functional mode",
        "    assume (!scan_en);",
        "",
        "    // Start in the high phase with both copies alike",
        "    if ($initstate) assume (clk && gate_dbg_word == gold_dbg_word);",
        "",
        "    // No lookup read of the entry at the edge that writes the word, checked at the step before",
        "    // the rising edge",
        f"    if (!clk && lookup_read && lookup_select == 3'd{ENTRY}) assume (!gold_dbg_store_enable[{WORD}]);",
        "",
        "    // The word is ahead only from the falling edge to the next rising edge of a write",
        f"    if (!clk && gold_dbg_store_enable[{WORD}]) assert (gate_dbg_word == rdata);",
        "    else assert (gate_dbg_word == gold_dbg_word);",
        "",
        "    // The macro sees the same pins",
        "    assert (gold_dbg_sram_ce == gate_dbg_sram_ce && gold_dbg_sram_we == gate_dbg_sram_we);",
        "    if (gold_dbg_sram_ce) assert (gold_dbg_sram_addr == gate_dbg_sram_addr);",
        "    if (gold_dbg_sram_ce && gold_dbg_sram_we) assert (gold_dbg_sram_wdata == gate_dbg_sram_wdata);",
        "",
        "    // Every output agrees, the lookup block at the rising edges where it is read",
    ]
    compared = 0
    for n, _ in outputs:
        if n.startswith("dbg_"):
            continue
        compared += 1
        if n == "lookup_source":
            lines.append(f"    if (clk || lookup_read) assert (gold_{n} == gate_{n});")
        else:
            lines.append(f"    assert (gold_{n} == gate_{n});")
    lines += ["  end", "`endif", "", "endmodule", ""]
    (work / "miter.v").write_text("\n".join(lines))
    return compared


def add_register_invariants(work):
    """Assert that every register and latch pair but word 13's agrees, and start both copies alike"""
    text = (work / "flat.il").read_text()
    start = text.index("\nmodule \\miter\n")
    end = text.index("\nend\n", start)
    cells = ["  wire $start\n  cell $initstate $start_cell\n    connect \\Y $start\n  end"]
    pairs = 0
    held = 0

    def compare(tag, gold, gate, width, kind, enable):
        return (f"  wire $eq_{tag}\n  cell $eq $eq_cell_{tag}\n"
                f"    parameter \\A_SIGNED 0\n    parameter \\A_WIDTH {width}\n"
                f"    parameter \\B_SIGNED 0\n    parameter \\B_WIDTH {width}\n    parameter \\Y_WIDTH 1\n"
                f"    connect \\A {gold}\n    connect \\B {gate}\n    connect \\Y $eq_{tag}\n  end\n"
                f"  cell {kind} ${kind[1:]}_cell_{tag}\n    connect \\A $eq_{tag}\n    connect \\EN {enable}\n  end")

    for body in re.findall(r"\n  cell \$(?:dff|dlatch) \S+\n(.*?)\n  end", text[start:end], re.S):
        gold = re.search(r"connect \\Q (.+)", body).group(1).strip()
        if not gold.startswith("\\u_gold."):
            continue
        width = int(re.search(r"parameter \\WIDTH (\d+)", body).group(1))
        gate = gold.replace("\\u_gold.", "\\u_gate.", 1)
        if gate not in text[start:end]:
            fail(f"{gold} has no partner in the mutant")
        pairs += 1
        # Word 13 and its gate latch are related by the miter's own assertion.
        if f"g_store[{WORD}]." in gold:
            continue
        cells.append(compare(f"start_{pairs}", gold, gate, width, "$assume", "$start"))
        held += 1
        cells.append(compare(f"held_{pairs}", gold, gate, width, "$assert", "1'1"))
    (work / "flat_invariants.il").write_text(text[:end] + "\n" + "\n".join(cells) + text[end:])
    return pairs, held


def prove_buffer(work, buffer, patch):
    gold = buffer.read_text()
    mutant_dir = work / "mutant"
    (mutant_dir / "rtl").mkdir(parents=True)
    shutil.copy(buffer, mutant_dir / "rtl/ibc_source_buffer.sv")
    if run(["patch", "-p1", "--forward", "--batch", "-i", str(patch)], mutant_dir, "../patch.log") != 0:
        fail(f"the mutant patch does not apply, see {work}/patch.log")
    gate = (mutant_dir / "rtl/ibc_source_buffer.sv").read_text()
    if gate == gold:
        fail("the mutant patch changes nothing")
    (work / "gold.sv").write_text(prepare_buffer(gold, "sb_gold"))
    (work / "gate.sv").write_text(prepare_buffer(gate, "sb_gate"))
    cells = [ROOT / "rtl/ibc_clock_gate.sv", ROOT / "tb/models/ICGx1_ASAP7_75t_L.sv"]
    (work / "gate_cells.sv").write_text("".join(path.read_text() for path in cells))
    say("design and mutant prepared, the macro's read data taken from the miter")

    outputs = write_miter(work, module_ports(work, "sb_gold"))
    say(f"miter written, {outputs} outputs compared")

    (work / "flat.ys").write_text(
        "read_slang gold.sv gate.sv gate_cells.sv --top sb_gold --top sb_gate\n"
        "read_verilog -formal miter.v\nprep -top miter\nflatten\nopt_clean\nwrite_rtlil flat.il\n")
    if run(["yosys", "-q", "-s", "flat.ys"], work, "flat.log") != 0:
        fail(f"yosys could not flatten the miter, see {work}/flat.log")
    pairs, held = add_register_invariants(work)
    say(f"{pairs} register and latch pairs, {held} of them start alike and are asserted equal at every step")

    (work / "buffer.sby").write_text(
        f"[options]\nmode prove\ndepth 8\nmulticlock on\ntimeout {ENGINE_LIMIT}\n\n"
        "[engines]\nsmtbmc z3\n\n"
        "[script]\nread_rtlil flat_invariants.il\nhierarchy -top miter\n\n[files]\nflat_invariants.il\n")
    say("k-induction of the source buffer on both clock edges, depth 8 half cycles")
    return run_sby(work, "buffer", ENGINE_LIMIT)


def prepare_candgen(text):
    """Let the list end at any group, which takes the list contents out of the proof"""
    update = "more_groups_q <= list_active_q & next_exists;"
    first_port = re.search(r"\n(\s*)(input|output)\s", text)
    if text.count(update) != 1 or not first_port:
        fail("the list end is not where the proof expects it")
    text = text.replace(update, "more_groups_q <= list_active_q & free_more_groups;")
    start = first_port.start() + 1
    return text[:start] + "  input  logic free_more_groups,\n" + text[start:]


def write_environment(work):
    """Join the scheduler, the hash and the source buffer as the design does"""
    text = f"""// Lookups against the writes of store word {WORD}

module environment (
  input wire clk, rst_n, scan_en, pending_due, cfg_hash_en, pv_valid, queue_free, search_gnt,
  input wire write_req, hash_req, pv_dequeue, best_free, free_more_groups, src_valid, rd_gnt,
  input wire rd_data_valid,
  input wire [9:0] cfg_cols8, cfg_rows8,
  input wire [4:0] cfg_pat_cols,
  input wire [5:0] cfg_pat_rows,
  input wire [6:0] cfg_budget,
  input wire [63:0] pv_data,
  input wire [11:0] written_count,
  input wire [255:0] src_data, sram_rdata,
  input wire [2047:0] rd_data
);
  wire tile_start, source_available, open, load, load_done, ins_valid, ins_ready, lk_valid, lk_ready;
  wire hit_valid, hit, clear_busy, source_load;
  wire [5:0] load_block, ins_sb_row, ins_sb_col, lk_id, hit_id;
  wire [2:0] lookup_select, source_select;
  wire [8:0] hit_col, hit_row;
  wire [511:0] lookup_source;
  wire [15:0] store_enable;

  ibc_candgen u_candgen (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .free_more_groups(free_more_groups),
    .pending_due(pending_due), .cfg_cols8(cfg_cols8), .cfg_rows8(cfg_rows8),
    .cfg_pat_cols(cfg_pat_cols), .cfg_pat_rows(cfg_pat_rows), .cfg_budget(cfg_budget),
    .cfg_hash_en(cfg_hash_en), .tile_start(tile_start), .tile_width(), .pv_valid(pv_valid),
    .pv_ready(), .pv_data(pv_data), .source_available(source_available), .open(open), .load(load),
    .load_block(load_block), .load_done(load_done), .lookup_select(lookup_select),
    .queue_free(queue_free), .written_count(written_count), .reads_done(), .ins_valid(ins_valid),
    .ins_ready(ins_ready), .ins_sb_row(ins_sb_row), .ins_sb_col(ins_sb_col), .lk_valid(lk_valid),
    .lk_ready(lk_ready), .lk_id(lk_id), .hit_valid(hit_valid), .hit(hit), .hit_id(hit_id),
    .hit_col(hit_col), .hit_row(hit_row), .search_req(), .search_pv(), .search_pv_copy(),
    .search_rq(), .search_cg(), .search_gnt(search_gnt), .write_req(write_req), .hash_req(hash_req),
    .check_dx(), .check_dy(), .check_block_x(), .check_block_y(), .check_row(), .check_column(),
    .align_row_offset(), .align_column_offset(), .align_enable(), .lane_valid(), .lane_main(),
    .lane_sub(), .lane_distance_x(), .lane_distance_y(), .source_load(source_load),
    .source_select(source_select), .result_valid(), .result_pv_read(), .result_pv(), .result_lane(),
    .result_group(), .result_dy(), .result_block(), .result_superblock(), .result_last(),
    .pv_dequeue(pv_dequeue), .best_free(best_free)
  );

  ibc_hash u_hash (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .clear(tile_start), .clear_busy(clear_busy),
    .ins_valid(ins_valid), .ins_ready(ins_ready), .ins_sb_row(ins_sb_row), .ins_sb_col(ins_sb_col),
    .rd_req(), .rd_req_copy(), .rd_gnt(rd_gnt), .rd_rq(), .rd_cg(), .rd_data_valid(rd_data_valid),
    .rd_data(rd_data), .lk_valid(lk_valid), .lk_ready(lk_ready), .lk_block(lookup_source),
    .lk_id(lk_id), .hit_valid(hit_valid), .hit(hit), .hit_id(hit_id), .hit_col(hit_col),
    .hit_row(hit_row), .idle()
  );

  sb_gold u_source (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .dbg_sram_rdata(sram_rdata), .dbg_sram_ce(),
    .dbg_sram_we(), .dbg_sram_addr(), .dbg_sram_wdata(), .dbg_store_enable(store_enable),
    .dbg_word(), .src_valid(src_valid), .src_ready(), .src_data(src_data),
    .source_available(source_available), .open(open), .load(load), .load_block(load_block),
    .load_done(load_done), .lane_load(source_load), .lane_select(source_select), .lane_source(),
    .lookup_select(lookup_select), .lookup_source(lookup_source)
  );

`ifdef FORMAL
  // Start in reset, then keep the hash setting of the run
  reg running = 1'b0;
  reg hash_en_q;
  always @(posedge clk) begin
    running <= 1'b1;
    hash_en_q <= cfg_hash_en;
  end

  always @* begin
    assume (!scan_en);
    if (!running) assume (!rst_n);
    else assume (cfg_hash_en == hash_en_q);

    // The hash takes no lookup of the entry at the edge that writes the word
    if (running) assert (!(lk_valid && lk_ready && lookup_select == 3'd{ENTRY} && store_enable[{WORD}]));
  end
`endif

endmodule
"""
    (work / "environment.v").write_text(text)


def check_clocks(work):
    """Fail if a register left in the proof runs on any clock but clk"""
    text = (work / "environment.il").read_text()
    clocks = re.findall(r"\n  cell \$(\w+) \S+\n(?:    .*\n)*?    connect \\CLK (\S+)", text)
    others = sorted({clock for kind, clock in clocks if clock != "\\clk"})
    latches = len(re.findall(r"\n  cell \$dlatch ", text))
    if others or latches:
        fail(f"the lookup proof keeps gated registers or latches ({', '.join(others)}, {latches} latches)")
    return len(clocks)


def prove_environment(work):
    candgen = (ROOT / "rtl/ibc_candgen.sv").read_text()
    (work / "candgen_cut.sv").write_text(prepare_candgen(candgen))
    write_environment(work)
    sources = ["candgen_cut.sv", str(ROOT / "rtl/ibc_hash.sv"), "gold.sv", "gate_cells.sv",
               str(ROOT / "rtl/ibc_sram_2048x39.sv"), str(ROOT / "tb/models/fakeram7_2048x39.sv")]
    (work / "environment.ys").write_text(
        f"read_slang {' '.join(sources)} --top ibc_candgen --top ibc_hash --top sb_gold\n"
        "read_verilog -formal environment.v\nprep -top environment\nflatten\nopt_clean\nmemory\nopt_clean\n"
        "write_rtlil environment.il\n")
    if run(["yosys", "-q", "-s", "environment.ys"], work, "environment.log") != 0:
        fail(f"yosys could not build the lookup proof, see {work}/environment.log")
    registers = check_clocks(work)
    say(f"scheduler, hash and source buffer joined, {registers} registers left on clk")

    (work / "lookup.sby").write_text(
        f"[options]\nmode prove\ntimeout {ENGINE_LIMIT}\naigsmt z3\n\n[engines]\nabc pdr\n\n"
        "[script]\nread_rtlil environment.il\nhierarchy -top environment\n\n[files]\nenvironment.il\n")
    say(f"abc pdr of the lookup invariant, word {WORD} against lookups of entry {ENTRY}")
    return run_sby(work, "lookup", ENGINE_LIMIT)


def main():
    parser = argparse.ArgumentParser(description="Prove the store word 13 clock mutant equal to the design")
    parser.add_argument("--buffer", type=Path, default=ROOT / "rtl/ibc_source_buffer.sv")
    parser.add_argument("--patch", type=Path, default=ROOT / "tests/cases/mutant_store13_clock.patch")
    parser.add_argument("--work", type=Path, default=ROOT / "build/h_f8")
    args = parser.parse_args()

    missing = [tool for tool in TOOLS if not shutil.which(tool)]
    if missing:
        fail(f"missing tools: {', '.join(missing)}")
    work = args.work.resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    for source in (args.buffer, args.patch):
        say(f"{source}, md5 {hashlib.md5(source.read_bytes()).hexdigest()}")

    buffer = prove_buffer(work, args.buffer.resolve(), args.patch.resolve())
    if buffer == "fail":
        for trace in sorted(work.glob("buffer/engine_*/trace*.vcd")):
            say(f"counterexample {trace}")
        fail("the mutant differs from the design at the source buffer")
    lookup = prove_environment(work)
    if buffer == "pass" and lookup == "pass":
        say(f"total {time.monotonic() - started:.0f} s")
        say("PASS")
        return 0
    fail(f"source buffer {buffer}, lookup invariant {lookup}, see {work}")


if __name__ == "__main__":
    sys.exit(main())
