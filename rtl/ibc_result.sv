// Result trackers and queue

module ibc_result #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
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

  localparam int PV_DEPTH = 8;
  localparam logic [1:0] KIND_PV = 2'd0;
  localparam logic [1:0] KIND_BEST8 = 2'd1;
  localparam logic [1:0] KIND_BEST16 = 2'd2;
  localparam logic [17:0] COST_NONE = 18'h3FFFF;

  // Trackers, entry 4 for 16x16
  logic [4:0]               best_valid_q;
  logic [4:0][15:0]         best_dx_q;
  logic [4:0][15:0]         best_dy_q;
  logic [4:0][16:0]         best_cost_q;
  logic [4:0][15:0]         best_sad_q;
  logic [LANES-1:0]         all_valid_q;

  logic [4:0]               next_valid;
  logic [4:0][15:0]         next_dx;
  logic [4:0][15:0]         next_dy;
  logic [4:0][16:0]         next_cost;
  logic [4:0][15:0]         next_sad;

  // Finished blocks awaiting output
  logic [1:0]               slot_full_q;
  logic                     slot_write_q;
  logic                     slot_read_q;
  logic [2:0]               slot_entry_q;
  logic [1:0][4:0]          slot_valid_q;
  logic [1:0][4:0][15:0]    slot_dx_q;
  logic [1:0][4:0][15:0]    slot_dy_q;
  logic [1:0][4:0][16:0]    slot_cost_q;
  logic [1:0][4:0][15:0]    slot_sad_q;
  logic [1:0][7:0]          slot_tag_q;
  logic [1:0][11:0]         slot_superblock_q;
  logic [1:0][3:0]          slot_block16_q;

  // PV cost queue
  logic [PV_DEPTH-1:0][95:0] pv_queue_q;
  logic [2:0]               pv_write_q;
  logic [2:0]               pv_read_q;
  logic [3:0]               pv_count_q;

  logic                     main_read;
  logic                     pv_push;
  logic [95:0]              pv_message;
  logic                     port_load;
  logic                     pv_pop;
  logic                     best_pop;
  logic [95:0]              best_message;
  logic [LANES-1:0]         lane_valid16;
  logic [LANES-1:0][15:0]   lane_dx;

  // Order by cost, dy, dx
  function automatic logic better(input logic [16:0] cost_a, input logic [15:0] dy_a, input logic [15:0] dx_a,
                                  input logic [16:0] cost_b, input logic [15:0] dy_b, input logic [15:0] dx_b);
    if (cost_a != cost_b) begin
      return cost_a < cost_b;
    end
    if (dy_a != dy_b) begin
      return $signed(dy_a) < $signed(dy_b);
    end
    return $signed(dx_a) < $signed(dx_b);
  endfunction

  // Pick the winning lane
  function automatic logic [LANES-1:0] winners(input logic [LANES-1:0] valid, input logic [LANES-1:0][16:0] cost,
                                               input logic [15:0] dy, input logic [LANES-1:0][15:0] dx,
                                               input logic tracked, input logic [16:0] tracked_cost,
                                               input logic [15:0] tracked_dy, input logic [15:0] tracked_dx);
    logic [LANES-1:0] result;
    for (int l = 0; l < LANES; l++) begin
      result[l] = valid[l] && (!tracked || better(cost[l], dy, dx[l], tracked_cost, tracked_dy, tracked_dx));
      for (int m = 0; m < LANES; m++) begin
        if (m < l && valid[m] && cost[m] <= cost[l]) begin
          result[l] = 1'b0;
        end
        if (m > l && valid[m] && cost[m] < cost[l]) begin
          result[l] = 1'b0;
        end
      end
    end
    return result;
  endfunction

  assign main_read = in_valid & ~in_pv_read;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_dx[l] = in_group + 16'(l);
    end
    lane_valid16 = in_mask & all_valid_q;
  end

  // Update the trackers
  always_comb begin
    logic [LANES-1:0] win8;
    logic [LANES-1:0] win16;
    logic [1:0] sub;
    next_valid = best_valid_q;
    next_dx = best_dx_q;
    next_dy = best_dy_q;
    next_cost = best_cost_q;
    next_sad = best_sad_q;
    sub = in_block[1:0];
    win8 = winners(in_mask, in_cost8, in_dy, lane_dx, best_valid_q[3'(sub)], best_cost_q[3'(sub)], best_dy_q[3'(sub)], best_dx_q[3'(sub)]);
    win16 = winners(lane_valid16, in_cost16, in_dy, lane_dx, best_valid_q[4], best_cost_q[4], best_dy_q[4], best_dx_q[4]);
    if (main_read) begin
      for (int l = 0; l < LANES; l++) begin
        if (win8[l]) begin
          next_valid[3'(sub)] = 1'b1;
          next_dx[3'(sub)] = lane_dx[l];
          next_dy[3'(sub)] = in_dy;
          next_cost[3'(sub)] = in_cost8[l];
          next_sad[3'(sub)] = 16'(in_sad8[l]);
        end
        if (sub == 2'd3 && win16[l]) begin
          next_valid[4] = 1'b1;
          next_dx[4] = lane_dx[l];
          next_dy[4] = in_dy;
          next_cost[4] = in_cost16[l];
          next_sad[4] = in_sad16[l];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid_q <= '0;
    end else if (main_read && in_last) begin
      best_valid_q <= '0;
    end else begin
      best_valid_q <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    best_dx_q <= next_dx;
    best_dy_q <= next_dy;
    best_cost_q <= next_cost;
    best_sad_q <= next_sad;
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
  always_ff @(posedge clk) begin
    if (main_read && in_last) begin
      slot_valid_q[slot_write_q] <= next_valid;
      slot_dx_q[slot_write_q] <= next_dx;
      slot_dy_q[slot_write_q] <= next_dy;
      slot_cost_q[slot_write_q] <= next_cost;
      slot_sad_q[slot_write_q] <= next_sad;
      slot_tag_q[slot_write_q] <= tag;
      slot_superblock_q[slot_write_q] <= in_superblock;
      slot_block16_q[slot_write_q] <= in_block[5:2];
    end
  end

  // Form the PV message
  always_comb begin
    logic valid;
    valid = in_mask[in_lane];
    pv_message[95:94] = KIND_PV;
    pv_message[93] = valid;
    pv_message[92] = in_pv;
    pv_message[91:84] = tag;
    pv_message[83:72] = in_superblock;
    pv_message[71:66] = in_block;
    pv_message[65:50] = lane_dx[in_lane];
    pv_message[49:34] = in_dy;
    pv_message[33:16] = valid ? 18'(in_cost8[in_lane]) : COST_NONE;
    pv_message[15:0] = valid ? 16'(in_sad8[in_lane]) : 16'd0;
  end

  assign pv_push = in_valid & in_pv_read;

  // Form the next best message
  always_comb begin
    logic [2:0] entry;
    logic valid;
    entry = slot_entry_q;
    valid = slot_valid_q[slot_read_q][entry];
    best_message[95:94] = (entry == 3'd4) ? KIND_BEST16 : KIND_BEST8;
    best_message[93] = valid;
    best_message[92] = 1'b0;
    best_message[91:84] = slot_tag_q[slot_read_q];
    best_message[83:72] = slot_superblock_q[slot_read_q];
    best_message[71:66] = {slot_block16_q[slot_read_q], (entry == 3'd4) ? 2'd0 : entry[1:0]};
    best_message[65:50] = valid ? slot_dx_q[slot_read_q][entry] : 16'd0;
    best_message[49:34] = valid ? slot_dy_q[slot_read_q][entry] : 16'd0;
    best_message[33:16] = valid ? 18'(slot_cost_q[slot_read_q][entry]) : COST_NONE;
    best_message[15:0] = valid ? slot_sad_q[slot_read_q][entry] : 16'd0;
  end

  // Load the port register, PV costs first
  assign port_load = ~res_valid | res_ready;
  assign pv_pop = port_load & (pv_count_q != 4'd0);
  assign best_pop = port_load & (pv_count_q == 4'd0) & slot_full_q[slot_read_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data <= '0;
    end else if (port_load) begin
      res_valid <= pv_pop | best_pop;
      if (pv_pop) begin
        res_data <= pv_queue_q[pv_read_q];
      end else if (best_pop) begin
        res_data <= best_message;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pv_push) begin
      pv_queue_q[pv_write_q] <= pv_message;
    end
  end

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
      pv_read_q <= pv_read_q + 3'(pv_pop);
      pv_count_q <= pv_count_q + 4'(pv_push) - 4'(pv_pop);
      if (main_read && in_last) begin
        slot_full_q[slot_write_q] <= 1'b1;
        slot_write_q <= ~slot_write_q;
      end
      if (best_pop) begin
        if (slot_entry_q == 3'd4) begin
          slot_entry_q <= 3'd0;
          slot_full_q[slot_read_q] <= 1'b0;
          slot_read_q <= ~slot_read_q;
        end else begin
          slot_entry_q <= slot_entry_q + 3'd1;
        end
      end
    end
  end

  assign pv_dequeue = pv_pop;
  assign best_free = best_pop & (slot_entry_q == 3'd4);

endmodule
