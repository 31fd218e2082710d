// Search engine testbench

`timescale 1ns / 1ps

import ibc_model::*;

// Tile content and PVs
class stimulus #(int LANES = 4);
  typedef tile_model #(LANES) tile_t;

  localparam int GLYPHS = 8;

  longint unsigned state;
  byte unsigned glyph[GLYPHS][256];

  function int unsigned draw();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[31:0];
  endfunction

  function int pick(int low, int high);
    int unsigned span = high - low + 1;
    return low + int'(draw() % span);
  endfunction

  function new(longint unsigned seed_state);
    state = (seed_state == 0) ? 1 : seed_state;
    for (int g = 0; g < GLYPHS; g++) begin
      int ground = pick(0, 255);
      int ink = (ground + 64 + pick(0, 127)) & 255;
      for (int i = 0; i < 256; i++)
        glyph[g][i] = (pick(0, 99) < 35) ? ink : ground;
    end
  endfunction

  function config_t make_config(int cols8, int rows8, int lambda, int pat_cols, int pat_rows, int budget,
                                bit hash_en);
    config_t c;
    c.tag = 0;
    c.cols8 = cols8;
    c.rows8 = rows8;
    c.lambda = lambda;
    c.pat_cols = pat_cols;
    c.pat_rows = pat_rows;
    c.budget = budget;
    c.hash_en = hash_en;
    return c;
  endfunction

  function int block_index(int x, int y);
    int u = (x % 64) / 8;
    int v = (y % 64) / 8;
    return (u & 1) | ((v & 1) << 1) | ((u & 2) << 1) | ((v & 2) << 2) | ((u & 4) << 2) | ((v & 4) << 3);
  endfunction

  function void fill_noise(tile_t t);
    foreach (t.rec[i]) t.rec[i] = draw();
    foreach (t.src[i]) t.src[i] = draw();
  endfunction

  function void paint_glyph(tile_t t, bit to_source, int x, int y, int g);
    for (int i = 0; i < 16; i++)
      for (int j = 0; j < 16; j++)
        if (y + i < 64 * t.height && x + j < t.stride) begin
          if (to_source) t.src[(y + i) * t.stride + x + j] = glyph[g][16 * i + j];
          else t.rec[(y + i) * t.stride + x + j] = glyph[g][16 * i + j];
        end
  endfunction

  function void paint_flat(tile_t t, bit to_source, int x, int y, int value);
    for (int i = 0; i < 16; i++)
      for (int j = 0; j < 16; j++)
        if (y + i < 64 * t.height && x + j < t.stride) begin
          if (to_source) t.src[(y + i) * t.stride + x + j] = value;
          else t.rec[(y + i) * t.stride + x + j] = value;
        end
  endfunction

  // Copy a 16x16 region of the reconstruction into the source with a little noise
  function void paint_copy(tile_t t, int x, int y, int dx, int dy, int noise);
    for (int i = 0; i < 16; i++)
      for (int j = 0; j < 16; j++) begin
        int sx = x + dx + j;
        int sy = y + dy + i;
        int value;
        if (sx < 0 || sy < 0 || sx >= t.stride || sy >= 64 * t.height) continue;
        value = t.rec[sy * t.stride + sx] + pick(-noise, noise);
        if (value < 0) value = 0;
        if (value > 255) value = 255;
        t.src[(y + i) * t.stride + x + j] = value;
      end
  endfunction

  function void set_pv(tile_t t, int n, int b, int p, int dx, int dy);
    t.pv_dx[t.pv_index(n, b, p)] = wrap16(dx);
    t.pv_dy[t.pv_index(n, b, p)] = wrap16(dy);
  endfunction

  function bit random_valid(tile_t t, int n, int b, output int dx, output int dy);
    int bx = t.block_x(n, b);
    int by = t.block_y(n, b);
    int x_low = (bx > 560) ? bx - 560 : 0;
    int y_low = (by > 136) ? by - 136 : 0;
    int x_high = 8 * t.cfg.cols8 - 8;
    int y_high = (by < 8 * t.cfg.rows8 - 8) ? by : 8 * t.cfg.rows8 - 8;
    dx = 0;
    dy = 0;
    if (x_high < x_low || y_high < y_low) return 0;
    for (int k = 0; k < 24; k++) begin
      dx = pick(x_low, x_high) - bx;
      dy = pick(y_low, y_high) - by;
      if (t.valid(n, bx, by, dx, dy)) return 1;
    end
    return 0;
  endfunction

  // Choose a vector near a superblock edge, where the validity rules change
  function void edge_vector(tile_t t, int n, int b, output int dx, output int dy);
    int r = n / t.width;
    int c = n % t.width;
    int x = 64 * pick((c > 8) ? c - 8 : 0, c) + pick(-9, 9);
    int y = 64 * pick((r > 0) ? r - 1 : 0, r) + pick(-9, 9);
    dx = x - t.block_x(n, b);
    dy = y - t.block_y(n, b);
  endfunction

  function void wild_vector(output int dx, output int dy);
    int choice = pick(0, 3);
    dx = (choice == 0) ? -32768 : (choice == 1) ? 32767 : wrap16(pick(0, 65535));
    dy = (pick(0, 1) == 1) ? wrap16(pick(0, 65535)) : pick(-200, 200);
  endfunction

  // Fill a tile with screen content and PVs of every kind
  function void fill_screen(tile_t t, int glyph_percent, int flat_percent, int copy_percent);
    int cells_x = t.stride / 16;
    int cells_y = 4 * t.height;
    int copy_dx[] = new[cells_x * cells_y];
    int copy_dy[] = new[cells_x * cells_y];
    bit copied[] = new[cells_x * cells_y];
    fill_noise(t);

    // Paint the reconstruction
    for (int cy = 0; cy < cells_y; cy++)
      for (int cx = 0; cx < cells_x; cx++) begin
        int roll = pick(0, 99);
        if (roll < glyph_percent) paint_glyph(t, 0, 16 * cx, 16 * cy, pick(0, GLYPHS - 3));
        else if (roll < glyph_percent + flat_percent) paint_flat(t, 0, 16 * cx, 16 * cy, pick(0, 255));
      end

    // Paint the source
    for (int cy = 0; cy < cells_y; cy++)
      for (int cx = 0; cx < cells_x; cx++) begin
        int x = 16 * cx;
        int y = 16 * cy;
        int n = (y / 64) * t.width + x / 64;
        int roll = pick(0, 99);
        int dx, dy;
        copied[cy * cells_x + cx] = 0;
        if (roll < glyph_percent) paint_glyph(t, 1, x, y, pick(0, GLYPHS - 3));
        else if (roll < glyph_percent + flat_percent) paint_flat(t, 1, x, y, pick(0, 255));
        else if (roll < glyph_percent + flat_percent + copy_percent &&
                 random_valid(t, n, block_index(x, y), dx, dy)) begin
          paint_copy(t, x, y, dx, dy, pick(0, 2));
          copied[cy * cells_x + cx] = 1;
          copy_dx[cy * cells_x + cx] = dx;
          copy_dy[cy * cells_x + cx] = dy;
        end
      end

    // Choose the PVs
    for (int n = 0; n < t.superblocks(); n++)
      for (int b = 0; b < BLOCKS; b++)
        for (int p = 0; p < 2; p++) begin
          int x = t.block_x(n, b);
          int y = t.block_y(n, b);
          int cell_index = (y / 16) * cells_x + x / 16;
          int roll = pick(0, 99);
          int dx, dy;
          if (roll < 35 && copied[cell_index]) begin
            dx = copy_dx[cell_index] + pick(-2, 2);
            dy = copy_dy[cell_index] + pick(-1, 1);
          end else if (roll < 70) begin
            if (!random_valid(t, n, b, dx, dy)) begin
              dx = pick(-70, 8);
              dy = pick(-70, 8);
            end
          end else if (roll < 82)
            edge_vector(t, n, b, dx, dy);
          else if (roll < 92) begin
            dx = pick(-90, 20);
            dy = pick(-90, 20);
          end else
            wild_vector(dx, dy);
          set_pv(t, n, b, p, dx, dy);
        end
  endfunction

  function tile_t make_tile(int cols8, int rows8, int lambda, int pat_cols, int pat_rows, int budget,
                            bit hash_en);
    tile_t t = new(make_config(cols8, rows8, lambda, pat_cols, pat_rows, budget, hash_en));
    fill_screen(t, 20, 6, 45);
    return t;
  endfunction

  // Workload: every scored candidate of row 1 lies in the above row
  function tile_t make_workload_tile();
    tile_t t = new(make_config(40, 16, 4, 10, 11, 118, 1));
    fill_noise(t);
    for (int c = 0; c < 5; c++)
      for (int cy = 0; cy < 4; cy++)
        for (int cx = 0; cx < 3; cx++)
          if (pick(0, 99) < 45) paint_glyph(t, 0, 64 * c + 16 * cx, 16 * cy, pick(0, GLYPHS - 1));
    for (int n = 0; n < t.superblocks(); n++) begin
      int r = n / t.width;
      int c = n % t.width;
      for (int j = 0; j < 16; j++) begin
        int bx0 = t.block_x(n, 4 * j);
        int by0 = t.block_y(n, 4 * j);
        int x_left = 4 * pick(0, (64 * c + 8) / 4);
        int y_top = pick(0, 38);
        int base = x_left + 20 - bx0;
        int pdx = base + pick(0, 3);
        int pdy = y_top + 5 - by0;
        int roll = pick(0, 99);
        set_pv(t, n, 4 * j, 0, pdx, pdy);
        set_pv(t, n, 4 * j, 1, base + 4 * pick(-5, 4) + pick(0, 3), pdy + pick(-5, 5));
        for (int i = 1; i < 4; i++)
          for (int p = 0; p < 2; p++)
            set_pv(t, n, 4 * j + i, p, base + 4 * pick(-5, 4) + pick(0, 3), pdy + pick(-5, 5));
        if (r == 0) begin
          if (roll < 30) paint_glyph(t, 1, bx0, by0, pick(0, GLYPHS - 1));
        end else if (roll < 40)
          paint_glyph(t, 1, bx0, by0, pick(0, GLYPHS - 1));
        else if (roll < 85)
          paint_copy(t, bx0, by0, base + 4 * pick(-5, 4) + pick(0, 3), pdy + pick(-5, 5), pick(1, 3));
      end
    end
    return t;
  endfunction

  function tile_t directed_far_tile(int cols8);
    tile_t t = make_tile(cols8, 17, 3, 0, 0, 8, 1);
    int w = t.width;
    // Block (448, 128)
    set_pv(t, 2 * w + 7, 0, 0, -448, -68);
    set_pv(t, 2 * w + 7, 0, 1, -448, -64);
    if (w == 16) begin
      // Block (960, 128) reaches a slot that (1, 15) has replaced
      set_pv(t, 2 * w + 15, 0, 0, -452, -60);
      set_pv(t, 2 * w + 15, 0, 1, -448, -64);
      set_pv(t, 2 * w + 7, 0, 0, -452, -60);
      set_pv(t, 2 * w + 15, 1, 0, -452, -60);
    end
    return t;
  endfunction

  function tile_t directed_rate_tile();
    tile_t t = new(make_config(40, 16, 4, 2, 2, 12, 1));
    int n = 9;
    int bx = 256;
    int by = 64;
    int px = 40, py = -40;
    int ax = -110, ay = -39;
    int qx = -210, qy = -37;
    int glyph_number = GLYPHS - 1;
    fill_noise(t);
    for (int i = 0; i < t.src.size(); i++) t.src[i] = 30 + draw() % 190;

    // Copies with SAD16 1000 at rate 128 and 995 at rate 130
    for (int i = 0; i < 16; i++)
      for (int j = 0; j < 16; j++) begin
        int value = t.src[(by + i) * t.stride + bx + j];
        t.rec[(by + ay + i) * t.stride + bx + ax + j] = value + ((16 * i + j < 250) ? 4 : 0);
        t.rec[(by + qy + i) * t.stride + bx + qx + j] = value + ((16 * i + j < 248) ? 4 : (16 * i + j == 248) ? 3 : 0);
      end
    set_pv(t, n, 0, 0, px, py);
    set_pv(t, n, 0, 1, ax, ay);
    set_pv(t, n, 1, 0, qx, qy);
    set_pv(t, n, 1, 1, px, py);
    for (int b = 2; b < 4; b++)
      for (int p = 0; p < 2; p++) set_pv(t, n, b, p, px, py);

    // One glyph in (0, 1) and (0, 4), searched from row 1
    paint_glyph(t, 0, 80, 16, glyph_number);
    paint_glyph(t, 0, 272, 16, glyph_number);
    paint_glyph(t, 1, 96, 96, glyph_number);
    paint_glyph(t, 1, 144, 64, glyph_number);
    paint_glyph(t, 1, 224, 112, glyph_number);
    paint_glyph(t, 1, 304, 80, glyph_number);

    // PVs at every column phase and row quad phase
    for (int m = 0; m < t.superblocks(); m++)
      for (int b = 0; b < BLOCKS; b++) begin
        if (m == n && b < 4) continue;
        for (int p = 0; p < 2; p++) begin
          int dx, dy;
          int bxp = t.block_x(m, b);
          int byp = t.block_y(m, b);
          bit found = 0;
          for (int k = 0; k < 64 && !found; k++)
            if (random_valid(t, m, b, dx, dy) && ((bxp + dx) & 7) == ((b + 3 * p) & 7) && ((byp + dy) & 3) == ((b >> 3) & 3))
              found = 1;
          if (!found) begin
            dx = pick(-40, 8) * 4 + (b & 7) - bxp % 8;
            dy = pick(-60, 4);
          end
          set_pv(t, m, b, p, dx, dy);
        end
      end
    return t;
  endfunction

  // Only the outside half of a straddling 16x16 block copies the reconstruction exactly
  function tile_t directed_edge_tile();
    tile_t t = make_tile(37, 16, 3, 1, 1, 12, 1);
    for (int i = 0; i < 16; i++)
      for (int j = 0; j < 16; j++) t.rec[(16 + i) * t.stride + 160 + j] = draw();
    for (int i = 0; i < 16; i++)
      for (int j = 0; j < 16; j++) begin
        int value = t.rec[(16 + i) * t.stride + 160 + j];
        if (j < 8) value = (value < 128) ? value + 2 : value - 2;
        t.src[(80 + i) * t.stride + 288 + j] = value;
      end
    return t;
  endfunction

  // Give every block random valid PVs where it has any
  function void fill_valid_pvs(tile_t t);
    for (int n = 0; n < t.superblocks(); n++)
      for (int b = 0; b < BLOCKS; b++)
        for (int p = 0; p < 2; p++) begin
          int dx, dy;
          void'(random_valid(t, n, b, dx, dy));
          set_pv(t, n, b, p, dx, dy);
        end
  endfunction

  // Flat content at lambda 0, where every valid candidate costs 0 and only the
  // order by dy and then dx decides. Row 0 of each pattern lies one row above
  // every PV, so its four groups tie for each 16x16 block of row 1.
  function tile_t directed_flat_tile();
    tile_t t = new(make_config(32, 16, 0, 4, 2, 16, 0));

    // Flatten both images
    foreach (t.rec[i]) t.rec[i] = 100;
    foreach (t.src[i]) t.src[i] = 100;

    // Place the PVs at or below the predictor's row
    for (int n = 0; n < t.superblocks(); n++)
      for (int j = 0; j < 16; j++) begin
        int c = n % t.width;
        int x_high = (64 * c - 32 > 12) ? 64 * c - 32 : 12;
        int pdx = pick(12, x_high) - t.block_x(n, 4 * j);
        int pdy = pick(8, 40) - t.block_y(n, 4 * j);
        set_pv(t, n, 4 * j, 0, pdx, pdy);
        set_pv(t, n, 4 * j, 1, pdx + 4 * pick(-2, 2) + pick(0, 3), pdy + pick(0, 3));
        for (int i = 1; i < 4; i++)
          for (int p = 0; p < 2; p++)
            set_pv(t, n, 4 * j + i, p, pdx + 4 * pick(-2, 2) + pick(0, 3), pdy + pick(0, 3));
      end
    return t;
  endfunction

  // A ramp of one level a column under a flat source block lowers SAD8 by 64
  // for each column that the rate term adds, so at lambda 64 every lane of the
  // PV groups of block (272, 64) at dx -256 and -260 costs the same with its
  // own SAD, and the lowest dx of the group of -260 wins. The two groups differ
  // first in bits 9:8.
  function tile_t directed_tie_tile();
    tile_t t = new(make_config(40, 16, 64, 0, 0, 8, 0));
    int n = 9;
    fill_noise(t);
    fill_valid_pvs(t);

    // Ramp superblock 0 and flatten the source block
    for (int y = 0; y < 64; y++)
      for (int x = 0; x < 64; x++) t.rec[y * t.stride + x] = 60 + x;
    for (int i = 0; i < 8; i++)
      for (int j = 0; j < 8; j++) t.src[(64 + i) * t.stride + 272 + j] = 250;

    // Set the PVs of 16x16 block 1
    // The predictor lies below the block, where no reference is valid, so that
    // its own group cannot take the tie.
    set_pv(t, n, 4, 0, -280, 64);
    set_pv(t, n, 4, 1, -256, -64);
    set_pv(t, n, 5, 0, -260, -64);
    set_pv(t, n, 5, 1, -280, 64);
    for (int b = 6; b < 8; b++)
      for (int p = 0; p < 2; p++) set_pv(t, n, b, p, -280, 64);
    return t;
  endfunction

  // Copy an 8x8 block of the reconstruction into the source
  function void copy_block(tile_t t, int x, int y, int from_x, int from_y, bit flip);
    for (int i = 0; i < 8; i++)
      for (int j = 0; j < 8; j++)
        t.src[(y + i) * t.stride + x + j] = t.rec[(from_y + i) * t.stride + from_x + j];
    if (flip) t.src[(y + 2) * t.stride + x + 4] ^= 8'h08;
  endfunction

  // Source 16x16 block 6 of superblock (1, 3) copies the last four inserted
  // blocks of (0, 3) in reverse Z order, so that its four hits have four
  // vectors, and budget 12 ends its list right after them. Block 9 copies the
  // four before them with bit 3 of sample (2, 4) flipped, which no lookup may
  // find.
  function tile_t directed_hash_tile();
    tile_t t = new(make_config(48, 16, 2, 2, 1, 12, 1));
    int n = 9;
    int sx = t.block_x(n, 0);
    int sy = t.block_y(n, 0);
    int rx = 64 * 3;
    fill_noise(t);
    fill_valid_pvs(t);

    // Copy in reverse Z order
    for (int i = 0; i < 4; i++) begin
      copy_block(t, sx + block_column(24 + i), sy + block_row(24 + i),
                 rx + block_column(63 - i), block_row(63 - i), 0);
      copy_block(t, sx + block_column(36 + i), sy + block_row(36 + i),
                 rx + block_column(59 - i), block_row(59 - i), 1);
    end
    return t;
  endfunction

  // Flat content at lambda 1 leaves only the rate. The PVs of 16x16 block 0
  // of the last superblock, (1, 3), and rows 0 to 3 of its pattern lie above
  // the tile for its upper 8x8 blocks, and along row 4 the rate falls towards
  // the predictor, so the block's best vector is the last lane of the last
  // group that its list holds.
  function tile_t budget_tile(int budget);
    tile_t t = new(make_config(32, 16, 1, 27, 5, budget, 0));
    int n = t.superblocks() - 1;
    foreach (t.rec[i]) t.rec[i] = 100;
    foreach (t.src[i]) t.src[i] = 100;
    fill_valid_pvs(t);
    for (int b = 0; b < 4; b++)
      for (int p = 0; p < 2; p++) set_pv(t, n, b, p, 0, -66);
    return t;
  endfunction
endclass

// Candidate probe
// It counts, for each superblock, the lanes that are valid at the compare of
// a main read. It reaches inside the design, so it is built only when
// IBC_PROBE is defined, and a netlist has no result unit to bind it to.
`ifdef IBC_PROBE
module ibc_candidate_probe #(
  parameter int LANES = 4
) (
  input logic             clk,
  input logic             rst_n,
  input logic             in_valid,
  input logic             in_pv_read,
  input logic [LANES-1:0] in_mask,
  input logic [11:0]      in_superblock,
  input logic [7:0]       tag
);

  initial probe_lanes = LANES;

  always @(posedge clk)
    if (rst_n === 1'b1 && in_valid === 1'b1 && in_pv_read === 1'b0) begin
      int key;
      key = {tag, in_superblock};
      if (!probe_candidates.exists(key)) probe_candidates[key] = 0;
      probe_candidates[key] += $countones(in_mask);
    end

endmodule

bind ibc_result ibc_candidate_probe #(
  .LANES (LANES)
) u_candidate_probe (
  .clk           (clk),
  .rst_n         (rst_n),
  .in_valid      (in_valid),
  .in_pv_read    (in_pv_read),
  .in_mask       (in_mask),
  .in_superblock (in_superblock),
  .tag           (tag)
);
`endif

module ibc_search_tb;

  // Lanes of the design and the model
  // The define IBC_LANES sets both, the design's through its default, since
  // a netlist has no parameters. Without it both are at three lanes.
`ifdef IBC_LANES
  localparam int LANES = `IBC_LANES;
`else
  localparam int LANES = 3;
