// Distinct vector probe

`timescale 1ns / 1ps

import ibc_model::*;

module distinct_vectors_probe;

`ifdef IBC_LANES
  localparam int LANES = `IBC_LANES;
`else
  localparam int LANES = 3;
`endif

  typedef tile_model #(LANES) tile_t;

  localparam int MAX_MESSAGES = 20;

  // Measures of a superblock
  localparam int MEASURES = 5;
  localparam string NAMES[MEASURES] = '{"scored", "groups8", "distinct8", "distinct16", "distinct_sb"};

  int errors = 0;
  longint main_reads = 0;
  longint lane_scores = 0;

  // Counts by {tag, superblock}
  int scored[int];
  int distinct8[int];
  int distinct16[int];
  int distinct_sb[int];
  int groups8[int];

  // Vectors seen, by {tag, superblock, block, dx, dy} at each unit, and
  // groups by their start in place of dx
  bit seen_groups[longint];
  bit seen8[longint];
  bit seen16[longint];
  bit seen_sb[longint];

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_MESSAGES) $display("distinct_vectors: ERROR %s", text);
  endfunction

  function automatic int sb_key(int tag, int sb);
    return {tag[7:0], sb[11:0]};
  endfunction

  function automatic longint vector_key(int tag, int sb, int block, int dx, int dy);
    return {6'd0, tag[7:0], sb[11:0], block[5:0], dx[15:0], dy[15:0]};
  endfunction

  // Add one scored vector of an 8x8 block
  function automatic void note(int tag, int sb, int block, int dx, int dy);
    int key = sb_key(tag, sb);
    longint key8 = vector_key(tag, sb, block, dx, dy);
    longint key16 = vector_key(tag, sb, block & 'h3C, dx, dy);
    longint key_sb = vector_key(tag, sb, 0, dx, dy);
    if (!scored.exists(key)) begin
      scored[key] = 0;
      distinct8[key] = 0;
      distinct16[key] = 0;
      distinct_sb[key] = 0;
      groups8[key] = 0;
    end
    scored[key]++;
    if (!seen8.exists(key8)) begin
      seen8[key8] = 1;
      distinct8[key]++;
    end
    if (!seen16.exists(key16)) begin
      seen16[key16] = 1;
      distinct16[key]++;
    end
    if (!seen_sb.exists(key_sb)) begin
      seen_sb[key_sb] = 1;
      distinct_sb[key]++;
    end
  endfunction

  // Add the group of a main read with a valid lane
  function automatic void note_group(int tag, int sb, int block, int start, int dy);
    int key = sb_key(tag, sb);
    longint key_group = vector_key(tag, sb, block, start, dy);
    if (!seen_groups.exists(key_group)) begin
      seen_groups[key_group] = 1;
      groups8[key]++;
    end
  endfunction

  // Check the lane count
  initial begin
    #1;
    if ($bits(ibc_search_tb.dut.u_result.in_mask) != LANES)
      fail($sformatf("the design has %0d lanes and the probe %0d", $bits(ibc_search_tb.dut.u_result.in_mask), LANES));
    $display("distinct_vectors: counting the valid lanes of every main read at %0d lanes", LANES);
  end

  // Count the valid lanes of each main read
  // A lane's dx is the group start plus its lane number, and every lane of
  // a read shares dy.
  always @(posedge ibc_search_tb.clk)
    if (ibc_search_tb.dut.u_result.rst_n === 1'b1 && ibc_search_tb.dut.u_result.in_valid === 1'b1
        && ibc_search_tb.dut.u_result.in_pv_read === 1'b0) begin
      logic [LANES-1:0] mask;
      int group_start;
      int dy;
      int block;
      int sb;
      int tag;

      mask = ibc_search_tb.dut.u_result.in_mask;
      group_start = int'(ibc_search_tb.dut.u_result.in_group);
      dy = wrap16(int'(ibc_search_tb.dut.u_result.in_dy));
      block = int'(ibc_search_tb.dut.u_result.in_block);
      sb = int'(ibc_search_tb.dut.u_result.in_superblock);
      tag = int'(ibc_search_tb.dut.u_result.tag);
      main_reads++;
      if ($isunknown({mask, ibc_search_tb.dut.u_result.in_group, ibc_search_tb.dut.u_result.in_dy,
                      ibc_search_tb.dut.u_result.in_block, ibc_search_tb.dut.u_result.in_superblock,
                      ibc_search_tb.dut.u_result.tag}))
        fail($sformatf("%0t ns, a main read with unknown bits", $time));
      else begin
        for (int l = 0; l < LANES; l++)
          if (mask[l]) begin
            lane_scores++;
            note(tag, sb, block, wrap16(group_start + l), dy);
          end
        if (mask != '0) note_group(tag, sb, block, wrap16(group_start), dy);
      end
    end

  // Replay the model's lists of one tile
  // The hash table fills as the model's own evaluation fills it, so a copy
  // of the tile is stepped through the same opening order. Each vector of
  // the list that is valid for an 8x8 block is one scored candidate.
  function automatic void replay(tile_t t, ref int counts[][MEASURES]);
    tile_t copy = new(t.cfg);
    copy.rec = t.rec;
    copy.src = t.src;
    copy.pv_dx = t.pv_dx;
    copy.pv_dy = t.pv_dy;
    counts = new[t.superblocks()];
    for (int n = 0; n < t.superblocks(); n++) begin
      bit groups[longint];
      bit vectors8[longint];
      bit vectors16[longint];
      bit vectors_sb[longint];
      int candidates = 0;
      copy.insert_for_opening(n);
      copy.look_up(n);
      for (int j = 0; j < 16; j++) begin
        int list_dx[$];
        int list_dy[$];
        int pdx = t.pv_dx[t.pv_index(n, 4 * j, 0)];
        int pdy = t.pv_dy[t.pv_index(n, 4 * j, 0)];

        // Form the list as the model does
        for (int i = 0; i < 4; i++) begin
          int b = 4 * j + i;
          if (!LIST_OUTSIDE_PVS && !t.inside_tile(t.block_x(n, b), t.block_y(n, b))) continue;
          for (int p = 0; p < 2; p++) begin
            list_dx.push_back(tile_t::home_start(t.pv_dx[t.pv_index(n, b, p)]));
            list_dy.push_back(t.pv_dy[t.pv_index(n, b, p)]);
          end
        end
        for (int i = 0; i < 4; i++)
          if (copy.hit_found[4 * j + i]) begin
            list_dx.push_back(tile_t::home_start(copy.hit_dx[4 * j + i]));
            list_dy.push_back(copy.hit_dy[4 * j + i]);
          end
        for (int m = 0; m < t.cfg.pat_rows; m++)
          for (int k = 0; k < t.cfg.pat_cols; k++) begin
            list_dx.push_back(tile_t::group_start(tile_t::home_group(pdx) + k - t.cfg.pat_cols / 2));
            list_dy.push_back(wrap16(pdy + m - t.cfg.pat_rows / 2));
          end
        while (list_dx.size() > t.group_budget()) begin
          void'(list_dx.pop_back());
          void'(list_dy.pop_back());
        end

        // Collect the valid vectors and their groups
        foreach (list_dx[g])
          for (int l = 0; l < LANES; l++) begin
            int dx = wrap16(list_dx[g] + l);
            int dy = list_dy[g];
            for (int i = 0; i < 4; i++) begin
              int b = 4 * j + i;
              if (t.valid(n, t.block_x(n, b), t.block_y(n, b), dx, dy)) begin
                candidates++;
                groups[vector_key(0, 0, b, list_dx[g], dy)] = 1;
                vectors8[vector_key(0, 0, b, dx, dy)] = 1;
                vectors16[vector_key(0, 0, 4 * j, dx, dy)] = 1;
                vectors_sb[vector_key(0, 0, 0, dx, dy)] = 1;
              end
            end
          end
      end
      counts[n] = '{candidates, groups.num(), vectors8.num(), vectors16.num(), vectors_sb.num()};
    end
  endfunction

  function automatic string padded(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  // Compare with the model and report at the end of the run
  final begin
    automatic int measured = 0;
    automatic int low[MEASURES] = '{default: 0};
    automatic int high[MEASURES] = '{default: 0};
    automatic longint total[MEASURES] = '{default: 0};

    $display("distinct_vectors: %0d main reads, %0d valid lanes", main_reads, lane_scores);
    if (ibc_search_tb.errors != 0) fail($sformatf("the bench counted %0d errors", ibc_search_tb.errors));
    if (ibc_search_tb.tiles.size() == 0) fail("the bench holds no tile");

    $display("distinct_vectors: %s %8s %8s %8s %9s %10s %11s", padded("tag sb", 8), "model", "scored", "groups",
             "per 8x8", "per 16x16", "superblock");
    foreach (ibc_search_tb.tiles[i]) begin
      automatic tile_t t = ibc_search_tb.tiles[i];
      automatic int replayed[][MEASURES];
      replay(t, replayed);
      for (int n = 0; n < t.superblocks(); n++) begin
        automatic int key = sb_key(t.cfg.tag, n);
        automatic int counts[MEASURES] = '{default: 0};
        if (scored.exists(key))
          counts = '{scored[key], groups8[key], distinct8[key], distinct16[key], distinct_sb[key]};
        $display("distinct_vectors: %s %8d %8d %8d %9d %10d %11d", padded($sformatf("%0d %0d", t.cfg.tag, n), 8),
                 t.candidates[n], counts[0], counts[1], counts[2], counts[3], counts[4]);

        // Hold the lanes to the model and the replay to both
        if (counts[0] != t.candidates[n])
          fail($sformatf("tag %0d sb %0d: the lanes scored %0d candidates, the model %0d", t.cfg.tag, n, counts[0], t.candidates[n]));
        if (replayed[n][0] != t.candidates[n])
          fail($sformatf("tag %0d sb %0d: the replayed lists give %0d candidates, the model %0d", t.cfg.tag, n, replayed[n][0], t.candidates[n]));
        for (int m = 1; m < MEASURES; m++)
          if (counts[m] != replayed[n][m])
            fail($sformatf("tag %0d sb %0d: the lanes give %0d for %s, the replayed lists %0d", t.cfg.tag, n, counts[m], NAMES[m], replayed[n][m]));

        // Take the statistics over superblocks that score candidates
        if (t.candidates[n] == 0) continue;
        for (int m = 0; m < MEASURES; m++) begin
          if (measured == 0 || counts[m] < low[m]) low[m] = counts[m];
          if (measured == 0 || counts[m] > high[m]) high[m] = counts[m];
          total[m] += counts[m];
        end
        measured++;
      end
    end

    if (lane_scores == 0) fail("no main read had a valid lane, so nothing was counted");
    if (measured == 0) fail("no superblock of the last session scored a candidate");
    $display("distinct_vectors: %0d superblocks score candidates", measured);
    if (measured > 0)
      for (int m = 0; m < MEASURES; m++)
        $display("distinct_vectors: RESULT lanes %0d %s min %0d mean %0.1f max %0d", LANES, NAMES[m], low[m],
                 real'(total[m]) / real'(measured), high[m]);
    if (errors == 0) $display("DISTINCT VECTORS PASS");
    else $display("DISTINCT VECTORS FAIL: %0d errors", errors);
  end

endmodule
