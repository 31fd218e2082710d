#!/usr/bin/env python3
# Proof that no lookup reads source store entry 6 at the edge that writes its word 13
#
# This is the scheduler half of the proof of the store word 13 clock mutant.
# The source buffer half, and the first model of this half, are in
# mutant_store13_clock_proof.py, whose lookup proof stays undecided: that
# model kept the hash table and the source store as registers, held the hash
# setting constant and built four lanes.
#
# This model builds the design's three lanes and lets the hash setting
# change at each tile start, as the ring does. It keeps the control
# registers of the scheduler, the hash unit and the source buffer that order
# loads, lookups and answers, and cuts the rest, each cut giving the model
# more freedom than the design has, so that a proof here holds for the
# design:
# - the hash table's read data is free at every step (the table is not kept);
# - the block that the hash unit takes for a lookup is free (the store is not
#   read), and so are the source macro's read data and the superblock
#   position that an insert hands to the hash unit;
# - the list of a 16x16 block may end at any group (the list end is free);
# - every other input of the three units is free at every step, but the
#   hash setting, which changes only at a tile start, and scan_en, which is
#   low (functional mode);
# - the counts that end a phase without bearing on the order of loads and
#   lookups are free: the end of the hash clear, the last beat of a source
#   superblock and its last PV load, the tile end, the written count test
#   and the insert plan of an opening;
# - the superblock's last PV beat, and the test that holds an insert until
#   the first lookup of a superblock, are free too, so that only the low
#   three bits of the block counts matter. The intake then ends after any
#   beat of a block whose index ends in 7, which only pauses the beats: the
#   block count runs on.
# The hash unit's ready and answer timing does not depend on the data cut.
#
# The proof is by k-induction, strengthened by the invariants in LEMMAS,
# which are asserted and proved with the property. A cover run then shows
# that the model reaches a lookup of entry 6, a write of word 13 and a
# lookup of another entry at that edge, so that the assumptions do not rule
# them out. With --pdr the invariants are left out and abc pdr searches
# alone; it finds a counterexample on a bad case but did not decide the
# design in 50 minutes.

import argparse
import hashlib
import re
import shutil
import sys
import time
from pathlib import Path

import mutant_parity_copy_proof as parity
import mutant_store13_clock_proof as first

ROOT = Path(__file__).resolve().parent.parent
ENGINE_LIMIT = 3000
COVER_DEPTH = 40
COVERS = 3
WORD = first.WORD
ENTRY = first.ENTRY
LANES = 3

TOOLS = ("patch", "yosys", "sby", "yosys-abc", "yosys-smtbmc", "yices-smt2")


def say(text):
    print(f"mutant_store13_lookup: {text}", flush=True)


def fail(text):
    say(text)
    say("FAIL")
    sys.exit(1)


# Cuts of the units' text: (unit, text, replacement, free input)
CUTS = (
    ("ibc_hash", "clear_write && clear_count_q == 11'h7FF", "clear_write && free_clear_end", "free_clear_end"),
    ("ibc_source_buffer", "write_beat_q == 7'd127", "free_last_beat", "free_last_beat"),
    ("ibc_source_buffer", "load_count_q == 6'd63", "free_last_load", "free_last_load"),
    ("ibc_candgen", "at_tile_end_q <= (7'(sb_row_q) + 7'd1 == tile_height_q) && (7'(sb_column_q) + 7'd1 == tile_width_q);",
     "at_tile_end_q <= free_tile_end;", "free_tile_end"),
    ("ibc_candgen", "count_ok_q <= open_free_q | (written_count >= open_need_q);", "count_ok_q <= free_count_ok;",
     "free_count_ok"),
    ("ibc_candgen", "plan_first_next = (sb_row_q != 6'd0) && ((c != 8'd0) || (w == 8'd5)) && "
     "((w >= 8'd5) ? c + 8'd8 >= w : c + w >= 8'd5);", "plan_first_next = free_plan_first;", "free_plan_first"),
    ("ibc_candgen", "plan_second_next = c >= 8'd5;", "plan_second_next = free_plan_second;", "free_plan_second"),
    ("ibc_candgen", "(pv_block_q == 6'd63)", "(free_intake_end & (pv_block_q[2:0] == 3'd7))", "free_intake_end"),
    ("ibc_candgen", "plan_pending & (lookup_block_q == 6'd0)", "plan_pending & free_insert_now", "free_insert_now"),
    ("ibc_candgen", "(lookup_block_next == 6'd0) & (plan_first_next | plan_second_next)",
     "free_insert_hold & (plan_first_next | plan_second_next)", "free_insert_hold"),
)


