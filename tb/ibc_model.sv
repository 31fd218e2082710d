// Search engine reference model

package ibc_model;

  localparam int BLOCKS = 64;
  localparam int BEATS = 128;
  localparam int ENTRIES = 2048;
  localparam int NO_COST = 'h3FFFF;

  // Highest group budget of the revision
`ifdef IBC_REVISION_B
  localparam int BUDGET_MAX = 118;
`else
  localparam int BUDGET_MAX = 120;
`endif

  // Readings of the specification
  // A block outside the tile still gets a PV beat and a source block. Both
  // are taken as they stand: its PVs enter the 16x16 list and its source is
  // looked up, so they can decide the best vector of an inside neighbour.
  // Clear a bit to drop that contribution instead.
  localparam bit LIST_OUTSIDE_PVS = 1'b1;
  localparam bit LOOK_UP_OUTSIDE_BLOCKS = 1'b1;

  // Counts of the design's lanes, filled by the bench's probe
  // probe_lanes stays 0 where no probe is bound. Keys are {tag, superblock}.
  int probe_lanes = 0;
  int probe_candidates[int];

  typedef struct {
    int tag;
    int cols8;
    int rows8;
    int lambda;
    int pat_cols;
    int pat_rows;
    int budget;
    bit hash_en;
  } config_t;

  typedef struct {
    int kind;
    bit valid;
    bit pv;
    int tag;
    int sb;
    int block;
    int dx;
    int dy;
    int cost;
    int sad;
  } message_t;

  function automatic int wrap16(int value);
    logic signed [15:0] narrow;
    narrow = value[15:0];
    return int'(narrow);
  endfunction

  function automatic int limit127(int value);
    if (value < 0) value = -value;
    return (value > 127) ? 127 : value;
  endfunction

  function automatic logic [63:0] pack_config(config_t c);
    logic [63:0] word;
    word = '0;
    word[7:0] = c.tag[7:0];
    word[17:8] = c.cols8[9:0];
    word[27:18] = c.rows8[9:0];
    word[35:28] = c.lambda[7:0];
    word[40:36] = c.pat_cols[4:0];
    word[46:41] = c.pat_rows[5:0];
    word[53:47] = c.budget[6:0];
    word[54] = c.hash_en;
    return word;
  endfunction

  function automatic logic [95:0] pack_message(message_t m);
    logic [95:0] data;
    data = '0;
    data[95:94] = m.kind[1:0];
    data[93] = m.valid;
    data[92] = m.pv;
    data[91:84] = m.tag[7:0];
    data[83:72] = m.sb[11:0];
    data[71:66] = m.block[5:0];
    data[65:50] = m.dx[15:0];
    data[49:34] = m.dy[15:0];
    data[33:16] = m.cost[17:0];
    data[15:0] = m.sad[15:0];
    return data;
  endfunction

  function automatic message_t unpack_message(logic [95:0] data);
    message_t m;
    m.kind = int'(data[95:94]);
    m.valid = data[93];
    m.pv = data[92];
    m.tag = int'(data[91:84]);
    m.sb = int'(data[83:72]);
    m.block = int'(data[71:66]);
    m.dx = wrap16(int'(data[65:50]));
    m.dy = wrap16(int'(data[49:34]));
    m.cost = int'(data[33:16]);
    m.sad = int'(data[15:0]);
    return m;
  endfunction

  function automatic string describe(message_t m);
    return $sformatf("kind %0d valid %0d pv %0d tag %0d sb %0d block %0d vector (%0d, %0d) cost %0d sad %0d",
                     m.kind, m.valid, m.pv, m.tag, m.sb, m.block, m.dx, m.dy, m.cost, m.sad);
  endfunction

  // Step CRC-32C over one byte
  function automatic logic [31:0] crc_step(logic [31:0] crc, logic [7:0] value);
    crc = crc ^ {24'h0, value};
    for (int i = 0; i < 8; i++)
      crc = crc[0] ? ((crc >> 1) ^ 32'h82F63B78) : (crc >> 1);
    return crc;
  endfunction

  // Check the CRC against the standard test string
  function automatic bit crc_self_test();
    string text = "123456789";
    logic [31:0] crc = 32'hFFFFFFFF;
    for (int i = 0; i < text.len(); i++)
      crc = crc_step(crc, text[i]);
    return (crc ^ 32'hFFFFFFFF) == 32'hE3069283;
  endfunction

  function automatic int block_column(int b);
    return 8 * (4 * ((b >> 4) & 1) + 2 * ((b >> 2) & 1) + (b & 1));
  endfunction

  function automatic int block_row(int b);
    return 8 * (4 * ((b >> 5) & 1) + 2 * ((b >> 3) & 1) + ((b >> 1) & 1));
  endfunction

  class tile_model #(int LANES = 4);
    config_t cfg;
    int width;
    int height;
    int stride;
    byte unsigned rec[];
    byte unsigned src[];
    int pv_dx[];
    int pv_dy[];
    message_t pv_messages[$];
    message_t best_messages[$];
    int candidates[];
    int hits[];

    bit          entry_valid[ENTRIES];
    logic [19:0] entry_check[ENTRIES];
    int          entry_col[ENTRIES];
    int          entry_row[ENTRIES];

    bit hit_found[BLOCKS];
    int hit_dx[BLOCKS];
    int hit_dy[BLOCKS];

    function new(config_t c);
      cfg = c;
      width = (c.cols8 + 7) / 8;
      height = (c.rows8 + 7) / 8;
      stride = 64 * width;
      rec = new[stride * 64 * height];
      src = new[stride * 64 * height];
      pv_dx = new[width * height * 2 * BLOCKS];
      pv_dy = new[width * height * 2 * BLOCKS];
      candidates = new[width * height];
      hits = new[width * height];
    endfunction

    function int superblocks();
      return width * height;
    endfunction

    function int block_x(int n, int b);
      return 64 * (n % width) + block_column(b);
    endfunction

    function int block_y(int n, int b);
      return 64 * (n / width) + block_row(b);
    endfunction

    function int pv_index(int n, int b, int p);
      return (n * BLOCKS + b) * 2 + p;
    endfunction

    function bit inside_tile(int bx, int by);
      return bx < 8 * cfg.cols8 && by < 8 * cfg.rows8;
    endfunction

    function int group_budget();
      if (cfg.budget < 8) return 8;
      if (cfg.budget > BUDGET_MAX) return BUDGET_MAX;
      return cfg.budget;
    endfunction

    // Number the groups of each 8-column unit in order of their start
    static function int group_count();
      return (LANES == 3) ? 24576 : 16384;
    endfunction

    static function int home_group(int dx);
      int u = dx >>> 3;
      int s = dx & 7;
      int g;
      if (LANES == 3) g = 3 * u + ((s <= 2) ? 0 : (s <= 4) ? 1 : 2);
      else g = dx >>> 2;
      g = g % group_count();
      return (g < 0) ? g + group_count() : g;
    endfunction

    static function int group_start(int g);
      int offset[3] = '{0, 3, 5};
      g = g % group_count();
      if (g < 0) g += group_count();
      if (LANES == 3) return wrap16(8 * (g / 3) + offset[g % 3]);
      return wrap16(4 * g);
    endfunction

    static function int home_start(int dx);
      return group_start(home_group(dx));
    endfunction

    // Check that every vector lies in the lanes of its home group
    static function bit group_self_test();
      for (int dx = -32768; dx < 32768; dx++) begin
        int lane = wrap16(dx - home_start(dx));
        if (lane < 0 || lane >= LANES) return 0;
      end
      return 1;
    endfunction

    // Apply the validity rules to one 8x8 candidate
    function bit valid(int n, int bx, int by, int dx, int dy);
      int r = n / width;
      int c = n % width;
      int x = bx + dx;
      int y = by + dy;
      int rt, ct, rb, cb;
      if (!inside_tile(bx, by)) return 0;
      if (x < 0 || y < 0 || x + 8 > 8 * cfg.cols8 || y + 8 > 8 * cfg.rows8) return 0;
      rt = y / 64;
      ct = x / 64;
      rb = (y + 7) / 64;
      cb = (x + 7) / 64;
      if (rb * width + cb > n - 5) return 0;
      if (rb > r) return 0;
      if (rb == r - 1 && cb > c) return 0;
      if (rt < r - 1) return 0;
      if (rt == r - 1 && ct + 8 < width) return 0;
      if (rb == r && ct < c - 7) return 0;
      return 1;
    endfunction

    function int sad8(int bx, int by, int x, int y);
      int total = 0;
      for (int i = 0; i < 8; i++) begin
        int s = (by + i) * stride + bx;
        int t = (y + i) * stride + x;
        for (int j = 0; j < 8; j++) begin
          int a = src[s + j];
          int b = rec[t + j];
          total += (a > b) ? a - b : b - a;
        end
      end
      return total;
    endfunction

    function int rate(int dx, int dy, int pdx, int pdy);
      return limit127(dx - pdx) + limit127(dy - pdy);
    endfunction

    function logic [31:0] block_crc(bit from_source, int x, int y);
      logic [31:0] crc = 32'hFFFFFFFF;
      for (int i = 0; i < 8; i++)
        for (int j = 0; j < 8; j++)
          crc = crc_step(crc, from_source ? src[(y + i) * stride + x + j] : rec[(y + i) * stride + x + j]);
      return crc ^ 32'hFFFFFFFF;
    endfunction

    function logic [255:0] image_word(bit from_source, int n, int k);
      int x0 = 64 * (n % width) + 8 * (k % 8);
      int y0 = 64 * (n / width) + 4 * (k / 8);
      logic [255:0] word;
      for (int i = 0; i < 4; i++)
        for (int j = 0; j < 8; j++)
          word[64 * i + 8 * j +: 8] = from_source ? src[(y0 + i) * stride + x0 + j]
                                                  : rec[(y0 + i) * stride + x0 + j];
      return word;
    endfunction

    function logic [63:0] pv_word(int n, int b);
      logic [63:0] word;
      word[15:0] = pv_dx[pv_index(n, b, 0)][15:0];
      word[31:16] = pv_dy[pv_index(n, b, 0)][15:0];
      word[47:32] = pv_dx[pv_index(n, b, 1)][15:0];
      word[63:48] = pv_dy[pv_index(n, b, 1)][15:0];
      return word;
    endfunction

    // Insert one superblock of the reconstruction in Z order
    function void insert_superblock(int row, int column);
      for (int b = 0; b < BLOCKS; b++) begin
        int bx = 64 * column + block_column(b);
        int by = 64 * row + block_row(b);
        logic [31:0] crc = block_crc(0, bx, by);
        int index = int'(crc[10:0]);
        entry_valid[index] = 1;
        entry_check[index] = crc[30:11];
        entry_col[index] = bx / 8;
        entry_row[index] = by / 8;
      end
    endfunction

    // Insert the superblocks that become references with n
    function void insert_for_opening(int n);
      int r = n / width;
      int c = n % width;
      int m = (c + width - 5 < c) ? c + width - 5 : c;
      if (r >= 1 && m >= 0 && m + 8 >= width && (c >= 1 || width == 5))
        insert_superblock(r - 1, m);
      if (c >= 5)
        insert_superblock(r, c - 5);
    endfunction

    function void look_up(int n);
      for (int b = 0; b < BLOCKS; b++) begin
        int bx = block_x(n, b);
        int by = block_y(n, b);
        logic [31:0] crc;
        int index;
        hit_found[b] = 0;
        hit_dx[b] = 0;
        hit_dy[b] = 0;
        if (!cfg.hash_en) continue;
        if (!LOOK_UP_OUTSIDE_BLOCKS && !inside_tile(bx, by)) continue;
        crc = block_crc(1, bx, by);
        index = int'(crc[10:0]);
        if (entry_valid[index] && entry_check[index] == crc[30:11]) begin
          hit_found[b] = 1;
          hits[n]++;
          hit_dx[b] = wrap16(8 * entry_col[index] - bx);
          hit_dy[b] = wrap16(8 * entry_row[index] - by);
        end
      end
    endfunction

    function message_t empty_message(int kind, int n, int b);
      message_t m;
      m.kind = kind;
      m.valid = 0;
      m.pv = 0;
      m.tag = cfg.tag & 255;
      m.sb = n;
      m.block = b;
      m.dx = 0;
      m.dy = 0;
      m.cost = NO_COST;
      m.sad = 0;
      return m;
    endfunction

    function bit better(int cost, int dx, int dy, message_t best);
      if (!best.valid) return 1;
      if (cost != best.cost) return cost < best.cost;
      if (dy != best.dy) return dy < best.dy;
      return dx < best.dx;
    endfunction

    function void score_pvs(int n);
      for (int b = 0; b < BLOCKS; b++) begin
        int bx = block_x(n, b);
        int by = block_y(n, b);
        int pdx = pv_dx[pv_index(n, b, 0)];
        int pdy = pv_dy[pv_index(n, b, 0)];
        for (int p = 0; p < 2; p++) begin
          message_t m = empty_message(0, n, b);
          m.pv = p;
          m.dx = pv_dx[pv_index(n, b, p)];
          m.dy = pv_dy[pv_index(n, b, p)];
          if (valid(n, bx, by, m.dx, m.dy)) begin
            m.valid = 1;
            m.sad = sad8(bx, by, bx + m.dx, by + m.dy);
            m.cost = m.sad + cfg.lambda * rate(m.dx, m.dy, pdx, pdy);
          end
          pv_messages.push_back(m);
        end
      end
    endfunction

    // Score the candidate list of 16x16 block j
    function void score_block(int n, int j);
      int list_dx[$];
      int list_dy[$];
      int budget = group_budget();
      int pdx = pv_dx[pv_index(n, 4 * j, 0)];
      int pdy = pv_dy[pv_index(n, 4 * j, 0)];
      message_t best[4];
      message_t best16 = empty_message(2, n, 4 * j);

      // Form the list
      for (int i = 0; i < 4; i++) begin
        int b = 4 * j + i;
        if (!LIST_OUTSIDE_PVS && !inside_tile(block_x(n, b), block_y(n, b))) continue;
        for (int p = 0; p < 2; p++) begin
          list_dx.push_back(home_start(pv_dx[pv_index(n, b, p)]));
          list_dy.push_back(pv_dy[pv_index(n, b, p)]);
        end
      end
      for (int i = 0; i < 4; i++)
        if (hit_found[4 * j + i]) begin
          list_dx.push_back(home_start(hit_dx[4 * j + i]));
          list_dy.push_back(hit_dy[4 * j + i]);
        end
      for (int m = 0; m < cfg.pat_rows; m++)
        for (int k = 0; k < cfg.pat_cols; k++) begin
          list_dx.push_back(group_start(home_group(pdx) + k - cfg.pat_cols / 2));
          list_dy.push_back(wrap16(pdy + m - cfg.pat_rows / 2));
        end
      while (list_dx.size() > budget) begin
        void'(list_dx.pop_back());
        void'(list_dy.pop_back());
      end

      // Score every lane of every group
      for (int i = 0; i < 4; i++)
        best[i] = empty_message(1, n, 4 * j + i);
      foreach (list_dx[g])
        for (int l = 0; l < LANES; l++) begin
          int dx = wrap16(list_dx[g] + l);
          int dy = list_dy[g];
          bit all_valid = 1;
          int sum = 0;
          for (int i = 0; i < 4; i++) begin
            int b = 4 * j + i;
            int bx = block_x(n, b);
            int by = block_y(n, b);
            if (valid(n, bx, by, dx, dy)) begin
              int s = sad8(bx, by, bx + dx, by + dy);
              int cost = s + cfg.lambda * rate(dx, dy, pv_dx[pv_index(n, b, 0)], pv_dy[pv_index(n, b, 0)]);
              candidates[n]++;
              sum += s;
              if (better(cost, dx, dy, best[i])) begin
                best[i].valid = 1;
                best[i].dx = dx;
                best[i].dy = dy;
                best[i].cost = cost;
                best[i].sad = s;
              end
            end else
              all_valid = 0;
          end
          if (all_valid) begin
            int cost = sum + cfg.lambda * rate(dx, dy, pdx, pdy);
            if (better(cost, dx, dy, best16)) begin
              best16.valid = 1;
              best16.dx = dx;
              best16.dy = dy;
              best16.cost = cost;
              best16.sad = sum;
            end
          end
        end

      for (int i = 0; i < 4; i++)
        best_messages.push_back(best[i]);
      best_messages.push_back(best16);
    endfunction

    // Run the whole tile in opening order
    function void evaluate();
      pv_messages.delete();
      best_messages.delete();
      foreach (entry_valid[i]) entry_valid[i] = 0;
      foreach (candidates[n]) candidates[n] = 0;
      foreach (hits[n]) hits[n] = 0;
      for (int n = 0; n < superblocks(); n++) begin
        insert_for_opening(n);
        look_up(n);
        score_pvs(n);
        for (int j = 0; j < 16; j++)
          score_block(n, j);
      end
    endfunction
  endclass

endpackage
