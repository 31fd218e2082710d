// Candidate scheduler

module ibc_candgen (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               pending_due,
  input  logic [9:0]         cfg_cols8,
  input  logic [9:0]         cfg_rows8,
  input  logic [4:0]         cfg_pat_cols,
  input  logic [5:0]         cfg_pat_rows,
  input  logic [6:0]         cfg_budget,
  input  logic               cfg_hash_en,
  output logic               tile_start,
  output logic [6:0]         tile_width,
  input  logic               pv_valid,
  output logic               pv_ready,
  input  logic [63:0]        pv_data,
  input  logic               source_available,
  output logic               open,
  output logic               load,
  output logic [5:0]         load_block,
  input  logic               load_done,
  output logic [2:0]         lookup_select,
  input  logic               queue_free,
  input  logic [11:0]        written_count,
  output logic               reads_done,
  output logic               ins_valid,
  input  logic               ins_ready,
  output logic [5:0]         ins_sb_row,
  output logic [5:0]         ins_sb_col,
  output logic               lk_valid,
  input  logic               lk_ready,
  output logic [5:0]         lk_id,
  input  logic               hit_valid,
  input  logic               hit,
  input  logic [5:0]         hit_id,
  input  logic [8:0]         hit_col,
  input  logic [8:0]         hit_row,
  output logic               search_req,
  output logic               search_pv,
  output logic [4:0]         search_rq,
  output logic [5:0]         search_cg,
  input  logic               search_gnt,
  output logic signed [17:0] check_x,
  output logic signed [17:0] check_y,
  output logic [11:0]        check_block_x,
  output logic [11:0]        check_block_y,
  output logic [5:0]         check_row,
  output logic [5:0]         check_column,
  output logic               align_enable,
  output logic [3:0]         align_row_offset,
  output logic [1:0]         align_column_offset,
  output logic               lane_valid,
  output logic               lane_main,
  output logic [1:0]         lane_sub,
  output logic [15:0]        lane_group,
  output logic [15:0]        lane_dy,
  output logic [31:0]        lane_predictor,
  output logic [31:0]        lane_predictor16,
  output logic [2:0]         source_select,
  output logic               result_valid,
  output logic               result_pv_read,
  output logic               result_pv,
  output logic [1:0]         result_lane,
  output logic [15:0]        result_group,
  output logic [15:0]        result_dy,
  output logic [5:0]         result_block,
  output logic [11:0]        result_superblock,
  output logic               result_last,
  input  logic               pv_dequeue,
  input  logic               best_free
);

  localparam logic [1:0] PHASE_PV = 2'd0;
  localparam logic [1:0] PHASE_HASH = 2'd1;
  localparam logic [1:0] PHASE_PATTERN = 2'd2;
  localparam int PV_CREDITS = 8;
  localparam int BEST_SLOTS = 2;
  localparam int CARRY_BITS = 55;

  // Tile and superblock sequence
  logic                     tile_active_q;
  logic                     intake_open_q;
  logic [11:0]              sb_index_q;
  logic [5:0]               sb_row_q;
  logic [5:0]               sb_column_q;
  logic [6:0]               tile_width_q;
  logic [6:0]               tile_height_q;
  logic                     opened_q;
  logic                     at_tile_end;
  logic                     lanes_empty;
  logic                     start_ok;
  logic                     next_ok;
  logic [11:0]              next_index;
  logic [5:0]               next_row;
  logic [5:0]               next_column;

  // Pending hash inserts
  logic                     plan_first_q;
  logic                     plan_second_q;
  logic [5:0]               plan_first_row_q;
  logic [5:0]               plan_first_column_q;
  logic [5:0]               plan_second_row_q;
  logic [5:0]               plan_second_column_q;
  logic                     plan_pending;

  // Lookup pointer
  logic [5:0]               lookup_block_q;
  logic [3:0]               lookup_count_q;

  // PV intake
  logic                     pv_accept;
  logic [5:0]               block_index_q;
  logic [1:0]               blocks_ahead_q;
  logic [3:0]               pv_credit_q;
  logic [1:0]               best_credit_q;
  logic                     pv_first_q;
  logic                     pv_second_q;
  logic [63:0]              pv_data_q;
  logic [5:0]               pv_block_q;
  logic [11:0]              pv_block_x_q;
  logic [11:0]              pv_block_y_q;
  logic [11:0]              pv_superblock_q;
  logic [5:0]               pv_row_q;
  logic [5:0]               pv_column_q;

  // Records are indexed by the parity of the 16x16 block, which is bit 2 of the
  // index of its first 8x8 block.
  logic [1:0]               record_valid_q;
  logic [1:0]               record_complete_q;
  logic [1:0][2:0]          record_answers_q;
  logic [1:0][3:0]          record_hit_q;
  logic [1:0][3:0][31:0]    record_pv0_q;
  logic [1:0][3:0][31:0]    record_pv1_q;
  logic [1:0][3:0][31:0]    record_hit_vector_q;
  logic [1:0][11:0]         record_x_q;
  logic [1:0][11:0]         record_y_q;
  logic [1:0][11:0]         record_superblock_q;
  logic [1:0][5:0]          record_row_q;
  logic [1:0][5:0]          record_column_q;
  logic [1:0][3:0]          record_block16_q;
  logic [1:0]               record_ready;

  // Main-pass candidate list
  logic                     list_active_q;
  logic                     list_parity_q;
  logic [1:0]               list_phase_q;
  logic [2:0]               list_index_q;
  logic [6:0]               list_count_q;
  logic [4:0]               pattern_column_q;
  logic [5:0]               pattern_row_q;
  logic [15:0]              pattern_group_q;
  logic [15:0]              pattern_dy_q;
  logic [15:0]              pattern_start_q;
  logic                     more_groups_q;

  logic                     next_exists;
  logic [15:0]              next_group;
  logic [15:0]              next_dy;
  logic [1:0]               next_phase;
  logic [2:0]               next_list_index;
  logic [4:0]               next_pattern_column;
  logic [5:0]               next_pattern_row;
  logic [15:0]              next_pattern_group;
  logic [15:0]              next_pattern_dy;

  logic [15:0]              start_group;
  logic [15:0]              start_dy;
  logic [15:0]              start_pattern_group;
  logic [15:0]              start_pattern_dy;

  // Group in flight
  logic                     group_valid_q;
  logic [15:0]              group_d_q;
  logic [15:0]              group_dy_q;
  logic [1:0]               group_sub_q;

  logic                     last_read;
  logic                     main_request;
  logic                     pv_read_now;
  logic                     main_grant;
  logic                     block_done;
  logic                     group_next;
  logic                     start_parity;
  logic                     start_block;

  // Read request
  logic [31:0]              pv_vector;
  logic [15:0]              pv_group;
  logic signed [17:0]       pv_x;
  logic signed [17:0]       pv_y;
  logic [11:0]              main_block_x;
  logic [11:0]              main_block_y;
  logic signed [17:0]       main_x;
  logic signed [17:0]       main_y;
  logic signed [17:0]       request_x;
  logic signed [17:0]       request_y;
  logic [CARRY_BITS-1:0]    request_carry;

  // Stage s holds the read whose bank addresses were registered s - 1 cycles
  // earlier.
  logic [8:1]               stage_valid_q;
  logic [CARRY_BITS-1:0]    carry_q [1:8];
  logic [1:0][31:0]         predictors_q [1:4];
  logic [5:0]               offsets_q [2:3];
  logic signed [17:0]       stage1_x_q;
  logic signed [17:0]       stage1_y_q;
  logic [11:0]              stage1_block_x_q;
  logic [11:0]              stage1_block_y_q;
  logic [5:0]               stage1_row_q;
  logic [5:0]               stage1_column_q;

  assign tile_width = tile_width_q;

  // Register the tile size
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_width_q <= 7'd0;
      tile_height_q <= 7'd0;
    end else begin
      tile_width_q <= 7'((11'(cfg_cols8) + 11'd7) >> 3);
      tile_height_q <= 7'((11'(cfg_rows8) + 11'd7) >> 3);
    end
  end

  // Open superblocks in raster order
  assign at_tile_end = (7'(sb_row_q) + 7'd1 == tile_height_q) && (7'(sb_column_q) + 7'd1 == tile_width_q);
  assign lanes_empty = ~list_active_q & (blocks_ahead_q == 2'd0) & (stage_valid_q == '0) & ~pv_first_q & ~pv_second_q;
  assign next_index = sb_index_q + 12'd1;
  assign next_column = (7'(sb_column_q) + 7'd1 == tile_width_q) ? 6'd0 : sb_column_q + 6'd1;
  assign next_row = (7'(sb_column_q) + 7'd1 == tile_width_q) ? sb_row_q + 6'd1 : sb_row_q;

  assign start_ok = (~tile_active_q | at_tile_end) & ~intake_open_q & pending_due & lanes_empty
                  & queue_free & source_available;
  assign next_ok = tile_active_q & ~at_tile_end & ~intake_open_q & source_available & ~plan_pending
                 & ((next_index < 12'd5) | (13'(written_count) + 13'd4 >= 13'(next_index)));

  assign open = start_ok | next_ok;
  assign tile_start = start_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_active_q <= 1'b0;
      sb_index_q <= 12'd0;
      sb_row_q <= 6'd0;
      sb_column_q <= 6'd0;
      opened_q <= 1'b0;
    end else begin
      opened_q <= next_ok;
      if (start_ok) begin
        tile_active_q <= 1'b1;
        sb_index_q <= 12'd0;
        sb_row_q <= 6'd0;
        sb_column_q <= 6'd0;
      end else if (next_ok) begin
        sb_index_q <= next_index;
        sb_row_q <= next_row;
        sb_column_q <= next_column;
      end
    end
  end

  // Plan the opening's inserts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_first_q <= 1'b0;
      plan_second_q <= 1'b0;
    end else if (opened_q && cfg_hash_en) begin
      logic signed [8:0] r;
      logic signed [8:0] c;
      logic signed [8:0] w;
      logic signed [8:0] m;
      r = 9'(sb_row_q);
      c = 9'(sb_column_q);
      w = 9'(tile_width_q);
      m = (w >= 9'sd5) ? c : c + w - 9'sd5;
      plan_first_q <= (r >= 9'sd1) && (m >= 9'sd0) && (m + 9'sd8 >= w) && ((c >= 9'sd1) || (w == 9'sd5));
      plan_second_q <= c >= 9'sd5;
      plan_first_row_q <= sb_row_q - 6'd1;
      plan_first_column_q <= m[5:0];
      plan_second_row_q <= sb_row_q;
      plan_second_column_q <= sb_column_q - 6'd5;
    end else if (ins_valid && ins_ready) begin
      if (plan_first_q) begin
        plan_first_q <= 1'b0;
      end else begin
        plan_second_q <= 1'b0;
      end
    end
  end

  assign plan_pending = plan_first_q | plan_second_q;

  // Insert before the first lookup
  assign ins_valid = plan_pending & (lookup_block_q == 6'd0);
  assign ins_sb_row = plan_first_q ? plan_first_row_q : plan_second_row_q;
  assign ins_sb_col = plan_first_q ? plan_first_column_q : plan_second_column_q;

  // Look up loaded blocks
  assign lk_valid = cfg_hash_en & (lookup_count_q != 4'd0) & ~((lookup_block_q == 6'd0) & plan_pending);
  assign lk_id = lookup_block_q;
  assign lookup_select = lookup_block_q[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_block_q <= 6'd0;
      lookup_count_q <= 4'd0;
    end else begin
      lookup_count_q <= lookup_count_q + 4'(load_done & cfg_hash_en) - 4'(lk_valid & lk_ready);
      if (lk_valid && lk_ready) begin
        lookup_block_q <= lookup_block_q + 6'd1;
      end
    end
  end

  // Take PV beats at most one 16x16 block ahead of the main pass, so that two
  // records and two store halves are enough.
  assign pv_accept = pv_valid & pv_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pv_ready <= 1'b0;
      intake_open_q <= 1'b0;
      block_index_q <= 6'd0;
      pv_first_q <= 1'b0;
      pv_second_q <= 1'b0;
      blocks_ahead_q <= 2'd0;
      pv_credit_q <= 4'(PV_CREDITS);
      best_credit_q <= 2'(BEST_SLOTS);
    end else begin
      pv_ready <= ~pv_accept & intake_open_q & (pv_credit_q >= 4'd2)
                & ((block_index_q[1:0] != 2'd0) | (blocks_ahead_q != 2'd2));
      pv_first_q <= pv_accept;
      pv_second_q <= pv_first_q;
      blocks_ahead_q <= blocks_ahead_q + 2'(pv_accept && block_index_q[1:0] == 2'd0) - 2'(block_done);
      pv_credit_q <= pv_credit_q - (pv_accept ? 4'd2 : 4'd0) + 4'(pv_dequeue);
      best_credit_q <= best_credit_q - 2'(block_done) + 2'(best_free);
      if (open) begin
        intake_open_q <= 1'b1;
      end else if (pv_accept && block_index_q == 6'd63) begin
        intake_open_q <= 1'b0;
      end
      if (pv_accept) begin
        block_index_q <= block_index_q + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pv_accept) begin
      pv_data_q <= pv_data;
      pv_block_q <= block_index_q;
      pv_block_x_q <= {sb_column_q, block_index_q[4], block_index_q[2], block_index_q[0], 3'd0};
      pv_block_y_q <= {sb_row_q, block_index_q[5], block_index_q[3], block_index_q[1], 3'd0};
      pv_superblock_q <= sb_index_q;
      pv_row_q <= sb_row_q;
      pv_column_q <= sb_column_q;
    end
  end

  // Load the PV source block
  assign load = pv_first_q;
  assign load_block = pv_block_q;

  // Fill the records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid_q <= 2'b00;
      record_complete_q <= 2'b00;
      record_answers_q <= '0;
      record_hit_q <= '0;
    end else begin
      if (pv_first_q && pv_block_q[1:0] == 2'd0) begin
        record_valid_q[pv_block_q[2]] <= 1'b1;
        record_complete_q[pv_block_q[2]] <= 1'b0;
        record_answers_q[pv_block_q[2]] <= 3'd0;
        record_hit_q[pv_block_q[2]] <= 4'd0;
      end
      if (pv_first_q && pv_block_q[1:0] == 2'd3) begin
        record_complete_q[pv_block_q[2]] <= 1'b1;
      end
      if (hit_valid) begin
        record_answers_q[hit_id[2]] <= record_answers_q[hit_id[2]] + 3'd1;
        if (hit) begin
          record_hit_q[hit_id[2]][hit_id[1:0]] <= 1'b1;
        end
      end
      if (block_done) begin
        record_valid_q[list_parity_q] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pv_first_q) begin
      record_pv0_q[pv_block_q[2]][pv_block_q[1:0]] <= pv_data_q[31:0];
      record_pv1_q[pv_block_q[2]][pv_block_q[1:0]] <= pv_data_q[63:32];
      if (pv_block_q[1:0] == 2'd0) begin
        record_x_q[pv_block_q[2]] <= pv_block_x_q;
        record_y_q[pv_block_q[2]] <= pv_block_y_q;
        record_superblock_q[pv_block_q[2]] <= pv_superblock_q;
        record_row_q[pv_block_q[2]] <= pv_row_q;
        record_column_q[pv_block_q[2]] <= pv_column_q;
        record_block16_q[pv_block_q[2]] <= pv_block_q[5:2];
      end
    end
    if (hit_valid && hit) begin
      logic [11:0] hit_block_x;
      logic [11:0] hit_block_y;
      hit_block_x = record_x_q[hit_id[2]] | {8'd0, hit_id[0], 3'd0};
      hit_block_y = record_y_q[hit_id[2]] | {8'd0, hit_id[1], 3'd0};
      record_hit_vector_q[hit_id[2]][hit_id[1:0]] <= {{4'd0, hit_row, 3'd0} - {4'd0, hit_block_y},
                                                      {4'd0, hit_col, 3'd0} - {4'd0, hit_block_x}};
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      record_ready[p] = record_valid_q[p] & record_complete_q[p] & (~cfg_hash_en | (record_answers_q[p] == 3'd4));
    end
  end

  // Find the next group
  always_comb begin
    logic [31:0] vector;
    logic [3:0] hits_left;
    logic found;
    logic [1:0] found_index;
    logic use_pattern;
    vector = list_index_q[0] ? record_pv1_q[list_parity_q][list_index_q[2:1]]
                             : record_pv0_q[list_parity_q][list_index_q[2:1]];
    for (int h = 0; h < 4; h++) begin
      hits_left[h] = record_hit_q[list_parity_q][h] && (3'(h) >= list_index_q);
    end
    found = 1'b0;
    found_index = 2'd0;
    for (int h = 3; h >= 0; h--) begin
      if (hits_left[h]) begin
        found = 1'b1;
        found_index = 2'(h);
      end
    end
    next_phase = list_phase_q;
    next_list_index = list_index_q;
    next_pattern_column = pattern_column_q;
    next_pattern_row = pattern_row_q;
    next_pattern_group = pattern_group_q;
    next_pattern_dy = pattern_dy_q;
    next_group = pattern_group_q;
    next_dy = pattern_dy_q;
    next_exists = 1'b0;
    use_pattern = 1'b0;
    if (list_phase_q == PHASE_PV) begin
      next_exists = 1'b1;
      next_group = {vector[15:2], 2'b00};
      next_dy = vector[31:16];
      next_list_index = list_index_q + 3'd1;
      if (list_index_q == 3'd7) begin
        next_phase = cfg_hash_en ? PHASE_HASH : PHASE_PATTERN;
        next_list_index = 3'd0;
      end
    end else if (list_phase_q == PHASE_HASH && found) begin
      vector = record_hit_vector_q[list_parity_q][found_index];
      next_exists = 1'b1;
      next_group = {vector[15:2], 2'b00};
      next_dy = vector[31:16];
      next_list_index = 3'(found_index) + 3'd1;
    end else begin
      use_pattern = 1'b1;
    end
    if (use_pattern) begin
      next_phase = PHASE_PATTERN;
      next_exists = (pattern_row_q < cfg_pat_rows) && (cfg_pat_cols != 5'd0);
      if (pattern_column_q + 5'd1 == cfg_pat_cols) begin
        next_pattern_column = 5'd0;
        next_pattern_row = pattern_row_q + 6'd1;
        next_pattern_group = pattern_start_q;
        next_pattern_dy = pattern_dy_q + 16'd1;
      end else begin
        next_pattern_column = pattern_column_q + 5'd1;
        next_pattern_group = pattern_group_q + 16'd4;
      end
    end
    if (list_count_q >= cfg_budget) begin
      next_exists = 1'b0;
    end
  end

  // Start a block list
  always_comb begin
    logic [31:0] predictor;
    predictor = record_pv0_q[start_parity][0];
    start_group = {predictor[15:2], 2'b00};
    start_dy = predictor[31:16];
    start_pattern_group = start_group - {9'd0, cfg_pat_cols[4:1], 2'b00};
    start_pattern_dy = start_dy - 16'(cfg_pat_rows[5:1]);
  end

  // Issue a block's last read only with a result slot free, so that a stalled
  // port loses no best message.
  assign last_read = (group_sub_q == 2'd3) & ~more_groups_q;
  assign main_request = group_valid_q & (~last_read | (best_credit_q != 2'd0));
  assign pv_read_now = pv_first_q | pv_second_q;
  assign main_grant = search_gnt & ~pv_read_now;
  assign block_done = main_grant & last_read;
  assign group_next = main_grant & (group_sub_q == 2'd3) & more_groups_q;
  assign start_parity = block_done ? ~list_parity_q : list_parity_q;
  assign start_block = (block_done | ~list_active_q) & record_ready[start_parity];
  assign reads_done = block_done & (record_block16_q[list_parity_q] == 4'd15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_active_q <= 1'b0;
      list_parity_q <= 1'b0;
      group_valid_q <= 1'b0;
      group_sub_q <= 2'd0;
      more_groups_q <= 1'b0;
      list_phase_q <= PHASE_PV;
      list_index_q <= 3'd0;
      list_count_q <= 7'd0;
      pattern_column_q <= 5'd0;
      pattern_row_q <= 6'd0;
    end else begin
      more_groups_q <= list_active_q & next_exists;
      if (start_block) begin
        list_active_q <= 1'b1;
        list_parity_q <= start_parity;
        group_valid_q <= 1'b1;
        group_sub_q <= 2'd0;
        list_phase_q <= PHASE_PV;
        list_index_q <= 3'd1;
        list_count_q <= 7'd1;
        pattern_column_q <= 5'd0;
        pattern_row_q <= 6'd0;
      end else if (block_done) begin
        list_active_q <= 1'b0;
        list_parity_q <= ~list_parity_q;
        group_valid_q <= 1'b0;
      end else if (group_next) begin
        group_sub_q <= 2'd0;
        list_phase_q <= next_phase;
        list_index_q <= next_list_index;
        list_count_q <= list_count_q + 7'd1;
        pattern_column_q <= next_pattern_column;
        pattern_row_q <= next_pattern_row;
      end else if (main_grant) begin
        group_sub_q <= group_sub_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_block) begin
      group_d_q <= start_group;
      group_dy_q <= start_dy;
      pattern_group_q <= start_pattern_group;
      pattern_start_q <= start_pattern_group;
      pattern_dy_q <= start_pattern_dy;
    end else if (group_next) begin
      group_d_q <= next_group;
      group_dy_q <= next_dy;
      pattern_group_q <= next_pattern_group;
      pattern_dy_q <= next_pattern_dy;
    end
  end

  // Form the read request
  assign pv_vector = pv_second_q ? pv_data_q[63:32] : pv_data_q[31:0];
  assign pv_group = {pv_vector[15:2], 2'b00};
  assign pv_x = $signed({6'd0, pv_block_x_q}) + 18'($signed(pv_group));
  assign pv_y = $signed({6'd0, pv_block_y_q}) + 18'($signed(pv_vector[31:16]));

  assign main_block_x = record_x_q[list_parity_q] | {8'd0, group_sub_q[0], 3'd0};
  assign main_block_y = record_y_q[list_parity_q] | {8'd0, group_sub_q[1], 3'd0};
  assign main_x = $signed({6'd0, main_block_x}) + 18'($signed(group_d_q));
  assign main_y = $signed({6'd0, main_block_y}) + 18'($signed(group_dy_q));

  assign request_x = pv_read_now ? pv_x : main_x;
  assign request_y = pv_read_now ? pv_y : main_y;

  assign search_req = pv_read_now | main_request;
  assign search_pv = pv_read_now;
  assign search_rq = request_y[6:2];
  assign search_cg = request_x[8:3];

  // Pack kind, PV, lane, group, dy, block, superblock, last
  assign request_carry = pv_read_now
    ? {1'b1, pv_second_q, pv_vector[1:0], pv_group, pv_vector[31:16], pv_block_q, pv_superblock_q, 1'b0}
    : {1'b0, 1'b0, 2'd0, group_d_q, group_dy_q, record_block16_q[list_parity_q], group_sub_q,
       record_superblock_q[list_parity_q], last_read};

  // Register stage 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[7:1], search_gnt};
    end
  end

  always_ff @(posedge clk) begin
    if (search_gnt) begin
      stage1_x_q <= request_x;
      stage1_y_q <= request_y;
      if (pv_read_now) begin
        stage1_block_x_q <= pv_block_x_q;
        stage1_block_y_q <= pv_block_y_q;
        stage1_row_q <= pv_row_q;
        stage1_column_q <= pv_column_q;
      end else begin
        stage1_block_x_q <= main_block_x;
        stage1_block_y_q <= main_block_y;
        stage1_row_q <= record_row_q[list_parity_q];
        stage1_column_q <= record_column_q[list_parity_q];
      end
    end
  end

  // Carry the read down
  always_ff @(posedge clk) begin
    if (search_gnt) begin
      carry_q[1] <= request_carry;
      predictors_q[1] <= pv_read_now ? {pv_data_q[31:0], pv_data_q[31:0]}
                                     : {record_pv0_q[list_parity_q][0], record_pv0_q[list_parity_q][group_sub_q]};
    end
    for (int s = 2; s <= 8; s++) begin
      carry_q[s] <= carry_q[s - 1];
    end
    for (int s = 2; s <= 4; s++) begin
      predictors_q[s] <= predictors_q[s - 1];
    end
    offsets_q[2] <= {stage1_y_q[3:0], stage1_x_q[3:2]};
    offsets_q[3] <= offsets_q[2];
  end

  assign check_x = stage1_x_q;
  assign check_y = stage1_y_q;
  assign check_block_x = stage1_block_x_q;
  assign check_block_y = stage1_block_y_q;
  assign check_row = stage1_row_q;
  assign check_column = stage1_column_q;

  assign align_enable = stage_valid_q[3];
  assign align_row_offset = offsets_q[3][5:2];
  assign align_column_offset = offsets_q[3][1:0];

  assign lane_valid = stage_valid_q[4];
  assign lane_main = ~carry_q[4][54];
  assign lane_sub = carry_q[4][14:13];
  assign lane_group = carry_q[4][50:35];
  assign lane_dy = carry_q[4][34:19];
  assign lane_predictor = predictors_q[4][0];
  assign lane_predictor16 = predictors_q[4][1];
  assign source_select = carry_q[4][15:13];

  assign result_valid = stage_valid_q[8];
  assign result_pv_read = carry_q[8][54];
  assign result_pv = carry_q[8][53];
  assign result_lane = carry_q[8][52:51];
  assign result_group = carry_q[8][50:35];
  assign result_dy = carry_q[8][34:19];
  assign result_block = carry_q[8][18:13];
  assign result_superblock = carry_q[8][12:1];
  assign result_last = carry_q[8][0];

endmodule