# Registers that the invariants of the induction proof read, by unit: (name, width)
EXPOSED = {
    "ibc_candgen": (("lookup_block_q", 6), ("lookup_count_q", 4), ("lk_valid_q", 1), ("block_index_q", 6),
                    ("pv_first_q", 1), ("pv_block_q", 6), ("blocks_ahead_q", 2), ("record_valid_q", 2),
                    ("record_complete_q", 2), ("record_answers_q", 6), ("record_entry_q", 8),
                    ("list_active_q", 1), ("list_parity_q", 1), ("parity_copy_q", 9),
                    ("upcoming_parity_q", 3), ("intake_open_q", 1), ("pv_ready", 1), ("pv_hold_q", 8),
                    ("group_valid_q", 1), ("pv_second_q", 1), ("tile_active_q", 1), ("stage_valid_q", 8),
                    ("plan_first_q", 1), ("plan_second_q", 1), ("opened_q", 1), ("group_sub_q", 2)),
    "ibc_hash": (("lookup_q", 1), ("lookup_id_q", 6), ("stage1_valid_q", 1), ("stage1_insert_q", 1),
                 ("stage1_label_q", 18), ("stage2_valid_q", 1), ("stage2_insert_q", 1), ("stage2_label_q", 18),
                 ("stage3_valid_q", 1), ("stage3_id_q", 6), ("hit_valid_q", 1), ("hit_id_q", 6),
                 ("buffer_full_q", 1), ("insert_active_q", 1), ("clear_busy_q", 1),
                 ("read_pending_q", 1), ("read_count_q", 5), ("buffer_tile_q", 4)),
    "ibc_source_buffer": (("load_second_q", 1), ("issued_word_q", 2), ("sampled_word_q", 2),
                          ("load_done", 1), ("load_target_q", 3), ("issued_target_q", 3),
                          ("sampled_target_q", 3)),
}


def expose(unit, text):
    """Bring the registers that the invariants read out to ports named x_<register>"""
    end = text.rindex("endmodule")
    text = text[:end] + "".join(f"  assign x_{name} = {name};\n" for name, _ in EXPOSED[unit]) + text[end:]
    first_port = re.search(r"\n(\s*)(input|output)\s", text)
    start = first_port.start() + 1
    ports = "".join(f"  output logic [{width - 1}:0] x_{name},\n" for name, width in EXPOSED[unit])
    return text[:start] + ports + text[start:]


def cut(unit, text):
    """Replace the unit's phase counts by free inputs, each found where the proof expects it"""
    inputs = []
    for name, old, new, port in CUTS:
        if name != unit:
            continue
        found = text.count(old)
        if found == 0:
            fail(f"{unit}: '{old}' is not where the proof expects it")
        text = text.replace(old, new)
        if port not in inputs:
            inputs.append(port)
    first_port = re.search(r"\n(\s*)(input|output)\s", text)
    if not first_port:
        fail(f"{unit} has no ports")
    start = first_port.start() + 1
    return text[:start] + "".join(f"  input  logic {port},\n" for port in inputs) + text[start:], inputs