`endif

  typedef tile_model #(LANES) tile_t;

  localparam int MAX_ERRORS = 20;
  localparam int HANG_CYCLES = 40000;
  localparam int LATENCY_LIMIT = 12;
  localparam real STATUS_MARGIN_NS = 200.0;

  localparam int LOAD_EARLY = 0;
  localparam int LOAD_LATE = 1;

  localparam int EXTRA_NONE = 0;
  localparam int EXTRA_TWICE = 1;
  localparam int EXTRA_NEXT_TAG = 2;
  localparam int EXTRA_OLD_TAG = 3;
  localparam int EXTRA_BUSY = 4;
  localparam int EXTRA_LOAD_SWEEP = 5;
  localparam int EXTRA_BOTH_HIGH = 6;

  localparam int RING_UNKNOWN = 0;
  localparam int RING_STATUS = 1;
  localparam int RING_CLEARED = 2;

  // Run settings
  string test_list;
  string tests[$];
  string test_name;
  int seed;
  real clk_period;
  real ring_period;
  longint max_cycles;
  longint cycle = 0;
  int errors = 0;

  // Ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic rec_valid = 1'b0;
  logic rec_first = 1'b0;
  logic [255:0] rec_data = '0;
  logic src_valid = 1'b0;
  logic src_first = 1'b0;
  logic [255:0] src_data = '0;
  logic pv_valid = 1'b0;
  logic [63:0] pv_data = '0;
  logic res_ready = 1'b0;
  logic ring_in = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_load = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire rec_ready;
  wire src_ready;
  wire pv_ready;
  wire res_valid;
  wire [95:0] res_data;
  wire ring_out;
  wire [7:0] scan_out;

  ibc_search dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rec_data   (rec_data),
    .rec_first  (rec_first),
    .src_valid  (src_valid),
    .src_ready  (src_ready),
    .src_data   (src_data),
    .src_first  (src_first),
    .pv_valid   (pv_valid),
    .pv_ready   (pv_ready),
    .pv_data    (pv_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in),
    .ring_shift (ring_shift),
    .ring_load  (ring_load),
    .ring_out   (ring_out),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Random sources
  longint unsigned content_state;
  longint unsigned source_state;
  longint unsigned rec_state;
  longint unsigned pv_state;
  longint unsigned ready_state;
  longint unsigned phase_state;

  function automatic int unsigned draw(inout longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[31:0];
  endfunction

  function automatic bit chance(inout longint unsigned state, int percent);
    return int'(draw(state) % 100) < percent;
  endfunction

  // Choose an instant between edges and away from the drive point
  function automatic real phase_fraction();
    real offset = 0.3 * real'(draw(phase_state) % 1000) / 1000.0;
    return (draw(phase_state) % 2) ? 0.15 + offset : 0.6 + offset;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  stimulus #(LANES) gen;

  // Session state
  tile_t tiles[$];
  int tile_lag[$];
  int tile_lag_step[$];
  int tile_mode[$];
  int tile_extra[$];
  int tile_reset_offset[$];
  int tile_load_delay[$];
  int tile_first_sb[$];
  bit tile_release[$];
  real tile_config_time[$];
  real tile_src_time[$];
  real tile_pv_time[$];
  int session_sbs = 0;
  int tile_count = 0;
  int taken_floor = 0;

  message_t pv_expected[$];
  message_t best_expected[$];
  longint pv_accept_cycle[$];
  longint sb_done_cycle[$];
  int sb_candidates[$];
  int pv_seen = 0;
  int best_seen = 0;
  message_t best16_seen[int];
  int sb_done = 0;
  int src_beats = 0;
  int pv_beats = 0;
  int rec_beats = 0;
  int next_src_tile = 0;
  int next_pv_tile = 0;
  longint last_pv_accept = 0;
  longint last_progress = 0;
  bit session_active = 0;
  bit abort = 0;
  bit source_done = 0;
  bit pv_done = 0;
  bit rec_done = 0;
  bit host_done = 0;

  int rec_gap = 0;
  int src_gap = 0;
  int pv_gap = 0;
  int ready_low = 0;
  bit latency_checks = 0;
  int latency_max[2];
  int latency_count = 0;

  // Reset tracking
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_in_reset = 0;
  bit core_live = 0;
  int ring_low_edges = 0;
  int ring_high_edges = 0;
  bit ring_in_reset = 0;
  int ring_reset_count = 0;
  real last_clk_rise = 0.0;
  real last_ring_rise = 0.0;

  // Ring host state
  int ring_content = 0;
  real ring_load_time = 0.0;
  bit ring_expect_busy = 0;

  // Clocks
  initial begin
    if (!$value$plusargs("test=%s", test_list)) test_list = "workload";

    // Split the tests; the first one names the seed and the clocks
    begin
      int start = 0;
      for (int i = 0; i <= test_list.len(); i++)
        if (i == test_list.len() || test_list[i] == ",") begin
          tests.push_back(test_list.substr(start, i - 1));
          start = i + 1;
        end
    end
    test_name = tests[0];

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
    if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 3000000;
    content_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) << 17) ^ 64'(test_name.len());
    for (int i = 0; i < test_name.len(); i++)
      content_state = (content_state ^ 64'(test_name[i])) * 64'd1099511628211;
    if (content_state == 0) content_state = 1;
    source_state = content_state ^ 64'h1111;
    rec_state = content_state ^ 64'h2222;
    pv_state = content_state ^ 64'h3333;
    ready_state = content_state ^ 64'h4444;
    phase_state = content_state ^ 64'h5555;
    gen = new(content_state);
    // A slightly slow ring clock walks its edges across every phase of clk
    ring_period = (test_name == "workload") ? 10.0 : 10.014;
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(ring_period * phase_fraction());
        forever #(ring_period / 2.0) ring_clk = ~ring_clk;
      end
    join_none
  end

  // Drive inputs a tenth of a period after the rising edge and sample at the
  // falling edge, so that no input changes at an edge that samples it
  task automatic clk_step();
    @(posedge clk);
    #(clk_period * 0.1);
  endtask

  task automatic ring_step();
    @(posedge ring_clk);
    #(ring_period * 0.1);
  endtask

  // Count cycles and track the core reset
  always @(posedge clk) begin
    cycle = cycle + 1;
    last_clk_rise = $realtime;
    if (rst_n === 1'b0) begin
      core_high_edges = 0;
      core_low_edges++;
      if (core_low_edges == 2) core_in_reset = 1;
    end else begin
      core_low_edges = 0;
      core_high_edges++;
      if (core_high_edges == 2 && core_in_reset) begin
        core_in_reset = 0;
        core_live = 1;
      end
    end
  end

  // Core domain monitor
  logic [95:0] held_data;
  bit holding = 0;
  longint offer_cycle = 0;
  longint last_ready_low = 0;

  always @(negedge clk) begin
    bit active;
    active = core_live && !core_in_reset;

    if (core_in_reset && (rec_ready !== 1'b0 || src_ready !== 1'b0 || pv_ready !== 1'b0 || res_valid !== 1'b0))
      fail($sformatf("outputs in core reset: rec_ready %b src_ready %b pv_ready %b res_valid %b",
                     rec_ready, src_ready, pv_ready, res_valid));

    if (active) begin
      if ($isunknown({rec_ready, src_ready, pv_ready, res_valid}))
        fail("unknown value on a handshake output");
      if (src_valid && src_ready === 1'b1) note_source();
      if (rec_valid && rec_ready === 1'b1) note_reconstruction();
      if (pv_valid && pv_ready === 1'b1) note_pv();

      if (res_valid === 1'b1) begin
        if (!holding) begin
          holding = 1;
          offer_cycle = cycle;
          held_data = res_data;
        end else if (res_data !== held_data)
          fail("res_data changed while res_valid waited for res_ready");
        if (res_ready) begin
          receive(res_data, offer_cycle);
          holding = 0;
        end
      end else begin
        if (holding && rst_n === 1'b1)
          fail("res_valid fell before its message was taken");
        holding = 0;
      end
      if (!res_ready) last_ready_low = cycle;
    end else
      holding = 0;
  end

  // Ring domain monitor
  always @(negedge ring_clk)
    if (ring_in_reset && ring_out !== 1'b0)
      fail("ring_out high in ring reset");

  always @(posedge ring_clk) begin
    last_ring_rise = $realtime;
    if (ring_rst_n === 1'b0) begin
      ring_high_edges = 0;
      ring_low_edges++;
      if (ring_low_edges == 2) ring_in_reset = 1;
    end else begin
      ring_low_edges = 0;
      ring_high_edges++;
      if (ring_high_edges == 2) ring_in_reset = 0;
    end
  end

  // Result ready
  always @(posedge clk) begin
    #(clk_period * 0.1);
    res_ready = !chance(ready_state, ready_low);
  end

  // Watchdogs
  always @(posedge clk) begin
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
    if (cycle > max_cycles) begin
      $display("BENCH FAIL: watchdog, %0d cycles", cycle);
      $finish;
    end
    if (session_active && cycle - last_progress > HANG_CYCLES) begin
      $display("BENCH FAIL: hang, no transfer for %0d cycles (%0d src, %0d rec and %0d PV beats taken, %0d PV and %0d best messages outstanding)",
               HANG_CYCLES, src_beats, rec_beats, pv_beats, pv_expected.size(), best_expected.size());
      $finish;
    end
  end

  function automatic void note_source();
    last_progress = cycle;
    if (next_src_tile < tiles.size() && src_beats == BEATS * tile_first_sb[next_src_tile]) begin
      tile_src_time[next_src_tile] = $realtime;
      next_src_tile++;
    end
    src_beats++;
  endfunction

  function automatic void note_reconstruction();
    last_progress = cycle;
    rec_beats++;
  endfunction

  function automatic void note_pv();
    last_progress = cycle;
    if (pv_beats > 0 && last_pv_accept == cycle - 1)
      fail("PV beats accepted in consecutive cycles");
    last_pv_accept = cycle;
    if (next_pv_tile < tiles.size() && pv_beats == BLOCKS * tile_first_sb[next_pv_tile]) begin
      tile_pv_time[next_pv_tile] = $realtime;
      if (tile_config_time[next_pv_tile] < 0.0)
        fail($sformatf("tile %0d opened before its configuration was loaded", next_pv_tile));
      next_pv_tile++;
    end
    pv_accept_cycle.push_back(cycle);
    pv_beats++;
  endfunction

  // Compare the design's candidate count of a finished superblock with the model's
  function automatic void check_candidates(message_t last);
    int key = {last.tag[7:0], last.sb[11:0]};
    int scored = probe_candidates.exists(key) ? probe_candidates[key] : 0;
    int expected = -1;
    for (int i = 0; i < tiles.size(); i++)
      if (sb_done >= tile_first_sb[i] && sb_done < tile_first_sb[i] + tiles[i].superblocks())
        expected = tiles[i].candidates[last.sb];
    probe_candidates.delete(key);
    sb_candidates.push_back((probe_lanes == 0) ? expected : scored);
    if (probe_lanes != 0 && scored != expected)
      fail($sformatf("tag %0d sb %0d: the lanes scored %0d valid candidates, the model %0d",
                     last.tag, last.sb, scored, expected));
  endfunction

  // Compare one result message with the model
  function automatic void receive(logic [95:0] data, longint offered);
    message_t got = unpack_message(data);
    message_t want;
    last_progress = cycle;
    if ($isunknown(data)) begin
      fail($sformatf("unknown bits in result message %h", data));
      return;
    end
    if (got.kind == 0) begin
      int beat = pv_seen / 2;
      if (pv_expected.size() == 0) begin
        fail({"unexpected PV cost message: ", describe(got)});
        return;
      end
      want = pv_expected.pop_front();
      pv_seen++;
      if (pack_message(want) !== data)
        fail($sformatf("PV cost message %0d\n  expected %s\n  got      %s", pv_seen - 1, describe(want), describe(got)));
      if (beat >= pv_accept_cycle.size())
        fail("PV cost message before its PV beat was accepted");
      else if (latency_checks && last_ready_low < pv_accept_cycle[beat]) begin
        int latency = int'(offered - pv_accept_cycle[beat]);
        latency_count++;
        if (latency > latency_max[want.pv]) latency_max[want.pv] = latency;
        if (latency > LATENCY_LIMIT)
          fail($sformatf("PV %0d of sb %0d block %0d took %0d cycles", want.pv, want.sb, want.block, latency));
      end
    end else if (got.kind == 1 || got.kind == 2) begin
      if (best_expected.size() == 0) begin
        fail({"unexpected best message: ", describe(got)});
        return;
      end
      want = best_expected.pop_front();
      best_seen++;
      if (pack_message(want) !== data)
        fail($sformatf("best message %0d\n  expected %s\n  got      %s", best_seen - 1, describe(want), describe(got)));
      if (want.kind == 2) best16_seen[{want.tag[7:0], want.sb[11:0], want.block[5:0]}] = got;
      if (want.kind == 2 && want.block == 60) begin
        check_candidates(want);
        sb_done_cycle.push_back(cycle);
        sb_done++;
        for (int i = 0; i < tiles.size(); i++)
          if (sb_done == tile_first_sb[i] + tiles[i].superblocks())
            $display("  tile %0d (tag %0d) complete at cycle %0d", i, tiles[i].cfg.tag, cycle);
      end
    end else
      fail({"result message of kind 3: ", describe(got)});
  endfunction

  // Stream drivers
  task automatic send_source(logic [255:0] word, bit first);
    bit taken;
    while (chance(source_state, src_gap) && !abort) begin
      src_valid = 1'b0;
      clk_step();
    end
    src_valid = 1'b1;
    src_data = word;
    src_first = first;
    do begin
      @(negedge clk);
      taken = (src_ready === 1'b1);
      clk_step();
    end while (!taken && !abort);
  endtask

  task automatic send_reconstruction(logic [255:0] word, bit first);
    bit taken;
    while (chance(rec_state, rec_gap) && !abort) begin
      rec_valid = 1'b0;
      clk_step();
    end
    rec_valid = 1'b1;
    rec_data = word;
    rec_first = first;
    do begin
      @(negedge clk);
      taken = (rec_ready === 1'b1);
      clk_step();
    end while (!taken && !abort);
  endtask

  task automatic send_pv(logic [63:0] word);
    bit taken;
    while (chance(pv_state, pv_gap) && !abort) begin
      pv_valid = 1'b0;
      clk_step();
    end
    pv_valid = 1'b1;
    pv_data = word;
    do begin
      @(negedge clk);
      taken = (pv_ready === 1'b1);
      clk_step();
    end while (!taken && !abort);
  endtask

  task automatic drive_source();
    clk_step();
    for (int i = 0; i < tiles.size() && !abort; i++) begin
      while (!tile_release[i] && !abort) begin
        src_valid = 1'b0;
        clk_step();
      end
      for (int n = 0; n < tiles[i].superblocks() && !abort; n++)
        for (int k = 0; k < BEATS && !abort; k++)
          send_source(tiles[i].image_word(1, n, k), n == 0 && k == 0);
    end
    if (!abort) begin
      src_valid = 1'b0;
      src_first = 1'b0;
    end
    source_done = 1;
  endtask

  task automatic drive_pv();
    clk_step();
    for (int i = 0; i < tiles.size() && !abort; i++)
      for (int n = 0; n < tiles[i].superblocks() && !abort; n++)
        for (int b = 0; b < BLOCKS && !abort; b++)
          send_pv(tiles[i].pv_word(n, b));
    if (!abort) pv_valid = 1'b0;
    pv_done = 1;
  endtask

  // Hold each superblock's reconstruction until the results of its lag have arrived
  task automatic drive_reconstruction();
    clk_step();
    for (int i = 0; i < tiles.size() && !abort; i++)
      for (int n = 0; n < tiles[i].superblocks() && !abort; n++) begin
        int lag = (tile_lag[i] + n * tile_lag_step[i]) % 6;
        int last = tile_first_sb[i] + tiles[i].superblocks();
        int target = tile_first_sb[i] + n + lag;
        if (target > last) target = last;
        if (lag > 0)
          while (sb_done < target && !abort) begin
            rec_valid = 1'b0;
            clk_step();
          end
        for (int k = 0; k < BEATS && !abort; k++)
          send_reconstruction(tiles[i].image_word(0, n, k), n == 0 && k == 0);
      end
    if (!abort) begin
      rec_valid = 1'b0;
      rec_first = 1'b0;
    end
    rec_done = 1;
  endtask

  // Configuration ring host
  function automatic bit status_tag_allowed(int taken, real load_time);
    int low = -1;
    int high = -1;
    for (int i = 0; i < tiles.size(); i++)
      if (tile_pv_time[i] >= 0.0 && tile_pv_time[i] + STATUS_MARGIN_NS <= load_time) low = i;
    for (int i = 0; i < tiles.size(); i++) begin
      if (tile_config_time[i] < 0.0 || tile_config_time[i] >= load_time) break;
      if (tile_src_time[i] < 0.0 || tile_src_time[i] >= load_time) break;
      high = i;
    end
    if (high < low) high = low;
    for (int i = low; i <= high; i++)
      if (taken == ((i < 0) ? taken_floor : tiles[i].cfg.tag)) return 1;
    return 0;
  endfunction

  function automatic void check_status(logic [63:0] status, real load_time);
    if (status[63:9] !== '0)
      fail($sformatf("status word %h has bits above the busy bit", status));
    if (ring_expect_busy && status[8] !== 1'b1)
      fail("a load during a transfer did not set the busy bit");
    if (!status_tag_allowed(int'(status[7:0]), load_time))
      fail($sformatf("status word %h reports tag %0d taken, which no tile start explains", status, status[7:0]));
  endfunction

  function automatic logic [63:0] dummy_word(int tag);
    config_t c;
    c.tag = (tag + 128) & 255;
    c.cols8 = gen.pick(1, 512);
    c.rows8 = gen.pick(1, 512);
    c.lambda = gen.pick(0, 255);
    c.pat_cols = gen.pick(0, 16);
    c.pat_rows = gen.pick(0, 32);
    c.budget = gen.pick(0, 127);
    c.hash_en = gen.pick(0, 1);
    return pack_config(c);
  endfunction

  // Shift a word in while the previous content comes out, then load it
  task automatic exchange(logic [63:0] word, int both_high_at, output bit ok, output bit status_valid,
                          output logic [63:0] status);
    logic [63:0] out;
    int resets;
    int previous = ring_content;
    real previous_time = ring_load_time;
    ok = 0;
    status_valid = 0;
    status = '0;
    ring_step();
    while ((ring_rst_n !== 1'b1 || ring_in_reset) && !abort) ring_step();
    if (abort) return;
    resets = ring_reset_count;
    for (int i = 0; i < 64; i++) begin
      ring_in = word[i];
      ring_shift = 1'b1;
      ring_load = (i == both_high_at);
      @(negedge ring_clk);
      out[i] = ring_out;
      ring_step();
      if (abort || resets != ring_reset_count) begin
        ring_shift = 1'b0;
        ring_load = 1'b0;
        ring_in = 1'b0;
        if (resets == ring_reset_count) ring_content = RING_UNKNOWN;
        return;
      end
    end
    ring_shift = 1'b0;
    ring_in = 1'b0;
    ring_load = 1'b1;
    ring_step();
    ring_load = 1'b0;
    if (abort || resets != ring_reset_count) begin
      if (resets == ring_reset_count) ring_content = RING_UNKNOWN;
      return;
    end
    ok = 1;
    ring_content = RING_STATUS;
    ring_load_time = $realtime;
    if (previous == RING_STATUS) begin
      check_status(out, previous_time);
      status_valid = 1;
      status = out;
    end else if (previous == RING_CLEARED && out !== '0)
      fail($sformatf("ring register read %h after a ring reset", out));
    ring_expect_busy = 0;
  endtask

  // Load again without shifting, some ring cycles after the last load
  task automatic reload(int offset, output bit ok);
    int resets = ring_reset_count;
    ok = 0;
    repeat (offset - 1) ring_step();
    if (abort || resets != ring_reset_count) return;
    ring_load = 1'b1;
    ring_step();
    ring_load = 1'b0;
    if (abort || resets != ring_reset_count) return;
    ok = 1;
    ring_load_time = $realtime;
  endtask

  task automatic poll(int tag, output bit status_valid, output logic [63:0] status);
    bit ok;
    exchange(dummy_word(tag), -1, ok, status_valid, status);
  endtask

  task automatic host_load(int i);
    int tag = tiles[i].cfg.tag;
    int previous_tag = (tag + 255) & 255;
    logic [63:0] word = pack_config(tiles[i].cfg);
    logic [63:0] status;
    bit ok;
    bit status_valid;
    bit loaded;
    bit reset_done = 0;

    if (tile_mode[i] == LOAD_LATE)
      while (sb_done < tile_first_sb[i] && !abort) @(posedge ring_clk);
    repeat (tile_load_delay[i]) @(posedge clk);

    // Wait until the previous tile is taken
    do begin
      if (abort) return;
      poll(tag, status_valid, status);
    end while (!(status_valid && (status[7:0] == previous_tag || status[7:0] == tag)));

    // Load until the status word shows the load accepted
    loaded = 0;
    while (!loaded && !abort) begin
      if (tile_config_time[i] < 0.0) tile_config_time[i] = $realtime;
      exchange(word, (tile_extra[i] == EXTRA_BOTH_HIGH && !reset_done) ? gen.pick(0, 62) : -1, ok, status_valid, status);
      if (!ok) continue;
      if (tile_reset_offset[i] >= 0 && !reset_done) begin
        // Cut the transfer short; the core keeps either no update or this one
        repeat (tile_reset_offset[i]) ring_step();
        ring_reset(4 + gen.pick(0, 2));
        reset_done = 1;
        continue;
      end
      if (tile_extra[i] == EXTRA_BOTH_HIGH && !reset_done) begin
        reset_done = 1;
        poll(tag, status_valid, status);
        continue;
      end
      poll(tag, status_valid, status);
      if (status_valid && (status[8] === 1'b0 || status[7:0] == tag)) loaded = 1;
    end

    // Extra loads that the tag rule must discard
    case (tile_extra[i])
      EXTRA_TWICE: begin
        config_t other = tiles[i].cfg;
        other.lambda = (other.lambda + 77) & 255;
        other.budget = 127 - other.budget;
        exchange(pack_config(other), -1, ok, status_valid, status);
      end
      EXTRA_NEXT_TAG: exchange(dummy_word((tag + 129) & 255), -1, ok, status_valid, status);
      EXTRA_OLD_TAG: exchange(dummy_word((previous_tag + 128) & 255), -1, ok, status_valid, status);
      EXTRA_BUSY: begin
        exchange(word, -1, ok, status_valid, status);
        reload(1, ok);
        ring_expect_busy = ok;
      end
      EXTRA_LOAD_SWEEP:
        for (int offset = 1; offset <= 8 && !abort; offset++) begin
          exchange(word, -1, ok, status_valid, status);
          reload(offset, ok);
          ring_expect_busy = ok && offset == 1;
          poll(tag, status_valid, status);
          if (status_valid)
            $display("  load %0d ring cycles after a load: busy %0d", offset, status[8]);
        end
      default: ;
    endcase
    if (tile_extra[i] != EXTRA_NONE || tile_reset_offset[i] >= 0) begin
      poll(tag, status_valid, status);
      poll(tag, status_valid, status);
    end
    tile_release[i] = 1;
  endtask

  task automatic host_session();
    for (int i = 0; i < tiles.size() && !abort; i++)
      host_load(i);
    host_done = 1;
  endtask

  // Start each driver once per session
  bit go = 0;

  initial forever begin
    while (!go) @(posedge clk);
    go = 0;
    fork
      drive_source();
      drive_pv();
      drive_reconstruction();
      host_session();
    join_none
  end

  // Resets
  task automatic core_reset_begin();
    @(posedge clk);
    #(clk_period * phase_fraction());
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    @(negedge clk);
    pv_expected.delete();
    best_expected.delete();
    probe_candidates.delete();
    tile_count = 0;
    taken_floor = 255;
    if (ring_content == RING_STATUS) ring_content = RING_UNKNOWN;
    src_valid = 1'b0;
    rec_valid = 1'b0;
    pv_valid = 1'b0;
  endtask

  task automatic core_reset_end(int low_cycles);
    repeat (low_cycles - 2) @(posedge clk);
    #(clk_period * phase_fraction());
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    @(negedge clk);
  endtask

  task automatic ring_reset_begin(bit stress);
    @(posedge ring_clk);
    #(ring_period * phase_fraction());
    ring_rst_n = 1'b0;
    ring_reset_count++;
    ring_content = RING_CLEARED;
    repeat (2) @(posedge ring_clk);
    // Shifts and loads in reset must change nothing
    if (stress) begin
      #(ring_period * 0.1);
      ring_in = 1'b1;
      ring_shift = 1'b1;
      ring_step();
      ring_shift = 1'b0;
      ring_load = 1'b1;
      ring_step();
      ring_load = 1'b0;
      ring_in = 1'b0;
    end
  endtask

  task automatic ring_reset_end(int low_cycles);
    repeat (low_cycles - 2) @(posedge ring_clk);
    #(ring_period * phase_fraction());
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
  endtask

  task automatic ring_reset(int low_cycles);
    ring_reset_begin(0);
    ring_reset_end(low_cycles > 4 ? low_cycles : 4);
  endtask

  // Session control
  task automatic new_session();
    tiles.delete();
    tile_lag.delete();
    tile_lag_step.delete();
    tile_mode.delete();
    tile_extra.delete();
    tile_reset_offset.delete();
    tile_load_delay.delete();
    tile_first_sb.delete();
    tile_release.delete();
    tile_config_time.delete();
    tile_src_time.delete();
    tile_pv_time.delete();
    pv_expected.delete();
    best_expected.delete();
    pv_accept_cycle.delete();
    sb_done_cycle.delete();
    sb_candidates.delete();
    best16_seen.delete();
    session_sbs = 0;
    pv_seen = 0;
    best_seen = 0;
    sb_done = 0;
    src_beats = 0;
    pv_beats = 0;
    rec_beats = 0;
    next_src_tile = 0;
    next_pv_tile = 0;
    latency_max[0] = 0;
    latency_max[1] = 0;
    latency_count = 0;
    rec_gap = 0;
    src_gap = 0;
    pv_gap = 0;
    ready_low = 0;
  endtask

  function automatic void add_tile(tile_t t, int lag = 0, int lag_step = 0, int mode = LOAD_EARLY,
                                   int extra = EXTRA_NONE, int reset_offset = -1, int load_delay = 0);
    t.cfg.tag = tile_count & 255;
    tile_count++;
    t.evaluate();
    tiles.push_back(t);
    tile_lag.push_back(lag);
    tile_lag_step.push_back(lag_step);
    tile_mode.push_back(mode);
    tile_extra.push_back(extra);
    tile_reset_offset.push_back(reset_offset);
    tile_load_delay.push_back(load_delay);
    tile_first_sb.push_back(session_sbs);
    tile_release.push_back(extra == EXTRA_NONE && reset_offset < 0);
    tile_config_time.push_back(-1.0);
    tile_src_time.push_back(-1.0);
    tile_pv_time.push_back(-1.0);
    session_sbs += t.superblocks();
    foreach (t.pv_messages[k]) pv_expected.push_back(t.pv_messages[k]);
    foreach (t.best_messages[k]) best_expected.push_back(t.best_messages[k]);
  endfunction

  task automatic start_session(string name);
    $display("running case %s: %0d tiles, %0d superblocks, from cycle %0d", name, tiles.size(), session_sbs, cycle);
    latency_checks = (ready_low == 0);
    // Forget a status taken in the last session, whose tile starts are no longer kept
    if (ring_content == RING_STATUS) ring_content = RING_UNKNOWN;
    abort = 0;
    source_done = 0;
    pv_done = 0;
    rec_done = 0;
    host_done = 0;
    last_progress = cycle;
    session_active = 1;
    go = 1;
  endtask

  task automatic finish_session();
    while (!abort && !(source_done && pv_done && rec_done && host_done &&
                       pv_expected.size() == 0 && best_expected.size() == 0))
      @(posedge clk);
    repeat (100) @(posedge clk);
    session_active = 0;
    if (tiles.size() > 0) taken_floor = tiles[tiles.size() - 1].cfg.tag;
    $display("  case done at cycle %0d: %0d PV and %0d best messages", cycle, pv_seen, best_seen);
    if (latency_checks && latency_count > 0)
      $display("  PV latency over %0d PVs: PV 0 at most %0d, PV 1 at most %0d cycles",
               latency_count, latency_max[0], latency_max[1]);
  endtask

  task automatic abort_session();
    abort = 1;
    while (!(source_done && pv_done && rec_done && host_done)) @(posedge clk);
    session_active = 0;
  endtask

  task automatic run_session(string name);
    start_session(name);
    finish_session();
  endtask

  // Wait until a share of the session's PV messages has arrived
  task automatic wait_progress(int percent);
    int goal = (64 * 2 * session_sbs * percent) / 100;
    while (pv_seen < goal && !abort) @(posedge clk);
  endtask

  // Cases
  task automatic case_workload();
    tile_t t = gen.make_workload_tile();
    int measured = 0;
    longint candidates = 0;
    int hit_count = 0;
    int worst;
    new_session();
    add_tile(t);
    run_session("workload: 5x2 superblocks of screen content, budget 118, 10x11 pattern, hash on");
    if (sb_done_cycle.size() < 10) begin
      fail("workload: not every superblock completed");
      return;
    end
    for (int n = 5; n < 10; n++) begin
      candidates += sb_candidates[n];
      hit_count += t.hits[n];
      measured++;
    end
    worst = (latency_max[0] > latency_max[1]) ? latency_max[0] : latency_max[1];
    $display("  measured superblocks 5 to 9: %0d hash hits, superblock ends at cycles %0d to %0d",
             hit_count, sb_done_cycle[4], sb_done_cycle[9]);
    if (probe_lanes == 0)
      $display("  the lanes are not probed in this build, so sb_candidates is the model's count");
    else
      $display("  sb_candidates counts the lanes that the design scored and found valid");
    $display("FIGURE sb_cycles %0d", (sb_done_cycle[9] - sb_done_cycle[4] + measured / 2) / measured);
    $display("FIGURE sb_candidates %0d", (candidates + measured / 2) / measured);
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE pv_latency_cycles %0d", worst);
  endtask

  task automatic case_backpressure();
    new_session();
    add_tile(gen.make_tile(38, 13, 5, 3, 3, 12, 1), 1);
    add_tile(gen.make_tile(24, 16, 9, 2, 2, 8, 1), 0);
    add_tile(gen.make_tile(32, 8, 2, 4, 1, 10, 0), 2);
    rec_gap = 35;
    src_gap = 35;
    pv_gap = 40;
    ready_low = 45;
    run_session("backpressure: random gaps on rec, src and pv, random res_ready");
    new_session();
    add_tile(gen.make_tile(40, 16, 3, 2, 3, 9, 1), 0, 1);
    rec_gap = 10;
    src_gap = 60;
    pv_gap = 5;
    ready_low = 80;
    run_session("backpressure: slow source, mostly stalled results");
  endtask

  task automatic case_widths();
    int cols[10] = '{3, 16, 21, 32, 38, 48, 51, 64, 79, 125};
    int rows[10] = '{8, 9, 16, 11, 13, 8, 6, 8, 7, 8};
    new_session();
    for (int w = 0; w < 5; w++)
      add_tile(gen.make_tile(cols[w], rows[w], gen.pick(0, 20), gen.pick(0, 3), gen.pick(0, 3), 8, 1), gen.pick(0, 2));
    run_session("widths 1 to 5 superblocks, padded edges");
    new_session();
    for (int w = 5; w < 10; w++)
      add_tile(gen.make_tile(cols[w], rows[w], gen.pick(0, 20), gen.pick(0, 3), gen.pick(0, 3), 8, 1), gen.pick(0, 2));
    run_session("widths 6, 7, 8, 10 and 16 superblocks, padded edges");
  endtask

  task automatic case_tiles();
    new_session();
    add_tile(gen.make_tile(24, 16, 0, 3, 2, 10, 1), 0);
    add_tile(gen.make_tile(37, 10, 7, 4, 3, 20, 0), 1, 0, LOAD_LATE);
    add_tile(gen.make_tile(30, 16, 255, 1, 1, 9, 1), 2);
    add_tile(gen.make_tile(48, 7, 2, 16, 1, 20, 1), 3, 0, LOAD_LATE);
    add_tile(gen.make_tile(20, 12, 15, 0, 0, 3, 1), 4);
    add_tile(gen.make_tile(24, 15, 1, 2, 32, 127, 1), 5);
    run_session("back-to-back tiles, lags 0 to 5, early and late loads");
  endtask

  function automatic void expect_valid(tile_t t, int x, int y, int dx, int dy, bit want);
    int n = (y / 64) * t.width + x / 64;
    bit got = t.valid(n, x, y, dx, dy);
    $display("  block (%0d, %0d) vector (%0d, %0d): %s", x, y, dx, dy, got ? "valid" : "dropped");
    if (got != want) fail("model disagrees with the directed case");
  endfunction

  function automatic void expect_best8(tile_t t, int n, int b, int dx, int dy);
    message_t m = t.best_messages[80 * n + 5 * (b / 4) + b % 4];
    $display("  sb %0d block %0d: best (%0d, %0d) valid %0d SAD %0d", n, b, m.dx, m.dy, m.valid, m.sad);
    if (!m.valid || m.dx != dx || m.dy != dy) fail("model misses the vector of the directed case");
  endfunction

  // Check that the model finds an exact copy for a 16x16 block
  function automatic void expect_copy(tile_t t, int n, int j, int dx, int dy);
    message_t m = t.best_messages[80 * n + 5 * j + 4];
    $display("  sb %0d 16x16 block %0d: best (%0d, %0d) valid %0d SAD16 %0d", n, j, m.dx, m.dy, m.valid, m.sad);
    if (!m.valid || m.dx != dx || m.dy != dy || m.sad != 0) fail("model misses the exact copy of the directed case");
  endfunction

  task automatic case_directed();
    tile_t t;
    message_t m;
    int tie_dx;

    new_session();
    t = gen.directed_far_tile(64);
    expect_valid(t, 448, 128, -448, -68, 0);
    expect_valid(t, 448, 128, -448, -64, 1);
    add_tile(t);
    t = gen.directed_far_tile(128);
    expect_valid(t, 448, 128, -452, -60, 0);
    expect_valid(t, 960, 128, -452, -60, 0);
    expect_valid(t, 960, 128, -448, -64, 1);
    expect_valid(t, 968, 128, -452, -60, 1);
    add_tile(t);
    run_session("512 and 1024 columns, references in replaced window slots");

    new_session();
    t = gen.directed_rate_tile();
    add_tile(t);
    m = t.best_messages[9 * 80 + 4];
    $display("  16x16 block at (256, 64): best (%0d, %0d) SAD16 %0d cost %0d", m.dx, m.dy, m.sad, m.cost);
    if (m.dx != -110 || m.dy != -39 || m.sad != 1000) fail("rate case is not decided by the rate term in the model");
    expect_copy(t, 6, 12, -16, -80);
    expect_copy(t, 9, 7, -32, -64);
    run_session("rate term decides the 16x16 block, glyph in (0, 1) and (0, 4), PVs at every phase, full PV rate");

    new_session();
    t = gen.directed_edge_tile();
    add_tile(t);
    expect_best8(t, 9, 24, -128, -64);
    run_session("hash hit of a block outside the tile decides its inside neighbour");

    new_session();
    t = gen.directed_flat_tile();
    add_tile(t);

    // Check that row 0 of the pattern wins at its lowest dx
    for (int n = 5; n < 8; n++) begin
      int pdx = t.pv_dx[t.pv_index(n, 0, 0)];
      int pdy = t.pv_dy[t.pv_index(n, 0, 0)];
      expect_copy(t, n, 0, t.group_start(t.home_group(pdx) - 2), pdy - 1);
    end

    // Check that the tie goes to the lowest dx with its own SAD
    t = gen.directed_tie_tile();
    add_tile(t);
    tie_dx = t.home_start(-260);
    expect_best8(t, 9, 4, tie_dx, -64);
    m = t.best_messages[80 * 9 + 5];
    if (m.cost != 20576 || m.sad != 16000 - 8 * (8 * (332 + tie_dx) + 28))
      fail("model does not tie the PV groups of the directed case");

    // Check the exact copies and the near copies
    t = gen.directed_hash_tile();
    add_tile(t);
    $display("  sb 9: %0d hash hits", t.hits[9]);
    if (t.hits[9] != 4) fail("model finds other hits than the four exact copies");
    for (int i = 0; i < 4; i++)
      expect_best8(t, 9, 24 + i, 64 * 3 + block_column(63 - i) - t.block_x(9, 24 + i),
                   block_row(63 - i) - t.block_y(9, 24 + i));
    run_session("ties on dy and dx at flat content and across a 256 column boundary, hits in every source slot");
  endtask

  // Group budget
  // Each setting runs one 4x2 tile, whose superblocks after the first are
  // timed from the last result of the one before.
  localparam int SLOT_CYCLES = 8000;

  // Tell the list length from the best vector of the budget tile's block
  function automatic int budget_length(message_t m);
    if (!m.valid || m.dy != -64) return -1;
    for (int e = 116; e < 130; e++)
      if (m.dx == wrap16(tile_t::group_start(e - 129) + LANES - 1)) return e + 1;
    return -1;
  endfunction

  task automatic case_budget();
    int settings[4] = '{118, 119, 120, 127};

    new_session();
    foreach (settings[s]) add_tile(gen.budget_tile(settings[s]));
    run_session("group budget 118, 119, 120 and 127 loaded through the ring");
    if (sb_done_cycle.size() < session_sbs) begin
      fail("budget: not every superblock completed");
      return;
    end

    // Check the list length and time the superblocks
    foreach (settings[s]) begin
      tile_t t = tiles[s];
      int probe = t.superblocks() - 1;
      int key = {t.cfg.tag[7:0], probe[11:0], 6'd0};
      int want = t.group_budget();
      int model_length = budget_length(t.best_messages[80 * probe + 4]);
      int length = best16_seen.exists(key) ? budget_length(best16_seen[key]) : -1;
      int worst = 0;
      for (int n = tile_first_sb[s] + 1; n < tile_first_sb[s] + t.superblocks(); n++)
        if (sb_done_cycle[n] - sb_done_cycle[n - 1] > worst) worst = int'(sb_done_cycle[n] - sb_done_cycle[n - 1]);
      $display("  budget %0d: list of %0d groups expected, model %0d, design %0d, superblocks up to %0d cycles",
               settings[s], want, model_length, length, worst);
      if (model_length != want) fail($sformatf("budget %0d: the model's list has %0d groups, not %0d", settings[s], model_length, want));
      if (length != want) fail($sformatf("budget %0d: the design's list has %0d groups, the model's %0d", settings[s], length, want));
`ifdef IBC_REVISION_B
      if (worst > SLOT_CYCLES) fail($sformatf("budget %0d: a superblock took %0d cycles, over the slot of %0d", settings[s], worst, SLOT_CYCLES));
