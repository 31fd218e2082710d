// Result trackers and queue

module ibc_result #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
`ifdef IBC_LOW_POWER
  input  logic                   scan_en,
`endif
  input  logic                   in_valid,
  input  logic                   in_pv_read,
  input  logic                   in_pv,
  input  logic [1:0]             in_lane,
  input  logic [15:0]            in_group,
  input  logic [15:0]            in_dy,
  input  logic [5:0]             in_block,
  input  logic [11:0]            in_superblock,
  input  logic                   in_last,
  input  logic [LANES-1:0]       in_mask,
  input  logic [LANES-1:0][16:0] in_cost8,
  input  logic [LANES-1:0][13:0] in_sad8,
  input  logic [LANES-1:0][16:0] in_cost16,
  input  logic [LANES-1:0][15:0] in_sad16,
  input  logic [7:0]             tag,
  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [95:0]            res_data,
  output logic                   pv_dequeue,
  output logic                   best_free
);

  // A lane sets the low 2 bits of dx, or the low 3 with three lanes.
  localparam int LOW_BITS = (LANES == 3) ? 3 : 2;
  localparam int PV_DEPTH = 8;
  localparam logic [1:0] KIND_PV = 2'd0;
  localparam logic [1:0] KIND_BEST8 = 2'd1;
  localparam logic [1:0] KIND_BEST16 = 2'd2;
  localparam logic [17:0] COST_NONE = 18'h3FFFF;
  // Copies of the port state: valid copies 0 to 11 steer 8 bits of the port
  // register each and copies 12 and 13 the queue and slot pointers, each select
  // copy reads 16 bits of the next message.
  localparam int DATA_COPIES = 12;
  localparam int PORT_COPIES = DATA_COPIES + 2;
  localparam int SELECT_COPIES = 6;

  if (LANES != 3 && LANES != 4) begin : g_lanes_check
    $fatal(1, "ibc_result: LANES = %0d is not built, only 3 and 4 are", LANES);
  end

  // Trackers, entry 4 for 16x16
  // Entries 0 to 3 rotate with the main reads, so entry 0 always belongs to the
  // 8x8 block of the read in hand and entry k to the k-th block after it. An
  // empty entry holds the fields of a message without a valid vector.
  logic [4:0]               best_valid_q;
  logic [4:0][15:0]         best_dx_q;
  logic [4:0][15:0]         best_dy_q;
  logic [4:0][17:0]         best_cost_q;
  logic [4:0][15:0]         best_sad_q;
  logic [LANES-1:0]         all_valid_q;

  // Lane winners of a main read, one stage before the trackers
  // The lane fields hold the winner's low dx bits, and the group field the
  // bits above them.
  logic                     rank_valid_q;
  logic                     rank_last_q;
  logic                     rank_sub3_q;
  logic [15:0]              rank_dy_q;
  logic [15-LOW_BITS:0]     rank_group_q;
  logic [7:0]               rank_tag_q;
  logic [11:0]              rank_superblock_q;
  logic [3:0]               rank_block16_q;
  logic                     rank8_found_q;
  logic [LOW_BITS-1:0]      rank8_lane_q;
  logic [16:0]              rank8_cost_q;
  logic [15:0]              rank8_sad_q;
  logic                     rank16_found_q;
  logic [LOW_BITS-1:0]      rank16_lane_q;
  logic [16:0]              rank16_cost_q;
  logic [15:0]              rank16_sad_q;

  // Copies of the compared fields, so that each tracker compare steers half of
  // its tracker
  logic [15:0]              judge_dy_q;
  logic [15-LOW_BITS:0]     judge_group_q;
  logic                     judge8_found_q;
  logic [LOW_BITS-1:0]      judge8_lane_q;
  logic [16:0]              judge8_cost_q;
  logic                     judge16_found_q;
  logic [LOW_BITS-1:0]      judge16_lane_q;
  logic [16:0]              judge16_cost_q;

  logic [4:0]               next_valid;
  logic [4:0][15:0]         next_dx;
  logic [4:0][15:0]         next_dy;
  logic [4:0][17:0]         next_cost;
  logic [4:0][15:0]         next_sad;

  // Finished blocks awaiting output
  logic [1:0]               slot_full_q;
  logic                     slot_write_q;
  logic                     slot_read_q;
  logic [2:0]               slot_entry_q;
  logic [1:0][4:0]          slot_valid_q;
  logic [1:0][4:0][15:0]    slot_dx_q;
  logic [1:0][4:0][15:0]    slot_dy_q;
  logic [1:0][4:0][17:0]    slot_cost_q;
  logic [1:0][4:0][15:0]    slot_sad_q;
  logic [1:0][7:0]          slot_tag_q;
  logic [1:0][11:0]         slot_superblock_q;
  logic [1:0][3:0]          slot_block16_q;

  // PV cost queue
  logic [PV_DEPTH-1:0][95:0] pv_queue_q;
  logic [2:0]               pv_write_q;
  logic [2:0]               pv_read_q;
  logic [3:0]               pv_count_q;

  // Port state copies
  logic [PORT_COPIES-1:0]        port_valid_q;
  logic [PORT_COPIES-1:0]        port_load;

  // Pops of the last edge, counted at the next one
  logic                          popped_pv_q;
  logic                          popped_best_q;
  logic [SELECT_COPIES-1:0]      pick_pv_popped_q;
  logic [SELECT_COPIES-1:0]      pick_best_popped_q;

  // Copies of the read side before and after one pop
  logic [SELECT_COPIES-1:0]      pick_pv_q;
  logic [SELECT_COPIES-1:0]      pick_pv_next_q;
  logic [SELECT_COPIES-1:0][2:0] pick_read_q;
  logic [SELECT_COPIES-1:0][2:0] pick_read_next_q;
  logic [SELECT_COPIES-1:0][9:0] pick_line_q;
  logic [SELECT_COPIES-1:0][9:0] pick_line_next_q;
  logic [SELECT_COPIES-1:0]      pick_pv;
  logic [SELECT_COPIES-1:0][9:0] pick_line;
  logic [SELECT_COPIES-1:0][2:0] pick_read;

  logic                     main_read;
  logic                     pv_push;
  logic [95:0]              pv_message;
  logic                     pv_waiting;
  logic                     best_waiting;
  logic                     last_entry;
  logic [3:0]               pv_count;
  logic [2:0]               pv_read;
  logic                     slot_read;
  logic [2:0]               slot_entry;
  logic [1:0]               slot_full;
  logic [3:0]               pv_count_next;
  logic [2:0]               pv_read_next;
  logic                     slot_read_next;
  logic [2:0]               slot_entry_next;
  logic [95:0]              best_message;
  logic [95:0]              pv_head;
  logic [LANES-1:0]         lane_valid16;
  logic [LANES-1:0][15:0]   lane_dx;
  logic [3:0]               pv_mask;
  logic [3:0][15:0]         pv_dx;
  logic [3:0][16:0]         pv_cost;
  logic [3:0][13:0]         pv_sad;

  // Compare two words by a tree over bit pairs
  // Written out so that the compare stays five levels deep. Node j of step k
  // judges bits j to j + 2^(k+1) - 1, its upper half at j + 2^k.
  function automatic logic less_than(input logic [17:0] a, input logic [17:0] b);
    logic [17:0] less;
    logic [17:0] equal;
    less = ~a & b;
    equal = ~(a ^ b);
    for (int k = 0; k < 5; k++) begin
      for (int j = 0; j + (1 << k) < 18; j += 2 << k) begin
        less[j] = less[j + (1 << k)] | (equal[j + (1 << k)] & less[j]);
        equal[j] = equal[j + (1 << k)] & equal[j];
      end
    end
    return less[0];
  endfunction

  // Order by cost, dy, dx
  // Flipping the sign bit turns a signed compare into an unsigned one.
  function automatic logic better(input logic [17:0] cost_a, input logic [15:0] dy_a, input logic [15:0] dx_a,
                                  input logic [17:0] cost_b, input logic [15:0] dy_b, input logic [15:0] dx_b);
    logic cost_less;
    logic dy_less;
    logic dx_less;
    cost_less = less_than(cost_a, cost_b);
    dy_less = less_than(18'({~dy_a[15], dy_a[14:0]}), 18'({~dy_b[15], dy_b[14:0]}));
    dx_less = less_than(18'({~dx_a[15], dx_a[14:0]}), 18'({~dx_b[15], dx_b[14:0]}));
    return cost_less | ((cost_a == cost_b) & (dy_less | ((dy_a == dy_b) & dx_less)));
  endfunction

  // Pick the winning lane
  // All lanes share dy and the lower lane has the lower dx, so the lowest cost
  // wins and a tie goes to the lower lane.
  function automatic logic [LANES-1:0] winners(input logic [LANES-1:0] valid, input logic [LANES-1:0][16:0] cost);
    logic [LANES-1:0] result;
    for (int l = 0; l < LANES; l++) begin
      result[l] = valid[l];
      for (int m = 0; m < LANES; m++) begin
        if (m < l && valid[m] && !less_than(18'(cost[l]), 18'(cost[m]))) begin
          result[l] = 1'b0;
        end
        if (m > l && valid[m] && less_than(18'(cost[m]), 18'(cost[l]))) begin
          result[l] = 1'b0;
        end
      end
    end
    return result;
  endfunction

  assign main_read = in_valid & ~in_pv_read;

  // Set each lane's dx
  // A group starts at a multiple of four, or at 0, 3 or 5 in its 8-column
  // unit with three lanes. Its lanes stay in that unit, so each lane only
  // sets the low bits.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (LANES == 3) begin
        lane_dx[l] = {in_group[15:3], in_group[2:0] + 3'(l)};
      end else begin
        lane_dx[l] = {in_group[15:2], 2'(l)};
      end
    end
    lane_valid16 = in_mask & all_valid_q;
  end

  // Rank the lanes
  // The best of the lanes meets the tracker one stage later. Best messages
  // have no latency bound, and a tracker is read again only four reads on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank_valid_q <= 1'b0;
    end else begin
      rank_valid_q <= main_read;
    end
  end

  always_ff @(posedge clk) begin
    logic [LANES-1:0] win8;
    logic [LANES-1:0] win16;
    logic [LOW_BITS-1:0] lane8;
    logic [LOW_BITS-1:0] lane16;
    logic [16:0] cost8;
    logic [15:0] sad8;
    logic [16:0] cost16;
    logic [15:0] sad16;
    win8 = winners(in_mask, in_cost8);
    win16 = winners(lane_valid16, in_cost16);
    lane8 = '0;
    lane16 = '0;
    cost8 = '0;
    sad8 = '0;
    cost16 = '0;
    sad16 = '0;
    for (int l = 0; l < LANES; l++) begin
      lane8 = lane8 | (win8[l] ? lane_dx[l][LOW_BITS-1:0] : '0);
      lane16 = lane16 | (win16[l] ? lane_dx[l][LOW_BITS-1:0] : '0);
      cost8 = cost8 | (win8[l] ? in_cost8[l] : 17'd0);
      sad8 = sad8 | (win8[l] ? 16'(in_sad8[l]) : 16'd0);
      cost16 = cost16 | (win16[l] ? in_cost16[l] : 17'd0);
      sad16 = sad16 | (win16[l] ? in_sad16[l] : 16'd0);
    end
    rank_last_q <= in_last;
    rank_sub3_q <= in_block[1:0] == 2'd3;
    rank_dy_q <= in_dy;
    rank_group_q <= in_group[15:LOW_BITS];
    rank_tag_q <= tag;
    rank_superblock_q <= in_superblock;
    rank_block16_q <= in_block[5:2];
    rank8_found_q <= in_mask != '0;
    rank8_lane_q <= lane8;
    rank8_cost_q <= cost8;
    rank8_sad_q <= sad8;
    rank16_found_q <= lane_valid16 != '0;
    rank16_lane_q <= lane16;
    rank16_cost_q <= cost16;
    rank16_sad_q <= sad16;
    judge_dy_q <= in_dy;
    judge_group_q <= in_group[15:LOW_BITS];
    judge8_found_q <= in_mask != '0;
    judge8_lane_q <= lane8;
    judge8_cost_q <= cost8;
    judge16_found_q <= lane_valid16 != '0;
    judge16_lane_q <= lane16;
    judge16_cost_q <= cost16;
  end

  // Update the trackers
  always_comb begin
    logic update8;
    logic update16;
    logic keep8;
    logic keep16;
    for (int e = 0; e < 3; e++) begin
      next_valid[e] = best_valid_q[e + 1];
      next_dx[e] = best_dx_q[e + 1];
      next_dy[e] = best_dy_q[e + 1];
      next_cost[e] = best_cost_q[e + 1];
      next_sad[e] = best_sad_q[e + 1];
    end
    update8 = rank8_found_q & (~best_valid_q[0] | better(18'(rank8_cost_q), rank_dy_q, {rank_group_q, rank8_lane_q},
                                                          best_cost_q[0], best_dy_q[0], best_dx_q[0]));
    update16 = rank_sub3_q & rank16_found_q & (~best_valid_q[4] | better(18'(rank16_cost_q), rank_dy_q, {rank_group_q, rank16_lane_q},
                                                                         best_cost_q[4], best_dy_q[4], best_dx_q[4]));
    keep8 = ~(judge8_found_q & (~best_valid_q[0] | better(18'(judge8_cost_q), judge_dy_q, {judge_group_q, judge8_lane_q},
                                                           best_cost_q[0], best_dy_q[0], best_dx_q[0])));
    keep16 = ~(rank_sub3_q & judge16_found_q & (~best_valid_q[4] | better(18'(judge16_cost_q), judge_dy_q, {judge_group_q, judge16_lane_q},
                                                                          best_cost_q[4], best_dy_q[4], best_dx_q[4])));
    next_valid[3] = best_valid_q[0] | update8;
    next_dx[3] = update8 ? {rank_group_q, rank8_lane_q} : best_dx_q[0];
    next_dy[3] = update8 ? rank_dy_q : best_dy_q[0];
    next_cost[3] = keep8 ? best_cost_q[0] : 18'(rank8_cost_q);
    next_sad[3] = keep8 ? best_sad_q[0] : rank8_sad_q;
    next_valid[4] = best_valid_q[4] | update16;
    next_dx[4] = update16 ? {rank_group_q, rank16_lane_q} : best_dx_q[4];
    next_dy[4] = update16 ? rank_dy_q : best_dy_q[4];
    next_cost[4] = keep16 ? best_cost_q[4] : 18'(rank16_cost_q);
    next_sad[4] = keep16 ? best_sad_q[4] : rank16_sad_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid_q <= '0;
    end else if (rank_valid_q && rank_last_q) begin
      best_valid_q <= '0;
    end else if (rank_valid_q) begin
      best_valid_q <= next_valid;
    end
  end

  // Empty the trackers after a block's last read
  always_ff @(posedge clk) begin
    if (!rst_n || (rank_valid_q && rank_last_q)) begin
      best_dx_q <= '0;
      best_dy_q <= '0;
      best_cost_q <= {5{COST_NONE}};
      best_sad_q <= '0;
    end else if (rank_valid_q) begin
      best_dx_q <= next_dx;
      best_dy_q <= next_dy;
      best_cost_q <= next_cost;
      best_sad_q <= next_sad;
    end
  end

  // Track validity over the group's four reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_valid_q <= '0;
    end else if (main_read) begin
      if (in_block[1:0] == 2'd0) begin
        all_valid_q <= in_mask;
      end else begin
        all_valid_q <= all_valid_q & in_mask;
      end
    end
  end

  // Snapshot a finished block
  // The last read of a block is that of its fourth 8x8 block, after which the
  // rotated trackers stand in block order again.
`ifdef IBC_LOW_POWER
  // Clock each slot only when a block is written into it
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic slot_clk;

    ibc_clock_gate u_gate (
      .clk         (clk),
      .enable      (rank_valid_q & rank_last_q & (slot_write_q == 1'(s))),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_valid_q[s] <= next_valid;
      slot_dx_q[s] <= next_dx;
      slot_dy_q[s] <= next_dy;
      slot_cost_q[s] <= next_cost;
      slot_sad_q[s] <= next_sad;
      slot_tag_q[s] <= rank_tag_q;
      slot_superblock_q[s] <= rank_superblock_q;
      slot_block16_q[s] <= rank_block16_q;
    end
  end
`else
  always_ff @(posedge clk) begin
    if (rank_valid_q && rank_last_q) begin
      slot_valid_q[slot_write_q] <= next_valid;
      slot_dx_q[slot_write_q] <= next_dx;
      slot_dy_q[slot_write_q] <= next_dy;
      slot_cost_q[slot_write_q] <= next_cost;
      slot_sad_q[slot_write_q] <= next_sad;
      slot_tag_q[slot_write_q] <= rank_tag_q;
      slot_superblock_q[slot_write_q] <= rank_superblock_q;
      slot_block16_q[slot_write_q] <= rank_block16_q;
    end
  end
`endif

  // Widen the lanes to four for the PV pick, since the lane field can name four
  always_comb begin
    pv_mask = '0;
    pv_dx = '0;
    pv_cost = '0;
    pv_sad = '0;
    for (int l = 0; l < LANES; l++) begin
      pv_mask[l] = in_mask[l];
      pv_dx[l] = lane_dx[l];
      pv_cost[l] = in_cost8[l];
      pv_sad[l] = in_sad8[l];
    end
  end

  // Form the PV message
  always_comb begin
    logic valid;
    valid = pv_mask[in_lane];
    pv_message[95:94] = KIND_PV;
    pv_message[93] = valid;
    pv_message[92] = in_pv;
    pv_message[91:84] = tag;
    pv_message[83:72] = in_superblock;
    pv_message[71:66] = in_block;
    pv_message[65:50] = pv_dx[in_lane];
    pv_message[49:34] = in_dy;
    pv_message[33:16] = valid ? 18'(pv_cost[in_lane]) : COST_NONE;
    pv_message[15:0] = valid ? 16'(pv_sad[in_lane]) : 16'd0;
  end

  assign pv_push = in_valid & in_pv_read;

`ifdef IBC_LOW_POWER
  // Clock each queue entry only when a message is pushed into it
  for (genvar e = 0; e < PV_DEPTH; e++) begin : g_pv_entry
    logic entry_clk;

    ibc_clock_gate u_gate (
      .clk         (clk),
      .enable      (pv_push & (pv_write_q == 3'(e))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      pv_queue_q[e] <= pv_message;
    end
  end
`else
  always_ff @(posedge clk) begin
    if (pv_push) begin
      pv_queue_q[pv_write_q] <= pv_message;
    end
  end
`endif

  // Form a best message
  // Line 5s + e reads entry e of slot s.
  function automatic logic [95:0] best_word(input logic [9:0] line);
    logic [95:0] message;
    message = '0;
    for (int n = 0; n < 10; n++) begin
      logic [95:0] word;
      word[95:94] = (n % 5 == 4) ? KIND_BEST16 : KIND_BEST8;
      word[93] = slot_valid_q[n / 5][n % 5];
      word[92] = 1'b0;
      word[91:84] = slot_tag_q[n / 5];
      word[83:72] = slot_superblock_q[n / 5];
      word[71:66] = {slot_block16_q[n / 5], (n % 5 == 4) ? 2'd0 : 2'(n % 5)};
      word[65:50] = slot_dx_q[n / 5][n % 5];
      word[49:34] = slot_dy_q[n / 5][n % 5];
      word[33:16] = slot_cost_q[n / 5][n % 5];
      word[15:0] = slot_sad_q[n / 5][n % 5];
      message = message | (line[n] ? word : 96'd0);
    end
    return message;
  endfunction

  // Count the pops of the last edge
  // res_ready arrives late in the cycle, so only the port register and the pop
  // flags take it. The queue and slot pointers count a pop at the next edge,
  // and until then their readers see it through the flags.
  assign last_entry = slot_entry_q == 3'd4;
  assign pv_count = pv_count_q - 4'(popped_pv_q);
  assign pv_read = pv_read_q + 3'(popped_pv_q);
  assign slot_read = slot_read_q ^ (popped_best_q & last_entry);
  assign slot_entry = popped_best_q ? (last_entry ? 3'd0 : slot_entry_q + 3'd1) : slot_entry_q;
  assign slot_full = slot_full_q & ~((popped_best_q & last_entry) ? (2'b01 << slot_read_q) : 2'b00);

  assign pv_waiting = pv_count != 4'd0;
  assign best_waiting = slot_full[slot_read];

  // Prepare the read side of the next cycle
  assign pv_count_next = pv_count + 4'(pv_push);
  assign pv_read_next = pv_read;
  assign slot_read_next = slot_read;
  assign slot_entry_next = slot_entry;

  // Read the next messages, each slice by its own copy of the selects
  always_comb begin
    for (int k = 0; k < SELECT_COPIES; k++) begin
      pick_pv[k] = pick_pv_popped_q[k] ? pick_pv_next_q[k] : pick_pv_q[k];
      pick_read[k] = pick_pv_popped_q[k] ? pick_read_next_q[k] : pick_read_q[k];
      pick_line[k] = pick_best_popped_q[k] ? pick_line_next_q[k] : pick_line_q[k];
    end
  end

  always_comb begin
    for (int k = 0; k < SELECT_COPIES; k++) begin
      logic [95:0] best;
      logic [95:0] head;
      best = best_word(pick_line[k]);
      head = pv_queue_q[pick_read[k]];
      best_message[16 * k +: 16] = best[16 * k +: 16];
      pv_head[16 * k +: 16] = head[16 * k +: 16];
    end
  end

  // Load the port register, PV costs first
  // A register that loads when res_ready is high or its port is empty takes
  // held ^ (res_ready & change), where held and change come from registers.
  // This keeps res_ready in the true polarity and one gate from the flip-flop.
  always_comb begin
    for (int k = 0; k < PORT_COPIES; k++) begin
      port_load[k] = ~port_valid_q[k] | res_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      port_valid_q <= '0;
    end else begin
      logic next;
      next = pv_waiting | best_waiting;
      res_valid <= (res_valid ? res_valid : next) ^ (res_ready & res_valid & (next ^ res_valid));
      for (int k = 0; k < PORT_COPIES; k++) begin
        port_valid_q[k] <= (port_valid_q[k] ? port_valid_q[k] : next)
                         ^ (res_ready & port_valid_q[k] & (next ^ port_valid_q[k]));
      end
    end
  end

  // The port data has no reset, since it means nothing while res_valid is low.
  always_ff @(posedge clk) begin
    for (int k = 0; k < DATA_COPIES; k++) begin
      logic [7:0] next;
      logic [7:0] held;
      next = pick_pv[k / 2] ? pv_head[8 * k +: 8] : best_message[8 * k +: 8];
      held = port_valid_q[k] ? res_data[8 * k +: 8] : next;
      res_data[8 * k +: 8] <= held ^ ({8{res_ready & port_valid_q[k]}} & (next ^ res_data[8 * k +: 8]));
    end
  end

  // Flag the pops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped_pv_q <= 1'b0;
      popped_best_q <= 1'b0;
      pick_pv_popped_q <= '0;
      pick_best_popped_q <= '0;
    end else begin
      popped_pv_q <= port_load[DATA_COPIES] & pv_waiting;
      popped_best_q <= port_load[DATA_COPIES] & ~pv_waiting & best_waiting;
      pick_pv_popped_q <= {SELECT_COPIES{port_load[DATA_COPIES + 1] & pv_waiting}};
      pick_best_popped_q <= {SELECT_COPIES{port_load[DATA_COPIES + 1] & ~pv_waiting & best_waiting}};
    end
  end

  // Step the queue and slot pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pv_write_q <= 3'd0;
      pv_read_q <= 3'd0;
      pv_count_q <= 4'd0;
      slot_full_q <= 2'b00;
      slot_write_q <= 1'b0;
      slot_read_q <= 1'b0;
      slot_entry_q <= 3'd0;
    end else begin
      pv_write_q <= pv_write_q + 3'(pv_push);
      pv_read_q <= pv_read_next;
      pv_count_q <= pv_count_next;
      slot_read_q <= slot_read_next;
      slot_entry_q <= slot_entry_next;
      slot_full_q <= slot_full | ((rank_valid_q && rank_last_q) ? (2'b01 << slot_write_q) : 2'b00);
      if (rank_valid_q && rank_last_q) begin
        slot_write_q <= ~slot_write_q;
      end
    end
  end

  // Copy the read side
  // Each copy holds the selects without and with a pop at the coming edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_pv_q <= '0;
      pick_pv_next_q <= '0;
      pick_read_q <= '0;
      pick_read_next_q <= '0;
      pick_line_q <= '0;
      pick_line_next_q <= '0;
    end else begin
      for (int k = 0; k < SELECT_COPIES; k++) begin
        pick_pv_q[k] <= pv_count_next != 4'd0;
        pick_pv_next_q[k] <= pv_count_next > 4'd1;
        pick_read_q[k] <= pv_read_next;
        pick_read_next_q[k] <= pv_read_next + 3'd1;
        pick_line_q[k] <= 10'd1 << (5 * slot_read_next + slot_entry_next);
        pick_line_next_q[k] <= 10'd1 << ((slot_entry_next == 3'd4) ? 5 * (1 - slot_read_next) : 5 * slot_read_next + slot_entry_next + 1);
      end
    end
  end

  // Return credits one cycle after the pop
  assign pv_dequeue = popped_pv_q;
  assign best_free = popped_best_q & last_entry;

endmodule