# Invariants of the induction proof, in the environment's terms
LEMMAS = r"""
  // Blocks loaded but not yet looked up, the loads of the outstanding 16x16
  // blocks, and the lookups that the hash unit has taken but not answered
  wire [2:0] inflight = s_load_second_q + s_issued_word_q[1] + s_sampled_word_q[1] + s_load_done;
  wire [4:0] unlooked = c_lookup_count_q + inflight;
  wire [1:0] low = c_block_index_q[1:0];
  wire [4:0] outstanding = {c_blocks_ahead_q, 2'b00} - ((low == 2'd0) ? 5'd0 : 5'd4 - low);
  wire [2:0] first_block = c_block_index_q[2:0] - outstanding[2:0];
  wire p0 = first_block[2];
  wire [4:0] looked = outstanding - unlooked;
  wire [2:0] looked0 = (looked > 5'd4) ? 3'd4 : looked[2:0];
  wire [2:0] looked1 = (looked > 5'd4) ? looked[2:0] - 3'd4 : 3'd0;
  wire m0 = h_lookup_q, m1 = h_stage1_valid_q & ~h_stage1_insert_q;
  wire m2 = h_stage2_valid_q & ~h_stage2_insert_q, m3 = h_stage3_valid_q, m4 = h_hit_valid_q;
  wire [2:0] pend_0 = (m0 & ~h_lookup_id_q[2]) + (m1 & ~h_stage1_label_q[2]) + (m2 & ~h_stage2_label_q[2])
                    + (m3 & ~h_stage3_id_q[2]) + (m4 & ~h_hit_id_q[2]);
  wire [2:0] pend_1 = (m0 & h_lookup_id_q[2]) + (m1 & h_stage1_label_q[2]) + (m2 & h_stage2_label_q[2])
                    + (m3 & h_stage3_id_q[2]) + (m4 & h_hit_id_q[2]);
  wire [2:0] pend_p0 = p0 ? pend_1 : pend_0;
  wire [2:0] pend_p1 = p0 ? pend_0 : pend_1;
  wire [2:0] answers_p0 = p0 ? c_record_answers_q[5:3] : c_record_answers_q[2:0];
  wire [2:0] answers_p1 = p0 ? c_record_answers_q[2:0] : c_record_answers_q[5:3];

  always @* begin
    if (running) begin
      // Intake: at most two 16x16 blocks outstanding, a partial one counted
      assert (c_blocks_ahead_q <= 2'd2);
      if (low != 2'd0) assert (c_blocks_ahead_q != 2'd0);
      if (c_pv_first_q && c_pv_block_q[1:0] == 2'd0) assert (c_blocks_ahead_q != 2'd2);
      // Main pass: it runs on the oldest outstanding block, whose four beats are in
      if (c_list_active_q) assert (outstanding >= 5'd4);
      assert (c_group_valid_q == c_list_active_q);
      // Records: one per outstanding block, complete after its fourth beat
      if (c_blocks_ahead_q != 2'd0) assert (c_record_complete_q[p0] == (c_blocks_ahead_q == 2'd2 || low == 2'd0));
      if (c_blocks_ahead_q == 2'd2) assert (c_record_complete_q[!p0] == (low == 2'd0));
      // Loads: none in flight without an outstanding block, and the last load of
      // the only outstanding block lands before its main pass can end
      if (c_blocks_ahead_q == 2'd0) assert (inflight == 3'd0);
      if (c_list_active_q && c_blocks_ahead_q == 2'd1)
        assert (!s_load_second_q && (!s_issued_word_q[1] || c_group_sub_q == 2'd0)
                && (!s_sampled_word_q[1] || c_group_sub_q <= 2'd1) && (!s_load_done || c_group_sub_q <= 2'd2));
      // A closed intake has taken every beat of a group of eight blocks
      if (!c_intake_open_q) assert (!c_pv_ready && !c_pv_first_q && c_block_index_q[2:0] == 3'd0);
      assert (!c_lk_valid_q || c_lookup_count_q != 4'd0);
      assert (!c_pv_first_q || c_pv_block_q == c_block_index_q);
      // Hash unit: a lookup never meets an insert feed, and an insert reads its
      // sixteen tiles one at a time
      assert (!(h_lookup_q && h_buffer_full_q));
      if (!h_insert_active_q) assert (!h_read_pending_q && !h_buffer_full_q);
      assert (h_read_count_q <= 5'd16 && (!h_read_pending_q || h_read_count_q != 5'd0));
      if (h_buffer_full_q) assert (h_buffer_tile_q == h_read_count_q[3:0] - 4'd1 - {3'b000, h_read_pending_q});
      // Parities: the copies agree, and the next list is the next outstanding block
      assert (c_upcoming_parity_q == 3'b000 || c_upcoming_parity_q == 3'b111);
      assert (c_parity_copy_q == {9{c_list_parity_q}});
      assert (c_record_answers_q[2:0] <= 3'd4 && c_record_answers_q[5:3] <= 3'd4);
      assert (c_upcoming_parity_q[1] == (c_list_active_q ? !p0 : first_block[2]));
      if (c_list_active_q) assert (c_list_parity_q == p0 && c_blocks_ahead_q != 2'd0);
      assert (c_record_valid_q[p0] == (c_blocks_ahead_q != 2'd0));
      assert (c_record_valid_q[!p0] == (c_blocks_ahead_q == 2'd2));
      // The second word that the store takes is the newest load but one at most
      if (s_sampled_word_q[1])
        assert (s_sampled_target_q == c_block_index_q[2:0] - 3'd1 - {2'b00, s_load_second_q});
      // With hashing, loaded blocks not yet looked up are the newest outstanding
      // ones, and each record's answers plus its lookups in the hash pipeline
      // equal the lookups taken of its block; without, nothing is looked up
      if (cfg_hash_en) begin
        assert (c_block_index_q[2:0] == c_lookup_block_q[2:0] + unlooked[2:0]);
        assert (unlooked <= outstanding);
        if (c_blocks_ahead_q == 2'd0) assert (pend_0 == 3'd0 && pend_1 == 3'd0);
        if (c_blocks_ahead_q != 2'd0) assert (answers_p0 + pend_p0 == looked0);
        if (c_blocks_ahead_q == 2'd1) assert (pend_p1 == 3'd0);
        if (c_blocks_ahead_q == 2'd2) assert (answers_p1 + pend_p1 == looked1);
        if (c_list_active_q) assert (looked >= 5'd4 && looked <= outstanding && answers_p0 == 3'd4);
      end else begin
        assert (c_lookup_count_q == 4'd0 && !c_lk_valid_q && c_lookup_block_q[2:0] == 3'd0);
        assert (pend_0 == 3'd0 && pend_1 == 3'd0);
      end
    end
  end
"""


