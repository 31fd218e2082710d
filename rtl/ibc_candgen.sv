// Candidate scheduler

module ibc_candgen #(
  parameter int LANES = 4,
  // A column offset is the tile half and the step within it: 4 with four
  // lanes, or one hot of 0, 3 and 5 with three.
  localparam int COLUMN_OFFSET_BITS = (LANES == 3) ? 4 : 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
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
  output logic [3:0]         search_pv_copy,
  output logic [4:0]         search_rq,
  output logic [5:0]         search_cg,
`ifdef IBC_LOW_POWER
  output logic               search_third_quad,
`endif
  input  logic               search_gnt,
  input  logic               write_req,
  input  logic               hash_req,
  output logic [15:0]        check_dx,
  output logic [15:0]        check_dy,
  output logic [11:0]        check_block_x,
  output logic [11:0]        check_block_y,
  output logic [5:0]         check_row,
  output logic [5:0]         check_column,
  output logic [3:0]         align_row_offset,
  output logic [COLUMN_OFFSET_BITS-1:0] align_column_offset,
  output logic               align_enable,
  output logic               lane_valid,
  output logic               lane_main,
  output logic [1:0]         lane_sub,
  output logic [LANES-1:0][1:0][6:0] lane_distance_x,
  output logic [1:0][6:0]    lane_distance_y,
  output logic               source_load,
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

  // Pattern offsets, one for each start within an 8-column unit
  localparam int PATTERN_STARTS = (LANES == 3) ? 3 : 1;

  if (LANES != 3 && LANES != 4) begin : g_lanes_check
    $fatal(1, "ibc_candgen: LANES = %0d is not built, only 3 and 4 are", LANES);
  end

  localparam logic [1:0] PHASE_PV = 2'd0;
  localparam logic [1:0] PHASE_HASH = 2'd1;
  localparam logic [1:0] PHASE_PATTERN = 2'd2;
  localparam int PV_CREDITS = 8;
  localparam int BEST_SLOTS = 2;
  localparam int CARRY_BITS = 55;
  // Copies of the accepted beat: hold copies enable the beat registers, read
  // copies steer the request and the stage 1 registers.
  localparam int HOLD_COPIES = 8;
  localparam int READ_COPIES = 11;
  // Copies of the list parity, each selecting a few record fields
  localparam int PARITY_COPIES = 9;

  // Add a small signed value to a word
  function automatic logic [15:0] add_small(input logic [15:0] word, input logic [8:0] value);
    logic [17:0] sum;
    sum = add_tree(18'(word), 18'($signed(value)), 1'b0);
    return sum[15:0];
  endfunction

  // Add two words by a prefix tree
  // Written out so that the carry takes five levels. Synthesis builds a plain
  // sum as a ripple wherever its estimate shows time, which the timing of the
  // unbuffered netlist does not show.
  function automatic logic [17:0] add_tree(input logic [17:0] a, input logic [17:0] b, input logic carry);
    logic [17:0] generated;
    logic [17:0] propagated;
    logic [17:0] group_generated;
    logic [17:0] group_propagated;
    generated = a & b;
    propagated = a ^ b;
    group_generated = generated;
    group_propagated = propagated;
    group_generated[0] = generated[0] | (propagated[0] & carry);
    for (int k = 0; k < 5; k++) begin
      for (int i = 0; i < 18; i++) begin
        if (((i >> k) & 1) == 1) begin
          int j;
          j = ((i >> (k + 1)) << (k + 1)) + (1 << k) - 1;
          group_generated[i] = group_generated[i] | (group_propagated[i] & group_generated[j]);
          group_propagated[i] = group_propagated[i] & group_propagated[j];
        end
      end
    end
    return propagated ^ {group_generated[16:0], carry};
  endfunction

  // Subtract two signed words
  function automatic logic [16:0] subtract_tree(input logic [15:0] a, input logic [15:0] b);
    logic [17:0] difference;
    difference = add_tree(18'($signed(a)), ~18'($signed(b)), 1'b1);
    return difference[16:0];
  endfunction

  // Find the start of the home group of dx
  // With three lanes the starts of an 8-column unit are 0, 3 and 5.
  function automatic logic [15:0] home_group(input logic [15:0] dx);
    if (LANES == 3) begin
      return {dx[15:3], dx[2:0] >= 3'd5, (dx[2:0] == 3'd3) || (dx[2:0] == 3'd4), dx[2:0] >= 3'd3};
    end
    return {dx[15:2], 2'b00};
  endfunction

  // Number the home group of dx within its 8-column unit
  function automatic int home_index(input logic [2:0] low);
    if (LANES == 3) begin
      return (low >= 3'd5) ? 2 : ((low >= 3'd3) ? 1 : 0);
    end
    return 0;
  endfunction

  // Step back from a three-lane home group by whole groups
  // The result is the start of the first pattern group, counted from the
  // start of the unit that holds the home group.
  function automatic logic [8:0] pattern_left(input logic [3:0] back, input int home);
    int unit;
    int index;
    unit = 0;
    index = home;
    for (int k = 0; k < 15; k++) begin
      if (k < int'(back)) begin
        if (index == 0) begin
          index = 2;
          unit = unit - 8;
        end else begin
          index = index - 1;
        end
      end
    end
    return 9'(unit + ((index == 2) ? 5 : 3 * index));
  endfunction

  // Tile and superblock sequence
  logic                     tile_active_q;
  logic                     intake_open_q;
  logic [11:0]              sb_index_q;
  logic [5:0]               sb_row_q;
  logic [5:0]               sb_column_q;
  logic [6:0]               tile_width_q;
  logic [6:0]               tile_height_q;
  logic                     opened_q;
  logic                     at_tile_end_q;
  logic                     open_free_q;
  logic [11:0]              open_need_q;
  logic                     count_ok_q;
  logic [11:0]              next_index_q;
  logic [5:0]               next_row_q;
  logic [5:0]               next_column_q;
  logic [6:0]               last_column_q;
  logic                     lanes_empty;
  logic                     start_ok;
  logic                     next_ok;

  // Pending hash inserts
  logic                     plan_first_q;
  logic                     plan_second_q;
  logic [5:0]               plan_first_row_q;
  logic [5:0]               plan_first_column_q;
  logic [5:0]               plan_second_row_q;
  logic [5:0]               plan_second_column_q;
  logic                     plan_pending;
  logic                     plan_first_next;
  logic                     plan_second_next;

  // Lookup pointer
  logic [5:0]               lookup_block_q;
  logic [3:0]               lookup_count_q;
  logic [3:0]               lookup_count_next;
  logic [5:0]               lookup_block_next;
  logic                     lk_valid_q;

  // PV intake
  logic                     pv_take;
  logic [HOLD_COPIES-1:0]   pv_hold_q;
  logic [READ_COPIES-1:0]   pv_read_q;
  logic                     pv_high_q;
  logic                     intake_open;
  logic [1:0]               index_low;
  logic [3:0]               pv_credit;
  logic [1:0]               blocks_ahead;
  logic [5:0]               block_index_q;
  logic [1:0]               blocks_ahead_q;
  logic [3:0]               pv_credit_q;
  logic [1:0]               best_credit_q;
  logic                     pv_ready_hold;
  logic [7:0]               record_write;
  logic [7:0]               record_entry_q;
  logic [7:0]               hit_write_q;
  logic [12:0]              hit_dx8_q;
  logic [12:0]              hit_dy8_q;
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
  logic [2:0][1:0]          phase_copy_q;
  logic [2:0]               list_index_q;
  logic [2:0][2:0]          index_copy_q;
  logic [6:0]               list_count_q;
  logic [4:0]               pattern_column_q;
  logic [5:0]               pattern_row_q;
  logic [15:0]              pattern_group_q;
  logic [15:0]              pattern_dy_q;
  logic [15:0]              pattern_start_q;
  logic [8:0]               pattern_step;
  logic                     more_groups_q;
  logic [PARITY_COPIES-1:0] parity_copy_q;
  // Copies of the group and block events of the last edge: 0 and 1 pick the
  // current group, 2 steps the list state and 3 the group registers.
  logic [3:0]               group_taken_q;
  logic [3:0]               block_taken_q;

  // First step of the lookahead
  logic [31:0]              list_vector_q;
  logic [2:0]               hit_found_q;
  logic [1:0]               hit_index_q;
  logic [31:0]              hit_vector_q;

  logic                     next_exists;
  logic [15:0]              next_group;
  logic [15:0]              next_dy;
  logic [1:0]               next_phase;
  logic [2:0]               next_list_index;
  logic [4:0]               next_pattern_column;
  logic [5:0]               next_pattern_row;
  logic [15:0]              next_pattern_group;
  logic [15:0]              next_pattern_dy;

  // Values for the next group and the next block, registered ahead of use
  logic [15:0]              upcoming_group_q;
  logic [15:0]              upcoming_dy_q;
  logic [1:0]               upcoming_phase_q;
  logic [2:0]               upcoming_index_q;
  logic [4:0]               upcoming_pattern_column_q;
  logic [5:0]               upcoming_pattern_row_q;
  logic [15:0]              upcoming_pattern_group_q;
  logic [15:0]              upcoming_pattern_dy_q;
  logic                     upcoming_parity;
  logic [2:0]               upcoming_parity_q;
  logic [31:0]              start_predictor_q;
  logic [9*PATTERN_STARTS-1:0] pattern_left_q;
  logic [8:0]               pattern_up_q;
  logic [15:0]              start_group_q;
  logic [15:0]              start_dy_q;
  logic [15:0]              start_pattern_group_q;
  logic [15:0]              start_pattern_dy_q;

  // Group in flight
  logic                     group_valid_q;
  logic [15:0]              group_d_q;
  logic [15:0]              group_dy_q;
  logic [1:0]               group_sub_q;
  logic [15:0]              current_d;
  logic [15:0]              current_dy;

  logic                     last_read;
  logic                     main_request;
  logic                     main_grant;
  logic                     block_done;
  logic                     group_next;
  logic                     start_block;

  // Read request
  logic [31:0]              pv_vector;
  logic [15:0]              pv_group;
  logic [1:0]               pv_lane;
  logic [11:0]              main_block_x;
  logic [11:0]              main_block_y;
  logic [5:0]               pv_cg;
  logic [4:0]               pv_rq;
  logic [5:0]               main_cg;
  logic [4:0]               main_rq;
  logic [CARRY_BITS-1:0]    request_carry;

  // Stage s holds the read whose bank addresses were registered s - 1 cycles
  // earlier.
  logic [8:1]               stage_valid_q;
  logic [CARRY_BITS-1:0]    carry1_q;
  logic [CARRY_BITS-1:0]    carry_q [2:8];
  logic                     stage1_clk;
  logic [1:0][31:0]         predictors_q;

  // Rate term distances of stages 2 to 4: x8, y8, x16 and y16 from the vector
  // and the two predictors
  logic [3:0][16:0]         rate_diff_q;
  logic [3:0]               rate_sign_q;
  logic [3:0][7:0]          rate_magnitude_q;
  logic [LANES-1:0][1:0][6:0] distance_x_q;
  logic [1:0][6:0]          distance_y_q;
  logic [15:0]              stage1_dx_q;
  logic [15:0]              stage1_dy_q;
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

  // Prepare the next superblock and judge the written count ahead
  // The intake stays open for 64 PV beats after each opening, so figures that
  // are a few cycles old are never used. The count test adds a cycle only
  // while the opening waits for reconstruction.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      at_tile_end_q <= 1'b0;
      open_free_q <= 1'b1;
      open_need_q <= 12'd0;
      count_ok_q <= 1'b0;
    end else begin
      at_tile_end_q <= (7'(sb_row_q) + 7'd1 == tile_height_q) && (7'(sb_column_q) + 7'd1 == tile_width_q);
      open_free_q <= sb_index_q < 12'd4;
      open_need_q <= {sb_index_q[11:6] - 6'(sb_index_q[5:0] < 6'd3), sb_index_q[5:0] - 6'd3};
      count_ok_q <= open_free_q | (written_count >= open_need_q);
    end
  end

  always_ff @(posedge clk) begin
    logic row_end;
    last_column_q <= tile_width_q - 7'd1;
    row_end = 7'(sb_column_q) == last_column_q;
    next_index_q <= {sb_index_q[11:6] + 6'(sb_index_q[5:0] == 6'h3F), sb_index_q[5:0] + 6'd1};
    next_column_q <= row_end ? 6'd0 : sb_column_q + 6'd1;
    next_row_q <= row_end ? sb_row_q + 6'd1 : sb_row_q;
  end

  // Open superblocks in raster order
  assign lanes_empty = ~list_active_q & (blocks_ahead_q == 2'd0) & (stage_valid_q == '0) & ~pv_first_q & ~pv_second_q;

  assign start_ok = (~tile_active_q | at_tile_end_q) & ~intake_open & pending_due & lanes_empty
                  & queue_free & source_available;
  assign next_ok = tile_active_q & ~at_tile_end_q & ~intake_open & source_available & ~plan_pending & count_ok_q;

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
        sb_index_q <= next_index_q;
        sb_row_q <= next_row_q;
        sb_column_q <= next_column_q;
      end
    end
  end

  // Plan the opening's inserts
  // With m = min(c, c + W - 5), m >= 0 and m + 8 >= W reduce to one test for
  // each side of W = 5.
  always_comb begin
    logic [7:0] c;
    logic [7:0] w;
    c = 8'(sb_column_q);
    w = 8'(tile_width_q);
    plan_first_next = plan_first_q;
    plan_second_next = plan_second_q;
    if (opened_q && cfg_hash_en) begin
      plan_first_next = (sb_row_q != 6'd0) && ((c != 8'd0) || (w == 8'd5)) && ((w >= 8'd5) ? c + 8'd8 >= w : c + w >= 8'd5);
      plan_second_next = c >= 8'd5;
    end else if (ins_valid && ins_ready) begin
      if (plan_first_q) begin
        plan_first_next = 1'b0;
      end else begin
        plan_second_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    logic wide;
    wide = tile_width_q >= 7'd5;
    if (!rst_n) begin
      plan_first_q <= 1'b0;
      plan_second_q <= 1'b0;
    end else begin
      plan_first_q <= plan_first_next;
      plan_second_q <= plan_second_next;
    end
    if (opened_q) begin
      plan_first_row_q <= sb_row_q - 6'd1;
      plan_first_column_q <= wide ? sb_column_q : sb_column_q + 6'(tile_width_q) - 6'd5;
      plan_second_row_q <= sb_row_q;
      plan_second_column_q <= sb_column_q - 6'd5;
    end
  end

  assign plan_pending = plan_first_q | plan_second_q;

  // Insert before the first lookup
  assign ins_valid = plan_pending & (lookup_block_q == 6'd0);
  assign ins_sb_row = plan_first_q ? plan_first_row_q : plan_second_row_q;
  assign ins_sb_col = plan_first_q ? plan_first_column_q : plan_second_column_q;

  // Look up loaded blocks
  // The request is registered from the next state, so that its readers in both
  // units hang on a register.
  assign lk_valid = lk_valid_q;
  assign lk_id = lookup_block_q;
  assign lookup_select = lookup_block_q[2:0];
  assign lookup_count_next = lookup_count_q + 4'(load_done & cfg_hash_en) - 4'(lk_valid & lk_ready);
  assign lookup_block_next = lookup_block_q + 6'(lk_valid & lk_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_block_q <= 6'd0;
      lookup_count_q <= 4'd0;
      lk_valid_q <= 1'b0;
    end else begin
      lookup_count_q <= lookup_count_next;
      lookup_block_q <= lookup_block_next;
      lk_valid_q <= cfg_hash_en & (lookup_count_next != 4'd0)
                  & ~((lookup_block_next == 6'd0) & (plan_first_next | plan_second_next));
    end
  end

  // Take PV beats at most one 16x16 block ahead of the main pass, so that two
  // records and two store halves are enough.
  // pv_valid arrives late in the cycle, so only the beat registers below take
  // it. The count of a beat follows one edge later, and until then its readers
  // see it through pv_first_q.
  assign pv_take = pv_valid & pv_ready;

  assign intake_open = intake_open_q & ~(pv_first_q & (pv_block_q == 6'd63));
  assign index_low = block_index_q[1:0] + 2'(pv_first_q);
  assign pv_credit = pv_credit_q - (pv_first_q ? 4'd2 : 4'd0);
  assign blocks_ahead = blocks_ahead_q + 2'(pv_first_q && pv_block_q[1:0] == 2'd0);
  assign pv_ready_hold = intake_open & (pv_credit >= 4'd2) & ((index_low != 2'd0) | (blocks_ahead != 2'd2));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pv_ready <= 1'b0;
      pv_first_q <= 1'b0;
      pv_hold_q <= '0;
      pv_read_q <= '0;
      pv_second_q <= 1'b0;
      pv_high_q <= 1'b0;
    end else begin
      pv_ready <= ~pv_take & pv_ready_hold;
      pv_first_q <= pv_take;
      pv_hold_q <= {HOLD_COPIES{pv_take}};
      pv_read_q <= {READ_COPIES{pv_take | pv_first_q}};
      pv_second_q <= pv_first_q;
      pv_high_q <= pv_first_q;
    end
  end

  // Count the beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_open_q <= 1'b0;
      block_index_q <= 6'd0;
      blocks_ahead_q <= 2'd0;
      pv_credit_q <= 4'(PV_CREDITS);
      best_credit_q <= 2'(BEST_SLOTS);
    end else begin
      intake_open_q <= open | intake_open;
      block_index_q <= block_index_q + 6'(pv_first_q);
      blocks_ahead_q <= blocks_ahead - 2'(block_done);
      pv_credit_q <= pv_credit + 4'(pv_dequeue);
      best_credit_q <= best_credit_q - 2'(block_done) + 2'(best_free);
    end
  end

  // Sample the beat and its position at every edge but the one after an
  // acceptance. The link takes no beat in that cycle, so the accepted beat stays
  // for both PV reads without an enable from the late pv_valid.
  always_ff @(posedge clk) begin
    for (int k = 0; k < HOLD_COPIES; k++) begin
      if (!pv_hold_q[k]) begin
        pv_data_q[8 * k +: 8] <= pv_data[8 * k +: 8];
      end
    end
    if (!pv_hold_q[0]) begin
      pv_block_q <= block_index_q;
      pv_superblock_q[3:0] <= sb_index_q[3:0];
    end
    if (!pv_hold_q[1]) begin
      pv_block_x_q <= {sb_column_q, block_index_q[4], block_index_q[2], block_index_q[0], 3'd0};
    end
    if (!pv_hold_q[2]) begin
      pv_block_y_q <= {sb_row_q, block_index_q[5], block_index_q[3], block_index_q[1], 3'd0};
    end
    if (!pv_hold_q[3]) begin
      pv_superblock_q[11:4] <= sb_index_q[11:4];
    end
    if (!pv_hold_q[4]) begin
      pv_row_q <= sb_row_q;
    end
    if (!pv_hold_q[5]) begin
      pv_column_q <= sb_column_q;
    end
  end

  // Load the PV source block
  assign load = pv_first_q;
  assign load_block = pv_block_q;

  // Mark the record entry of the accepted beat
  // The entry is decoded with the beat registers, so that only the hold copy
  // steers each group of record registers.
  always_ff @(posedge clk) begin
    if (!pv_hold_q[6]) begin
      record_entry_q <= 8'd1 << block_index_q[2:0];
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      record_write[k] = pv_hold_q[k] & record_entry_q[k];
    end
  end

  // Fill the records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid_q <= 2'b00;
      record_complete_q <= 2'b00;
      record_answers_q <= '0;
      record_hit_q <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (record_write[4 * p]) begin
          record_valid_q[p] <= 1'b1;
          record_complete_q[p] <= 1'b0;
          record_answers_q[p] <= 3'd0;
          record_hit_q[p] <= 4'd0;
        end
        if (record_write[4 * p + 3]) begin
          record_complete_q[p] <= 1'b1;
        end
      end
      if (hit_valid) begin
        record_answers_q[hit_id[2]] <= record_answers_q[hit_id[2]] + 3'd1;
        if (hit) begin
          record_hit_q[hit_id[2]][hit_id[1:0]] <= 1'b1;
        end
      end
      if (block_done) begin
        record_valid_q[parity_copy_q[0]] <= 1'b0;
      end
    end
  end

`ifdef IBC_LOW_POWER
  // Clock each record field only when it is written
  // These registers load once a block, so each group gets its own gate.
  for (genvar k = 0; k < 8; k++) begin : g_record_pv
    logic pv_clk;
    logic hit_clk;

    ibc_clock_gate u_pv_gate (
      .clk         (clk),
      .enable      (record_write[k]),
      .test_enable (scan_en),
      .gclk        (pv_clk)
    );

    always_ff @(posedge pv_clk) begin
      record_pv0_q[k / 4][k % 4] <= pv_data_q[31:0];
      record_pv1_q[k / 4][k % 4] <= pv_data_q[63:32];
    end

    ibc_clock_gate u_hit_gate (
      .clk         (clk),
      .enable      (hit_write_q[k]),
      .test_enable (scan_en),
      .gclk        (hit_clk)
    );

    always_ff @(posedge hit_clk) begin
      record_hit_vector_q[k / 4][k % 4] <= {hit_dy8_q, 3'd0, hit_dx8_q, 3'd0};
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_record_block
    logic block_clk;

    ibc_clock_gate u_gate (
      .clk         (clk),
      .enable      (record_write[4 * p]),
      .test_enable (scan_en),
      .gclk        (block_clk)
    );

    always_ff @(posedge block_clk) begin
      record_x_q[p] <= pv_block_x_q;
      record_y_q[p] <= pv_block_y_q;
      record_superblock_q[p] <= pv_superblock_q;
      record_row_q[p] <= pv_row_q;
      record_column_q[p] <= pv_column_q;
      record_block16_q[p] <= pv_block_q[5:2];
    end
  end
`else
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (record_write[k]) begin
        record_pv0_q[k / 4][k % 4] <= pv_data_q[31:0];
        record_pv1_q[k / 4][k % 4] <= pv_data_q[63:32];
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (record_write[4 * p]) begin
        record_x_q[p] <= pv_block_x_q;
        record_y_q[p] <= pv_block_y_q;
        record_superblock_q[p] <= pv_superblock_q;
        record_row_q[p] <= pv_row_q;
        record_column_q[p] <= pv_column_q;
        record_block16_q[p] <= pv_block_q[5:2];
      end
    end
    for (int k = 0; k < 8; k++) begin
      if (hit_write_q[k]) begin
        record_hit_vector_q[k / 4][k % 4] <= {hit_dy8_q, 3'd0, hit_dx8_q, 3'd0};
      end
    end
  end

`endif

  // Form the vector of a hit
  // The list reads it no earlier than its ninth group, so the write may follow
  // the answer by a cycle. Both positions are whole 8x8 blocks, so the
  // difference is taken in 8-sample units.
  always_ff @(posedge clk) begin
    logic [8:0] hit_block_x8;
    logic [8:0] hit_block_y8;
    hit_block_x8 = record_x_q[hit_id[2]][11:3] | {8'd0, hit_id[0]};
    hit_block_y8 = record_y_q[hit_id[2]][11:3] | {8'd0, hit_id[1]};
    hit_dx8_q <= 13'($signed({1'b0, hit_col} - {1'b0, hit_block_x8}));
    hit_dy8_q <= 13'($signed({1'b0, hit_row} - {1'b0, hit_block_y8}));
    for (int k = 0; k < 8; k++) begin
      hit_write_q[k] <= hit_valid & hit & (hit_id[2:0] == 3'(k));
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      record_ready[p] = record_valid_q[p] & record_complete_q[p] & (~cfg_hash_en | (record_answers_q[p] == 3'd4));
    end
  end

  // Read the list entry and the next hit
  // Each half of the hit vector has its own search, from its own copies of
  // the parity and the index.
  function automatic logic [2:0] next_hit(input logic [3:0] hits, input logic [2:0] index);
    logic found;
    logic [1:0] found_index;
    found = 1'b0;
    found_index = 2'd0;
    for (int h = 3; h >= 0; h--) begin
      if (hits[h] && (3'(h) >= index)) begin
        found = 1'b1;
        found_index = 2'(h);
      end
    end
    return {found, found_index};
  endfunction

  always_ff @(posedge clk) begin
    logic [2:0] low_hit;
    logic [2:0] high_hit;
    logic [31:0] low_vector;
    logic [31:0] high_vector;
    list_vector_q <= index_copy_q[0][0] ? record_pv1_q[parity_copy_q[1]][index_copy_q[0][2:1]]
                                        : record_pv0_q[parity_copy_q[1]][index_copy_q[0][2:1]];
    low_hit = next_hit(record_hit_q[parity_copy_q[2]], index_copy_q[1]);
    high_hit = next_hit(record_hit_q[parity_copy_q[8]], index_copy_q[2]);
    low_vector = record_hit_vector_q[parity_copy_q[2]][low_hit[1:0]];
    high_vector = record_hit_vector_q[parity_copy_q[8]][high_hit[1:0]];
    hit_found_q <= {3{low_hit[2]}};
    hit_index_q <= low_hit[1:0];
    hit_vector_q <= {high_vector[31:16], low_vector[15:0]};
  end

  // Step the pattern by one group number
  // Three-lane starts 0 and 3 step by 3 and 2 within the unit, and 5 steps by
  // 3 into the next one.
  assign pattern_step = (LANES == 3) ? (pattern_group_q[1] ? 9'd2 : 9'd3) : 9'd4;

  // Find the next group
  // Each wide field takes its own copy of the phase, which picks the entry of
  // the PV list, the next hit or the next pattern step.
  always_comb begin
    logic [2:0] from_pv;
    logic [2:0] from_hit;
    logic pattern_wrap;
    for (int c = 0; c < 3; c++) begin
      from_pv[c] = phase_copy_q[c] == PHASE_PV;
      from_hit[c] = (phase_copy_q[c] == PHASE_HASH) & hit_found_q[c];
    end
    pattern_wrap = pattern_column_q + 5'd1 == cfg_pat_cols;
    next_group = from_pv[0] ? home_group(list_vector_q[15:0])
               : (from_hit[0] ? home_group(hit_vector_q[15:0]) : pattern_group_q);
    next_dy = from_pv[1] ? list_vector_q[31:16] : (from_hit[1] ? hit_vector_q[31:16] : pattern_dy_q);
    next_pattern_column = pattern_column_q;
    next_pattern_row = pattern_row_q;
    next_pattern_group = pattern_group_q;
    next_pattern_dy = pattern_dy_q;
    if (!from_pv[2] && !from_hit[2]) begin
      if (pattern_wrap) begin
        next_pattern_column = 5'd0;
        next_pattern_row = pattern_row_q + 6'd1;
        next_pattern_group = pattern_start_q;
        next_pattern_dy = add_small(pattern_dy_q, 9'd1);
      end else begin
        next_pattern_column = pattern_column_q + 5'd1;
        next_pattern_group = add_small(pattern_group_q, pattern_step);
      end
    end
    if (list_phase_q == PHASE_PV) begin
      next_exists = 1'b1;
      next_phase = (list_index_q == 3'd7) ? (cfg_hash_en ? PHASE_HASH : PHASE_PATTERN) : PHASE_PV;
      next_list_index = (list_index_q == 3'd7) ? 3'd0 : list_index_q + 3'd1;
    end else if (list_phase_q == PHASE_HASH && hit_found_q[0]) begin
      next_exists = 1'b1;
      next_phase = PHASE_HASH;
      next_list_index = 3'(hit_index_q) + 3'd1;
    end else begin
      next_exists = (pattern_row_q < cfg_pat_rows) && (cfg_pat_cols != 5'd0);
      next_phase = PHASE_PATTERN;
      next_list_index = list_index_q;
    end
    if (list_count_q >= cfg_budget) begin
      next_exists = 1'b0;
    end
  end

  // Register the next group ahead
  // A group takes four grants. The list state follows a group or block change
  // one edge late and the lookahead takes two more, so both are current by the
  // cycle of the fourth grant.
  always_ff @(posedge clk) begin
    upcoming_group_q <= next_group;
    upcoming_dy_q <= next_dy;
    upcoming_phase_q <= next_phase;
    upcoming_index_q <= next_list_index;
    upcoming_pattern_column_q <= next_pattern_column;
    upcoming_pattern_row_q <= next_pattern_row;
    upcoming_pattern_group_q <= next_pattern_group;
    upcoming_pattern_dy_q <= next_pattern_dy;
  end

  // Register the start of the next block list
  // The next list to start is the other record while a list runs, else this one.
  // A record is complete at least six cycles after its first entry, so two
  // stages are in time. The copies of the parity toggle with each block start.
  assign upcoming_parity = upcoming_parity_q[0];

  always_ff @(posedge clk) begin
    pattern_up_q <= -9'(cfg_pat_rows[5:1]);
    start_predictor_q <= record_pv0_q[upcoming_parity][0];
    start_group_q <= home_group(start_predictor_q[15:0]);
    start_dy_q <= start_predictor_q[31:16];
    start_pattern_dy_q <= add_small(start_predictor_q[31:16], pattern_up_q);
  end

  // Three lanes keep an offset for each home start of a unit. The predictor's
  // home start picks one beside the predictor register, so that the sum has
  // no select in front of it.
  if (LANES == 3) begin : g_pattern_start3
    logic [2:0] predictor_low;
    logic [8:0] start_left_q;

    assign predictor_low = record_pv0_q[upcoming_parity][0][2:0];

    always_ff @(posedge clk) begin
      for (int i = 0; i < 3; i++) begin
        pattern_left_q[9 * i +: 9] <= pattern_left(cfg_pat_cols[4:1], i);
      end
      start_left_q <= pattern_left_q[9 * home_index(predictor_low) +: 9];
      start_pattern_group_q <= add_small({start_predictor_q[15:3], 3'd0}, start_left_q);
    end
  end else begin : g_pattern_start4
    always_ff @(posedge clk) begin
      pattern_left_q <= -9'({cfg_pat_cols[4:1], 2'b00});
      start_pattern_group_q <= add_small({start_predictor_q[15:2], 2'b00}, pattern_left_q);
    end
  end

  // Issue a block's last read only with a result slot free, so that a stalled
  // port loses no best message.
  assign last_read = (group_sub_q == 2'd3) & ~more_groups_q;
  assign main_request = group_valid_q & (~last_read | (best_credit_q != 2'd0));
  // Grant the main read as the window does, from the requests themselves.
  assign main_grant = main_request & ~pv_read_q[1] & ~write_req & ~hash_req;
  assign block_done = main_grant & last_read;
  assign group_next = main_grant & (group_sub_q == 2'd3) & more_groups_q;
  assign start_block = (block_done | ~list_active_q) & record_ready[upcoming_parity_q[1]];
  assign reads_done = block_done & (record_block16_q[parity_copy_q[0]] == 4'd15);

  // Step the group and the block at once
  // Only these registers follow the late grant. The rest of the list state
  // follows at the next edge, from the registered events.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_active_q <= 1'b0;
      list_parity_q <= 1'b0;
      parity_copy_q <= '0;
      group_valid_q <= 1'b0;
      group_sub_q <= 2'd0;
      group_taken_q <= '0;
      block_taken_q <= '0;
      upcoming_parity_q <= '0;
    end else begin
      upcoming_parity_q <= upcoming_parity_q ^ {3{start_block}};
      group_taken_q <= {4{group_next}};
      block_taken_q <= {4{start_block}};
      if (start_block) begin
        list_active_q <= 1'b1;
        list_parity_q <= upcoming_parity_q[2];
        parity_copy_q <= {PARITY_COPIES{upcoming_parity_q[2]}};
        group_valid_q <= 1'b1;
        group_sub_q <= 2'd0;
      end else if (block_done) begin
        list_active_q <= 1'b0;
        list_parity_q <= ~list_parity_q;
        parity_copy_q <= ~parity_copy_q;
        group_valid_q <= 1'b0;
      end else if (group_next) begin
        group_sub_q <= 2'd0;
      end else if (main_grant) begin
        group_sub_q <= group_sub_q + 2'd1;
      end
    end
  end

  // Step the list state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      more_groups_q <= 1'b0;
    end else begin
      more_groups_q <= list_active_q & next_exists;
    end
  end

  // The list state is read only while a list runs, and every list starts by
  // loading it, so it has no reset.
  always_ff @(posedge clk) begin
    if (block_taken_q[2]) begin
      list_phase_q <= PHASE_PV;
      phase_copy_q <= {3{PHASE_PV}};
      list_index_q <= 3'd1;
      index_copy_q <= {3{3'd1}};
      list_count_q <= 7'd1;
      pattern_column_q <= 5'd0;
      pattern_row_q <= 6'd0;
    end else if (group_taken_q[2]) begin
      list_phase_q <= upcoming_phase_q;
      phase_copy_q <= {3{upcoming_phase_q}};
      list_index_q <= upcoming_index_q;
      index_copy_q <= {3{upcoming_index_q}};
      list_count_q <= list_count_q + 7'd1;
      pattern_column_q <= upcoming_pattern_column_q;
      pattern_row_q <= upcoming_pattern_row_q;
    end
  end

  always_ff @(posedge clk) begin
    if (block_taken_q[3]) begin
      group_d_q <= start_group_q;
      group_dy_q <= start_dy_q;
      pattern_group_q <= start_pattern_group_q;
      pattern_start_q <= start_pattern_group_q;
      pattern_dy_q <= start_pattern_dy_q;
    end else if (group_taken_q[3]) begin
      group_d_q <= upcoming_group_q;
      group_dy_q <= upcoming_dy_q;
      pattern_group_q <= upcoming_pattern_group_q;
      pattern_dy_q <= upcoming_pattern_dy_q;
    end
  end

  // Take the group of the last edge from where it was prepared
  assign current_d = group_taken_q[0] ? upcoming_group_q : (block_taken_q[0] ? start_group_q : group_d_q);
  assign current_dy = group_taken_q[1] ? upcoming_dy_q : (block_taken_q[1] ? start_dy_q : group_dy_q);

  // Form the read request
  // Blocks sit on 8-sample columns and a group starts within its 8-column
  // unit, so the bank address bits need only short sums.
  assign pv_vector = pv_high_q ? pv_data_q[63:32] : pv_data_q[31:0];
  assign pv_group = home_group(pv_vector[15:0]);
  assign pv_lane = 2'(pv_vector[2:0] - pv_group[2:0]);
  assign pv_cg = pv_block_x_q[8:3] + pv_group[8:3];
  assign pv_rq = {pv_block_y_q[6:3] + pv_vector[22:19], pv_vector[18]};

  assign main_block_x = record_x_q[parity_copy_q[3]] | {8'd0, group_sub_q[0], 3'd0};
  assign main_block_y = record_y_q[parity_copy_q[3]] | {8'd0, group_sub_q[1], 3'd0};
  assign main_cg = main_block_x[8:3] + current_d[8:3];
  assign main_rq = {main_block_y[6:3] + current_dy[6:3], current_dy[2]};

  // Copies of the PV read flag serve the window, the grant, the address, the
  // carry, the stage 1 registers and the predictors.
  assign search_req = pv_read_q[0] | main_request;
  assign search_pv = pv_read_q[0];
  assign search_pv_copy = pv_read_q[10:7];
  assign search_cg = pv_read_q[2] ? pv_cg : main_cg;
  assign search_rq = pv_read_q[2] ? pv_rq : main_rq;
`ifdef IBC_LOW_POWER
  // A read whose rows start inside a row quad reaches a third quad.
  assign search_third_quad = pv_read_q[2] ? (pv_vector[17:16] != 2'd0) : (current_dy[1:0] != 2'd0);
`endif

  // Pack kind, PV, lane, group, dy, block, superblock, last
  assign request_carry = pv_read_q[3]
    ? {1'b1, pv_second_q, pv_lane, pv_group, pv_vector[31:16], pv_block_q, pv_superblock_q, 1'b0}
    : {1'b0, 1'b0, 2'd0, current_d, current_dy, record_block16_q[parity_copy_q[4]], group_sub_q,
       record_superblock_q[parity_copy_q[4]], last_read};

  // Register stage 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[7:1], search_gnt};
    end
  end

  // The grant reaches every register of stage 1, so it gates their clock
  // instead of steering each one.
  ibc_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (search_gnt),
    .test_enable (scan_en),
    .gclk        (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    if (pv_read_q[4]) begin
      stage1_dx_q <= pv_group;
      stage1_dy_q <= pv_vector[31:16];
      stage1_block_x_q <= pv_block_x_q;
      stage1_block_y_q <= pv_block_y_q;
      stage1_row_q <= pv_row_q;
      stage1_column_q <= pv_column_q;
    end else begin
      stage1_dx_q <= current_d;
      stage1_dy_q <= current_dy;
      stage1_block_x_q <= main_block_x;
      stage1_block_y_q <= main_block_y;
      stage1_row_q <= record_row_q[parity_copy_q[5]];
      stage1_column_q <= record_column_q[parity_copy_q[5]];
    end
  end

  // Carry the read down
  always_ff @(posedge stage1_clk) begin
    carry1_q <= request_carry;
    predictors_q[1] <= pv_read_q[5] ? pv_data_q[31:0] : record_pv0_q[parity_copy_q[6]][0];
    predictors_q[0] <= pv_read_q[6] ? pv_data_q[31:0] : record_pv0_q[parity_copy_q[7]][group_sub_q];
  end

  always_ff @(posedge clk) begin
    carry_q[2] <= carry1_q;
    for (int s = 3; s <= 8; s++) begin
      carry_q[s] <= carry_q[s - 1];
    end
  end

  // Measure the rate distances
  // A lane scores dx = group + lane, so each lane takes |group - p.dx + lane|.
  // Stage 2 forms the differences, stage 3 their size in one's complement,
  // saturated at 255, and stage 4 each lane's distance, clipped at 127.
  always_ff @(posedge clk) begin
    logic [15:0] group;
    logic [15:0] dy;
    group = carry1_q[50:35];
    dy = carry1_q[34:19];
    rate_diff_q[0] <= subtract_tree(group, predictors_q[0][15:0]);
    rate_diff_q[1] <= subtract_tree(dy, predictors_q[0][31:16]);
    rate_diff_q[2] <= subtract_tree(group, predictors_q[1][15:0]);
    rate_diff_q[3] <= subtract_tree(dy, predictors_q[1][31:16]);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      logic [16:0] size;
      size = rate_diff_q[i][16] ? ~rate_diff_q[i] : rate_diff_q[i];
      rate_sign_q[i] <= rate_diff_q[i][16];
      rate_magnitude_q[i] <= (size[16:8] != 9'd0) ? 8'hFF : size[7:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      logic [7:0] size;
      size = rate_magnitude_q[2 * j + 1];
      distance_y_q[j] <= (size >= 8'd127) ? 7'd127 : size[6:0] + 7'(rate_sign_q[2 * j + 1]);
      for (int l = 0; l < LANES; l++) begin
        logic signed [9:0] offset;
        logic [9:0] distance;
        offset = rate_sign_q[2 * j] ? $signed(10'(rate_magnitude_q[2 * j])) + 10'sd1 - 10'(l)
                                    : $signed(10'(rate_magnitude_q[2 * j])) + 10'(l);
        distance = (offset < 0) ? -offset : offset;
        distance_x_q[l][j] <= (distance >= 10'd127) ? 7'd127 : distance[6:0];
      end
    end
  end


  assign check_dx = stage1_dx_q;
  assign check_dy = stage1_dy_q;
  assign check_block_x = stage1_block_x_q;
  assign check_block_y = stage1_block_y_q;
  assign check_row = stage1_row_q;
  assign check_column = stage1_column_q;

  // Offsets of the strip in the tile
  // The block's own low bits are zero, so the position's low bits need no carry.
  // The alignment registers its own copies of them in stages 2 and 3. A
  // three-lane start is 0, 3 or 5, so one bit tells each.
  assign align_row_offset = {stage1_block_y_q[3] ^ stage1_dy_q[3], stage1_dy_q[2:0]};

  if (LANES == 3) begin : g_column_offset3
    assign align_column_offset = {stage1_block_x_q[3] ^ stage1_dx_q[3], stage1_dx_q[2], stage1_dx_q[1], ~stage1_dx_q[0]};
  end else begin : g_column_offset4
    assign align_column_offset = {stage1_block_x_q[3] ^ stage1_dx_q[3], stage1_dx_q[2]};
  end
  assign align_enable = stage_valid_q[3];

  // The source buffer registers the lanes' source block in stage 4.
  assign source_load = stage_valid_q[3];
  assign source_select = carry_q[3][15:13];

  assign lane_valid = stage_valid_q[4];
  assign lane_main = ~carry_q[4][54];
  assign lane_sub = carry_q[4][14:13];
  assign lane_distance_x = distance_x_q;
  assign lane_distance_y = distance_y_q;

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