`endif
      $display("FIGURE budget_%0d_sb_cycles %0d", settings[s], worst);
    end
  endtask

  task automatic case_lags();
    tile_t t;
    int cols[4] = '{5, 13, 24, 29};
    int rows[4] = '{12, 8, 16, 15};

    new_session();
    add_tile(gen.make_tile(80, 8, 3, 2, 2, 8, 1), 0, 1);
    add_tile(gen.make_tile(74, 5, 6, 1, 3, 9, 1), 5, 5);
    run_session("10 superblocks wide at lags 0 to 5");

    new_session();
    for (int w = 0; w < 4; w++)
      add_tile(gen.make_tile(cols[w], rows[w], gen.pick(0, 9), 2, 2, 8, 1), 5);
    run_session("widths 1 to 4 with the latest reconstruction");

    // (0, 5) and then (1, 0) are inserted at (1, 5), so the valid copy in (1, 0) wins
    new_session();
    t = gen.make_tile(48, 18, 2, 1, 1, 12, 1);
    gen.paint_glyph(t, 0, 336, 16, gen.GLYPHS - 2);
    gen.paint_glyph(t, 0, 16, 80, gen.GLYPHS - 2);
    gen.paint_glyph(t, 1, 0, 128, gen.GLYPHS - 2);
    for (int p = 0; p < 2; p++)
      for (int b = 0; b < 4; b++) gen.set_pv(t, 12, b, p, gen.pick(-40, 40), gen.pick(-100, -60));
    add_tile(t, 1);
    expect_copy(t, 12, 0, 16, -48);
    run_session("insert order at a row start, 6x3 superblocks");
  endtask

  task automatic case_ring();
    new_session();
    add_tile(gen.make_tile(20, 9, 3, 2, 2, 8, 1));
    add_tile(gen.make_tile(20, 9, 5, 1, 2, 8, 1), 0, 0, LOAD_LATE);
    add_tile(gen.make_tile(24, 10, 2, 2, 1, 9, 1), 0, 0, LOAD_EARLY, EXTRA_TWICE);
    add_tile(gen.make_tile(20, 9, 7, 2, 2, 8, 1), 1, 0, LOAD_EARLY, EXTRA_NEXT_TAG);
    add_tile(gen.make_tile(22, 9, 1, 3, 1, 8, 0), 0, 0, LOAD_LATE, EXTRA_OLD_TAG);
    add_tile(gen.make_tile(20, 11, 4, 2, 2, 8, 1), 0, 0, LOAD_EARLY, EXTRA_BUSY);
    add_tile(gen.make_tile(20, 9, 6, 1, 1, 8, 1), 0, 0, LOAD_EARLY, EXTRA_LOAD_SWEEP);
    add_tile(gen.make_tile(21, 9, 2, 2, 2, 8, 1), 0, 0, LOAD_EARLY, EXTRA_BOTH_HIGH);
    run_session("ring loads early, late, twice, next tag, old tag, during a transfer, shift with load");

    new_session();
    for (int offset = 0; offset < 8; offset++)
      add_tile(gen.make_tile(gen.pick(1, 8), gen.pick(1, 8), gen.pick(0, 255), gen.pick(0, 16), gen.pick(0, 32), gen.pick(0, 12), gen.pick(0, 1)),
               0, 0, LOAD_EARLY, EXTRA_NONE, offset);
    run_session("ring reset in each ring cycle of a transfer");
  endtask

  // Both resets at their minimum over a request that the core has not seen
  // A tag-0 update loaded while the core is held in reset leaves the request
  // high and the shadow's tag due, as a start state may. Both resets then go
  // low together and each rises after exactly its minimum, the core's first.
  // The streams offer tile 0 from then on, and the host loads it only after
  // 2000 cycles. Until then the core must take no PV or reconstruction beat
  // and send no message, and the status must show FF.
  localparam int STALE_WAIT = 2000;

  task automatic case_stale_update();
    config_t stale;
    logic [63:0] status;
    bit ok;
    bit status_valid;
    real start;

    new_session();
    core_reset_begin();
    stale.tag = 0;
    stale.cols8 = 745;
    stale.rows8 = 919;
    stale.lambda = gen.pick(0, 255);
    stale.pat_cols = gen.pick(0, 16);
    stale.pat_rows = gen.pick(0, 32);
    stale.budget = gen.pick(0, 127);
    stale.hash_en = 1;
    exchange(pack_config(stale), -1, ok, status_valid, status);
    if (!ok) fail("the stale update was not loaded");

    // Assert both resets in the middle of a clk cycle and away from a ring_clk edge
    do begin
      @(posedge clk);
      #(clk_period * 0.5);
    end while (($realtime - last_ring_rise) / ring_period < 0.15 || ($realtime - last_ring_rise) / ring_period > 0.85);
    start = $realtime;
    ring_rst_n = 1'b0;
    ring_reset_count++;
    ring_content = RING_CLEARED;
    add_tile(gen.make_tile(16, 9, 3, 2, 2, 8, 1), 0, 0, LOAD_EARLY, EXTRA_NONE, -1, STALE_WAIT + 100);
    start_session("stale update over both resets at their minimum, tile 0 loaded late");
    fork
      #(4 * clk_period) rst_n = 1'b1;
      #(4 * ring_period) ring_rst_n = 1'b1;
    join
    $display("  core reset held %0.3f ns and ring reset %0.3f ns from %0.3f ns", 4 * clk_period, $realtime - start,
             start);

    // Check the core idle until the host loads tag 0
    repeat (STALE_WAIT) @(posedge clk);
    if (tile_config_time[0] >= 0.0)
      fail("the host loaded tile 0 before the idle check");
    if (rec_beats != 0 || pv_beats != 0 || pv_seen != 0 || best_seen != 0)
      fail($sformatf("%0d reconstruction and %0d PV beats taken and %0d messages sent before any update was loaded",
                     rec_beats, pv_beats, pv_seen + best_seen));
    else
      $display("  no PV or reconstruction beat and no message in %0d cycles (%0d source beats buffered)", STALE_WAIT,
               src_beats);
    finish_session();
  endtask

  task automatic case_resets();
    // Core reset alone in mid-traffic
    new_session();
    add_tile(gen.make_tile(24, 9, 3, 2, 2, 8, 1), 1);
    add_tile(gen.make_tile(20, 12, 5, 2, 1, 8, 1));
    start_session("core reset in mid-traffic");
    wait_progress(30);
    abort_session();
    core_reset_begin();
    new_session();
    add_tile(gen.make_tile(24, 9, 2, 1, 2, 8, 1), 0, 0, LOAD_EARLY, EXTRA_NONE, -1, 400);
    start_session("after a core reset, streams offered during reset, late first update");
    core_reset_end(4 + gen.pick(0, 3));
    finish_session();

    // Ring reset alone in mid-traffic
    new_session();
    add_tile(gen.make_tile(24, 9, 3, 2, 2, 8, 1));
    add_tile(gen.make_tile(20, 9, 4, 2, 2, 8, 1), 2);
    add_tile(gen.make_tile(8, 8, 4, 2, 2, 8, 1));
    start_session("ring reset in mid-traffic");
    wait_progress(20);
    ring_reset_begin(1);
    ring_reset_end(4);
    wait_progress(55);
    ring_reset(5);
    finish_session();

    // Both resets together
    new_session();
    add_tile(gen.make_tile(24, 9, 3, 2, 2, 8, 1));
    add_tile(gen.make_tile(20, 9, 4, 2, 2, 8, 1));
    start_session("both resets in mid-traffic");
    wait_progress(40);
    abort_session();
    fork
      begin
        core_reset_begin();
        core_reset_end(4);
      end
      begin
        ring_reset_begin(1);
        ring_reset_end(4);
      end
    join
    new_session();
    add_tile(gen.make_tile(24, 9, 5, 2, 2, 8, 1));
    run_session("after both resets");

    // Core reset, then ring reset while tag 0 is due
    new_session();
    add_tile(gen.make_tile(20, 9, 3, 2, 2, 8, 1));
    add_tile(gen.make_tile(8, 9, 3, 2, 2, 8, 1));
    start_session("core reset then ring reset");
    wait_progress(60);
    abort_session();
    core_reset_begin();
    core_reset_end(5);
    repeat (gen.pick(20, 200)) @(posedge clk);
    ring_reset_begin(1);
    ring_reset_end(4);
    new_session();
    add_tile(gen.make_tile(24, 9, 6, 2, 2, 8, 1));
    run_session("after a core reset and then a ring reset");

    // Ring reset, then core reset
    new_session();
    add_tile(gen.make_tile(20, 9, 3, 2, 2, 8, 1));
    start_session("ring reset then core reset");
    wait_progress(50);
    ring_reset_begin(0);
    ring_reset_end(4);
    repeat (gen.pick(20, 200)) @(posedge clk);
    abort_session();
    core_reset_begin();
    core_reset_end(4);
    new_session();
    add_tile(gen.make_tile(24, 9, 2, 2, 2, 8, 1), 0, 0, LOAD_EARLY, EXTRA_NONE, -1, 100);
    add_tile(gen.make_tile(16, 9, 2, 2, 2, 8, 1));
    run_session("after a ring reset and then a core reset");
  endtask

  // Status word around a core reset
  // A simulated synchronizer never samples a mix of bits, so this test makes
  // the one hazard that shows without metastability, a taken tag that lives
  // for less than one ring_clk cycle. Tile 0 is taken long before each reset.
  // Tile 1 gets its last source beat four to five clk cycles before the reset,
  // so if it opens at all it holds the taken tag for at most eight clk cycles,
  // and the ring must never take that tag into the status. Every status word
  // of this test therefore shows tag 0 or FF.
  localparam int STATUS_PHASES = 10;
  localparam int STATUS_FIRST_OFFSET = -3;
  localparam int STATUS_OFFSETS = 16;
  localparam int STATUS_LEAD = 4;
  localparam int STATUS_POLLS = 10;
  localparam int STATUS_NO_LATE_RELEASE = -100;

  int status_words = 0;
  int status_taken[STATUS_PHASES][STATUS_OFFSETS];
  bit status_captured[STATUS_PHASES][STATUS_OFFSETS];
  int status_release_bins[STATUS_PHASES];
  int status_ignored = 0;
  int status_early_opens = 0;
  int status_late_beats = 0;
  int status_resets = 0;
  bit capture_pending = 0;
  int capture_phase = 0;
  int capture_offset = 0;
  bit release_pending = 0;
  int release_offset = 0;
  int release_bin = 0;
  bit streams_done = 0;

  // Tell the phase of ring_clk in tenths of its period
  function automatic int ring_phase_bin();
    int bin = int'($floor(STATUS_PHASES * ($realtime - last_ring_rise) / ring_period));
    return (bin < 0) ? 0 : (bin >= STATUS_PHASES) ? STATUS_PHASES - 1 : bin;
  endfunction

  // Choose an instant in a phase bin after a ring_clk edge, away from the clk edges
  function automatic real status_instant(real ring_edge, int bin);
    real width = ring_period / STATUS_PHASES;
    for (int attempt = 0; attempt < 100; attempt++) begin
      real instant = ring_edge + width * (bin + 0.05 + 0.9 * real'(draw(phase_state) % 1000) / 1000.0);
      real into = (instant - last_clk_rise) / clk_period;
      into = into - $floor(into);
      if (into > 0.15 && into < 0.85) return instant;
    end
    return ring_edge + width * (bin + 0.5);
  endfunction

  function automatic void check_status_word(logic [63:0] status, string where);
    status_words++;
    if (status[63:9] !== '0)
      fail($sformatf("%s: status word %h has bits above the busy bit", where, status));
    if (status[7:0] !== 8'h00 && status[7:0] !== 8'hFF)
      fail($sformatf("%s: status word %h shows tag %0d taken, but the core held only tag 0 and FF for a ring_clk cycle or more",
                     where, status, status[7:0]));
  endfunction

  // Record the taken tag of a status word loaded around a reset
  function automatic string note_capture(logic [8:0] head, string where);
    if (!capture_pending) return where;
    status_taken[capture_phase][capture_offset - STATUS_FIRST_OFFSET] = int'(head[7:0]);
    status_captured[capture_phase][capture_offset - STATUS_FIRST_OFFSET] = 1;
    capture_pending = 0;
    return $sformatf("status loaded at offset %0d from a reset at phase %0d", capture_offset, capture_phase);
  endfunction

  // Shift out the taken tag and the busy bit
  task automatic status_peek(output logic [8:0] head);
    for (int i = 0; i < 9; i++) begin
      ring_in = 1'b0;
      ring_shift = 1'b1;
      @(negedge ring_clk);
      head[i] = ring_out;
      ring_step();
    end
    ring_shift = 1'b0;
  endtask

  // Shift a word in behind the rest of the status word, then load it if asked
  task automatic status_finish(logic [63:0] word, bit load, inout logic [63:0] status);
    for (int i = 0; i < 64; i++) begin
      ring_in = word[i];
      ring_shift = 1'b1;
      @(negedge ring_clk);
      if (i < 55) status[9 + i] = ring_out;
      ring_step();
    end
    ring_shift = 1'b0;
    ring_in = 1'b0;
    if (load) begin
      ring_load = 1'b1;
      ring_step();
      ring_load = 1'b0;
    end
  endtask

  task automatic status_release();
    status_release_bins[ring_phase_bin()]++;
    rst_n = 1'b1;
  endtask

  // Release a long core reset some ring_clk cycles from the host's load of tile 0
  // The load comes at the 65th rising edge after the host chose the word.
  task automatic status_release_late(int offset, int bin);
    real instant;
    repeat (65 + offset) @(posedge ring_clk);
    instant = status_instant($realtime, bin);
    #(instant - $realtime);
    status_release();
  endtask

  // Load tiles 0 and 1 by the host rule
  // A status word begins with its taken tag and busy bit, so the host reads
  // those before it chooses the word that it shifts in behind them. It loads a
  // tile only after a status word has shown the previous tag taken, and loads
  // it again when the next status word shows that the load was ignored.
  task automatic status_host();
    logic [63:0] words[2];
    logic [63:0] status;
    logic [8:0] head;
    bit config_loaded = 0;
    int k = 0;
    int polls = 0;
    string where;
    words[0] = pack_config(tiles[0].cfg);
    words[1] = pack_config(tiles[1].cfg);
    forever begin
      bit load_config;
      status_peek(head);
      status = {55'b0, head};
      where = note_capture(head, $sformatf("host loading tile %0d", k));
      if (config_loaded) begin
        if (head[8] === 1'b0) begin
          k++;
          polls = 0;
        end else
          status_ignored++;
      end
      if (k == 2) begin
        status_finish(dummy_word(0), 0, status);
        check_status_word(status, where);
        break;
      end
      load_config = int'(head[7:0]) == ((k == 0) ? 255 : k - 1);
      if (load_config && k == 0 && release_pending) begin
        release_pending = 0;
        fork
          status_release_late(release_offset, release_bin);
        join_none
      end
      if (load_config && tile_config_time[k] < 0.0) tile_config_time[k] = $realtime;
      status_finish(load_config ? words[k] : dummy_word(0), 1, status);
      check_status_word(status, where);
      config_loaded = load_config;
      if (++polls > STATUS_POLLS) begin
        fail($sformatf("host read %0d status words without loading tile %0d", STATUS_POLLS, k));
        break;
      end
    end
    if (release_pending) begin
      release_pending = 0;
      status_release();
    end
  endtask

  task automatic status_streams();
    fork
      begin
        clk_step();
        for (int k = 0; k < BEATS && !abort; k++) send_source(tiles[0].image_word(1, 0, k), k == 0);
        for (int k = 0; k < BEATS - 1 && !abort; k++) send_source(tiles[1].image_word(1, 0, k), k == 0);
        src_valid = 1'b0;
      end
      begin
        clk_step();
        for (int t = 0; t < 2; t++)
          for (int b = 0; b < BLOCKS && !abort; b++) send_pv(tiles[t].pv_word(0, b));
        pv_valid = 1'b0;
      end
      begin
        clk_step();
        for (int k = 0; k < BEATS && !abort; k++) send_reconstruction(tiles[0].image_word(0, 0, k), k == 0);
        rec_valid = 1'b0;
      end
    join
    streams_done = 1;
  endtask

  // Reset the core at a phase of ring_clk and load the status around it
  // The status is loaded at the rising edge offset cycles after the last one
  // before the reset. A late release is left to the next host.
  task automatic status_reset(int phase_bin, int offset, int late_offset, int release_phase);
    real first_edge;
    real reset_time;
    real beat_time;
    real release_time;
    @(posedge ring_clk);
    first_edge = $realtime;
    reset_time = status_instant(first_edge + STATUS_LEAD * ring_period, phase_bin);
    beat_time = last_clk_rise + clk_period * $floor((reset_time - 4.0 * clk_period - last_clk_rise) / clk_period);
    release_time = 0.0;
    for (int m = 1; release_time < reset_time + 5.0 * clk_period; m++)
      release_time = status_instant(first_edge + (STATUS_LEAD + m) * ring_period, release_phase);
    capture_phase = phase_bin;
    capture_offset = offset;
    status_resets++;
    fork
      // Load the status
      begin
        repeat (STATUS_LEAD + offset - 1) @(posedge ring_clk);
        #(0.1 * ring_period);
        ring_load = 1'b1;
        @(posedge ring_clk);
        #(0.1 * ring_period);
        ring_load = 1'b0;
        capture_pending = 1;
      end

      // Send the last source beat of tile 1
      begin
        bit taken;
        bit late = 0;
        #(beat_time - 0.9 * clk_period - $realtime);
        src_valid = 1'b1;
        src_data = tiles[1].image_word(1, 0, BEATS - 1);
        src_first = 1'b0;
        do begin
          @(negedge clk);
          taken = (src_ready === 1'b1);
          late = late | !taken;
          clk_step();
        end while (!taken && !core_in_reset);
        src_valid = 1'b0;
        if (late) status_late_beats++;
      end

      // Assert the reset and forget what the core held
      begin
        #(reset_time - $realtime);
        if (ring_phase_bin() != phase_bin)
          fail($sformatf("core reset at phase %0d of ring_clk, meant for %0d", ring_phase_bin(), phase_bin));
        rst_n = 1'b0;
        repeat (2) @(posedge clk);
        @(negedge clk);
        if (pv_beats > BLOCKS) status_early_opens++;
        abort = 1;
        pv_expected.delete();
        best_expected.delete();
        probe_candidates.delete();
        tile_count = 0;
        taken_floor = 255;
        if (late_offset == STATUS_NO_LATE_RELEASE) begin
          #(release_time - $realtime);
          status_release();
        end else begin
          release_pending = 1;
          release_offset = late_offset;
          release_bin = release_phase;
        end
      end
    join
  endtask

  task automatic status_round(int phase_bin, int offset, int late_offset, int release_phase);
    new_session();
    add_tile(gen.make_tile(gen.pick(1, 8), gen.pick(1, 8), gen.pick(0, 20), 0, 0, 8, gen.pick(0, 1)));
    add_tile(gen.make_tile(gen.pick(1, 8), gen.pick(1, 8), gen.pick(0, 20), 0, 0, 8, gen.pick(0, 1)));
    abort = 0;
    streams_done = 0;
    latency_checks = 1;
    last_progress = cycle;
    session_active = 1;
    fork
      status_streams();
    join_none
    status_host();

    // Wait for tile 0 and for all but the last source beat of tile 1
    while (!(pv_seen == 2 * BLOCKS && best_seen == 80 && src_beats == 2 * BEATS - 1 && rec_beats == BEATS))
      @(posedge clk);
    status_reset(phase_bin, offset, late_offset, release_phase);
    while (!streams_done) @(posedge clk);
    src_valid = 1'b0;
    rec_valid = 1'b0;
    pv_valid = 1'b0;
    session_active = 0;
    abort = 0;
  endtask

  task automatic case_status();
    logic [63:0] status;
    logic [8:0] head;
    string where;
    int rounds = STATUS_PHASES * STATUS_OFFSETS;

    if (8.0 * clk_period >= ring_period) begin
      fail("the status test needs ring_clk slower than 8 clk cycles");
      return;
    end

    // Start from a core reset with a status word in the ring register
    core_reset_begin();
    core_reset_end(4);
    ring_content = RING_UNKNOWN;
    status_finish(dummy_word(0), 1, status);
    $display("running case status: %0d core resets, %0d phases of assertion and release, status loads from %0d to %0d ring cycles",
             rounds, STATUS_PHASES, STATUS_FIRST_OFFSET, STATUS_FIRST_OFFSET + STATUS_OFFSETS - 1);

    // Sweep the phase and the load offset
    // Every fourth reset lasts until the host loads tile 0, and ends from
    // two ring cycles before that load to three after it.
    for (int i = 0; i < rounds && errors < MAX_ERRORS; i++) begin
      int phase_bin = i / STATUS_OFFSETS;
      int offset = STATUS_FIRST_OFFSET + i % STATUS_OFFSETS;
      int release_phase = (3 * phase_bin + i % STATUS_OFFSETS) % STATUS_PHASES;
      bit late = (i % 4 == 3) && (i != rounds - 1);
      status_round(phase_bin, offset, late ? (i / 4) % 6 - 2 : STATUS_NO_LATE_RELEASE, release_phase);
      if (i % STATUS_OFFSETS == STATUS_OFFSETS - 1)
        $display("  resets at phase %0d done at cycle %0d", phase_bin, cycle);
    end

    // Read the last status word
    status_peek(head);
    status = {55'b0, head};
    where = note_capture(head, "last status word");
    status_finish(dummy_word(0), 1, status);
    check_status_word(status, where);

    // Show the taken tag by phase and offset
    $display("  taken tag by reset phase (rows) and load offset %0d to %0d (columns), F for FF:",
             STATUS_FIRST_OFFSET, STATUS_FIRST_OFFSET + STATUS_OFFSETS - 1);
    for (int p = 0; p < STATUS_PHASES; p++) begin
      string row = "";
      for (int j = 0; j < STATUS_OFFSETS; j++) begin
        if (!status_captured[p][j]) begin
          row = {row, "."};
          fail($sformatf("no status word loaded at offset %0d from a reset at phase %0d", STATUS_FIRST_OFFSET + j, p));
        end else if (status_taken[p][j] == 255) row = {row, "F"};
        else if (status_taken[p][j] < 10) row = {row, $sformatf("%0d", status_taken[p][j])};
        else row = {row, "?"};
      end
      $display("    phase %0d: %s", p, row);
    end
    for (int p = 0; p < STATUS_PHASES; p++)
      if (status_release_bins[p] == 0) fail($sformatf("no core reset released at phase %0d of ring_clk", p));
    $display("  %0d resets, %0d status words, %0d loads ignored as busy and repeated, %0d last beats late",
             status_resets, status_words, status_ignored, status_late_beats);
    $display("  tile 1 took a PV beat before %0d of the resets", status_early_opens);
    if (status_early_opens == 0)
      fail("tile 1 never opened before a reset, so no taken tag was cut short");

    // Check that the host rule carries on after the last reset
    ring_content = RING_UNKNOWN;
    new_session();
    add_tile(gen.make_tile(24, 9, 3, 2, 2, 8, 1));
    add_tile(gen.make_tile(8, 8, 5, 1, 1, 8, 1));
    add_tile(gen.make_tile(20, 9, 2, 2, 2, 8, 1), 1);
    run_session("status: tiles 0 to 2 by the host rule after the last reset");
  endtask

  // Main sequence
  initial begin
    #0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_content = RING_UNKNOWN;
    taken_floor = 255;
    tile_count = 0;
    last_ready_low = 0;
    $display("ibc_search_tb: test %s, seed %0d, clk %0.3f ns, ring_clk %0.3f ns", test_list, seed, clk_period, ring_period);
    if (!crc_self_test()) fail("CRC-32C self test");
    if (!tile_t::group_self_test()) fail("group self test");

    // Apply both resets from the start; the resets case uses the minimum length.
    // Release the core only after the ring domain is in reset, so that no
    // transfer left in the start state reaches the core.
    fork
      begin
        repeat ((test_name == "resets") ? 4 : 8) @(posedge ring_clk);
        #(ring_period * phase_fraction());
        ring_rst_n = 1'b1;
      end
      begin
        while (!ring_in_reset) @(posedge clk);
        if (test_name == "resets") begin
          rst_n = 1'b1;
          core_reset_begin();
          core_reset_end(4);
        end else begin
          repeat (8) @(posedge clk);
          #(clk_period * phase_fraction());
          rst_n = 1'b1;
        end
      end
    join
    while (core_in_reset || !core_live || ring_in_reset || ring_rst_n !== 1'b1) @(posedge clk);

    // Check the lane count against the design
    if (LANES != 3 && LANES != 4) fail($sformatf("the model has no groups for %0d lanes", LANES));
    if (probe_lanes == 0)
      $display("model at %0d lanes; the design's lanes are not probed", LANES);
    else if (probe_lanes != LANES)
      fail($sformatf("the design has %0d lanes and the model %0d", probe_lanes, LANES));
    else
      $display("model and design at %0d lanes", LANES);

    foreach (tests[t])
      case (tests[t])
        "workload": case_workload();
        "backpressure": case_backpressure();
        "widths": case_widths();
        "tiles": case_tiles();
        "directed": case_directed();
        "lags": case_lags();
        "ring": case_ring();
        "resets": begin
          case_stale_update();
          case_resets();
        end
        "status": case_status();
        "budget": case_budget();
        default: fail({"unknown test ", tests[t]});
      endcase

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