# Events that the cover run must reach
COVER_TEXT = f"""
  always @* begin
    if (running) begin
      cover (lk_valid && lk_ready && lookup_select == 3'd{ENTRY});
      cover (store_enable[{WORD}]);
      cover (store_enable[{WORD}] && lk_valid && lk_ready);
    end
  end
"""


def write_table_stub(work):
    """The hash table with no contents: its read data is left undriven and made free"""
    (work / "table_stub.sv").write_text(
        "// Hash table without contents\n\n"
        "module ibc_sram_2048x39 (\n"
        "  input  logic        clk,\n  input  logic        ce,\n  input  logic        we,\n"
        "  input  logic [10:0] addr,\n  input  logic [38:0] wdata,\n  output logic [38:0] rdata\n"
        ");\nendmodule\n")


PREFIX = {"candgen": ("ibc_candgen", "c_"), "hash": ("ibc_hash", "h_"), "source": ("ibc_source_buffer", "s_")}


def write_environment(work, free, lemmas):
    """Join the scheduler, the hash unit and the source buffer as the design does"""
    ports = sorted({port for inputs in free.values() for port in inputs})
    links = {}
    wires = []
    for unit, inputs in free.items():
        module, prefix = PREFIX[unit]
        links[unit] = ("".join(f".{port}({port}), " for port in inputs)
                       + "".join(f".x_{name}({prefix}{name}), " for name, _ in EXPOSED[module]))
        wires += [f"  wire [{width - 1}:0] {prefix}{name};" for name, width in EXPOSED[module]]
    wire_text = "\n".join(wires)
    lemma_text = (LEMMAS + COVER_TEXT) if lemmas else ""
    text = f"""// Lookups against the writes of store word {WORD}

module environment (
  input wire {", ".join(ports)},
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
  input wire [2047:0] rd_data,
  input wire [511:0] lookup_block,
  input wire [5:0] insert_row, insert_column
);
  wire tile_start, source_available, open, load, load_done, ins_valid, ins_ready, lk_valid, lk_ready;
  wire hit_valid, hit, clear_busy, source_load;
  wire [5:0] load_block, ins_sb_row, ins_sb_col, lk_id, hit_id;
  wire [2:0] lookup_select, source_select;
  wire [8:0] hit_col, hit_row;
  wire [15:0] store_enable;
{wire_text}

  ibc_candgen u_candgen (
    {links["candgen"]}.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .free_more_groups(free_more_groups),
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
    {links["hash"]}.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .clear(tile_start), .clear_busy(clear_busy),
    .ins_valid(ins_valid), .ins_ready(ins_ready), .ins_sb_row(insert_row), .ins_sb_col(insert_column),
    .rd_req(), .rd_req_copy(), .rd_gnt(rd_gnt), .rd_rq(), .rd_cg(), .rd_data_valid(rd_data_valid),
    .rd_data(rd_data), .lk_valid(lk_valid), .lk_ready(lk_ready), .lk_block(lookup_block),
    .lk_id(lk_id), .hit_valid(hit_valid), .hit(hit), .hit_id(hit_id), .hit_col(hit_col),
    .hit_row(hit_row), .idle()
  );

  sb_gold u_source (
    {links["source"]}.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .dbg_sram_rdata(sram_rdata), .dbg_sram_ce(),
    .dbg_sram_we(), .dbg_sram_addr(), .dbg_sram_wdata(), .dbg_store_enable(store_enable),
    .dbg_word(), .src_valid(src_valid), .src_ready(), .src_data(src_data),
    .source_available(source_available), .open(open), .load(load), .load_block(load_block),
    .load_done(load_done), .lane_load(source_load), .lane_select(source_select), .lane_source(),
    .lookup_select(lookup_select), .lookup_source()
  );

`ifdef FORMAL
  // Start in reset. The ring changes the settings only at the edge that
  // starts a tile. Of the settings, only hash_en still reaches the property
  // after the cuts, so the others are left free.
  reg running = 1'b0;
  reg tile_start_q = 1'b0;
  reg hash_en_q;
  always @(posedge clk) begin
    running <= 1'b1;
    tile_start_q <= tile_start & rst_n;
    hash_en_q <= cfg_hash_en;
  end

  always @* begin
    assume (!scan_en);
    if (!running) assume (!rst_n);
    if (running && !tile_start_q) assume (cfg_hash_en == hash_en_q);

    // The hash unit takes no lookup of the entry at the edge that writes the word
    if (running) assert (!(lk_valid && lk_ready && lookup_select == 3'd{ENTRY} && store_enable[{WORD}]));
  end
{lemma_text}
`endif

endmodule
"""
    (work / "environment.v").write_text(text)


def verdict(log):
    """Print the engine's summary and return pass, fail or undecided"""
    text = log.read_text()
    for line in text.splitlines():
        if "summary:" in line or "DONE" in line:
            say(line.split("]", 1)[-1].strip())
    if "DONE (PASS, rc=0)" in text:
        return "pass"
    if "DONE (FAIL" in text:
        return "fail"
    return "undecided"


def count_cells(work):
    """Count the registers left on clk and fail on any other clock or a latch"""
    registers = first.check_clocks(work)
    text = (work / "environment.il").read_text()
    if "$mem" in text:
        fail("a memory is left in the lookup proof")
    return registers


def main():
    parser = argparse.ArgumentParser(description="Prove that no lookup reads store entry 6 while word 13 is written")
    parser.add_argument("--buffer", type=Path, default=ROOT / "rtl/ibc_source_buffer.sv")
    parser.add_argument("--patch", type=Path, help="a patch of the scheduler, hash unit or source buffer, for a bad case")
    parser.add_argument("--work", type=Path, default=ROOT / "build/h_f8_lookup")
    parser.add_argument("--pdr", action="store_true", help="leave out the invariants and search with abc pdr")
    parser.add_argument("--depth", type=int, default=8, help="k-induction depth")
    parser.add_argument("--limit", type=int, default=ENGINE_LIMIT, help="engine limit in seconds")
    parser.add_argument("--design", type=Path, help="a design file whose defines and lane count the RTL is read with")
    args = parser.parse_args()

    started = time.monotonic()
    missing = [tool for tool in TOOLS if not shutil.which(tool)]
    if missing:
        fail(f"missing tools: {', '.join(missing)}")
    work = args.work.resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    sources = [args.buffer, ROOT / "rtl/ibc_candgen.sv", ROOT / "rtl/ibc_hash.sv", ROOT / "rtl/ibc_clock_gate.sv"]
    for source in sources:
        say(f"{source.relative_to(ROOT) if source.is_relative_to(ROOT) else source}, "
            f"md5 {hashlib.md5(source.read_bytes()).hexdigest()}")
    defines, lanes, options = {}, LANES, ""
    if args.design:
        defines, lanes = parity.read_design(args.design)
        options = "".join(f"-D {name}={value} " for name, value in defines.items())
        say(f"{args.design}: defines {', '.join(f'{name}={value}' for name, value in defines.items()) or 'none'}, "
            f"{lanes} lanes")

    cells = [ROOT / "rtl/ibc_clock_gate.sv", ROOT / "tb/models/ICGx1_ASAP7_75t_L.sv"]
    (work / "gate_cells.sv").write_text("".join(path.read_text() for path in cells))
    # A patch of the three units, for a bad case, applies to copies of them.
    units = {name: ROOT / f"rtl/{name}.sv" for name in ("ibc_candgen", "ibc_hash")}
    units["ibc_source_buffer"] = args.buffer
    if args.patch:
        patched = work / "patched"
        (patched / "rtl").mkdir(parents=True)
        for name, path in units.items():
            shutil.copy(path, patched / f"rtl/{name}.sv")
        say(f"{args.patch}, md5 {hashlib.md5(args.patch.read_bytes()).hexdigest()}")
        if first.run(["patch", "-p1", "--forward", "--batch", "-i", str(args.patch.resolve())],
                     patched, "../patch.log") != 0:
            fail(f"the patch does not apply, see {work}/patch.log")
        if all((patched / f"rtl/{name}.sv").read_text() == path.read_text() for name, path in units.items()):
            fail("the patch changes nothing")
        units = {name: patched / f"rtl/{name}.sv" for name in units}
    candgen = units["ibc_candgen"]
    hash_text, hash_free = cut("ibc_hash", units["ibc_hash"].read_text())
    (work / "hash.sv").write_text(expose("ibc_hash", hash_text))
    # The scheduler is elaborated on its own, so its lane count is set in its text.
    candgen_text, candgen_free = cut("ibc_candgen", first.prepare_candgen(candgen.read_text()))
    if candgen_text.count("parameter int LANES = 4,") != 1:
        fail("the scheduler's lane count is not where the proof expects it")
    candgen_text = expose("ibc_candgen", candgen_text)
    (work / "candgen_cut.sv").write_text(candgen_text.replace("parameter int LANES = 4,",
                                                              f"parameter int LANES = {lanes},"))
    # The buffer's preparation drops the low-power branches, so a design file's
    # branches are taken here, before it.
    buffer_text = units["ibc_source_buffer"].read_text()
    if args.design:
        buffer_text = parity.live_text(buffer_text, defines)
    buffer_text, buffer_free = cut("ibc_source_buffer", buffer_text)
    (work / "gold.sv").write_text(first.prepare_buffer(expose("ibc_source_buffer", buffer_text), "sb_gold"))
    write_table_stub(work)
    write_environment(work, {"candgen": candgen_free, "hash": hash_free, "source": buffer_free}, not args.pdr)
    say(f"{len(CUTS)} phase counts cut to free inputs")

    files = ["candgen_cut.sv", "hash.sv", "table_stub.sv", "gold.sv", "gate_cells.sv"]
    (work / "environment.ys").write_text(
        f"read_slang {options}{' '.join(files)} --top ibc_candgen --top ibc_hash --top sb_gold\n"
        "read_verilog -formal environment.v\nprep -top environment\nflatten\n"
        "setundef -undriven -anyseq\nopt_clean\nmemory\nopt_clean\nwrite_rtlil environment.il\n")
    if first.run(["yosys", "-q", "-s", "environment.ys"], work, "environment.log") != 0:
        fail(f"yosys could not build the lookup proof, see {work}/environment.log")
    registers = count_cells(work)
    say(f"scheduler ({lanes} lanes), hash unit and source buffer joined, {registers} register cells on clk "
        "before the cone of the property is taken")

    if args.pdr:
        engine, depth = "abc pdr", ""
    else:
        engine, depth = "smtbmc yices", f"depth {args.depth}\n"
    (work / "lookup.sby").write_text(
        f"[options]\nmode prove\n{depth}timeout {args.limit}\n\n[engines]\n{engine}\n\n"
        "[script]\nread_rtlil environment.il\nhierarchy -top environment\n\n[files]\nenvironment.il\n")
    what = "alone" if args.pdr else f"with {LEMMAS.count('assert (')} invariants, depth {args.depth}"
    say(f"{engine} of the lookup property {what}, word {WORD} against lookups of entry {ENTRY}")
    status = first.run(["sby", "-f", "lookup.sby"], work, "lookup_sby.log", args.limit + 300)
    if status is None:
        say("the engine was killed at the wall-clock limit")
    result = verdict(work / "lookup_sby.log")
    if result == "fail":
        for trace in sorted(work.glob("lookup/engine_*/trace*.vcd")):
            say(f"counterexample {trace}")
    if result != "pass":
        say(f"total {time.monotonic() - started:.0f} s")
        fail(f"lookup property {result}, see {work}")
    if not args.pdr:
        (work / "reach.sby").write_text(
            f"[options]\nmode cover\ndepth {COVER_DEPTH}\ntimeout {args.limit}\n\n[engines]\nsmtbmc yices\n\n"
            "[script]\nread_rtlil environment.il\nhierarchy -top environment\n\n[files]\nenvironment.il\n")
        say(f"cover run of the model to depth {COVER_DEPTH}")
        first.run(["sby", "-f", "reach.sby"], work, "reach_sby.log", args.limit + 300)
        text = (work / "reach_sby.log").read_text()
        reached = len(re.findall(r"Reached cover statement", text))
        missed = len(re.findall(r"Unreached cover statement", text))
        say(f"{reached} of {COVERS} cover statements reached, {missed} unreached")
        if "DONE (PASS" not in text or reached != COVERS:
            say(f"total {time.monotonic() - started:.0f} s")
            fail(f"the cover run did not reach every cover statement, see {work}/reach_sby.log")
    say(f"total {time.monotonic() - started:.0f} s")
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
