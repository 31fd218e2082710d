// Candidate validity

module ibc_validity #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic [15:0]         in_dx,
  input  logic [15:0]         in_dy,
  input  logic [11:0]         in_block_x,
  input  logic [11:0]         in_block_y,
  input  logic [5:0]          in_row,
  input  logic [5:0]          in_column,
  input  logic [6:0]          tile_width,
  input  logic [9:0]          tile_cols8,
  input  logic [9:0]          tile_rows8,
  output logic [LANES-1:0]    mask
);

  // Stages 5 to 8 only carry the mask to the compare.
  localparam int DELAY = 4;
  // Lane 0 ends in the superblock column of x + 7. A four-lane start is a
  // multiple of 4, which puts x + 4 in the same column.
  localparam int FIRST_RIGHT = (LANES == 3) ? 7 : 4;

  if (LANES != 3 && LANES != 4) begin : g_lanes_check
    $fatal(1, "ibc_validity: LANES = %0d is not built, only 3 and 4 are", LANES);
  end

  logic signed [17:0]       tile_right_q;
  logic signed [17:0]       tile_bottom_q;

  // Stage 2
  logic signed [17:0]       x_q;
  logic signed [17:0]       y_q;
  logic                     block_inside_q;
  logic [5:0]               row2_q;
  logic [5:0]               column2_q;

  // Stage 3
  logic                     block3_inside_q;
  logic                     rows_inside_q;
  logic [LANES-1:0]         columns_inside_q;
  logic [5:0]               top_q;
  logic [5:0]               bottom_q;
  logic [5:0]               left_q;
  logic [LANES-1:0][5:0]    right_q;
  logic [5:0]               row_q;
  logic [5:0]               column_q;

  // Stage 4 and the carry
  logic [LANES-1:0]         mask_next;
  logic [DELAY:0][LANES-1:0] mask_q;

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

  // Register the last 8x8 position inside
  // The configuration changes only while the lanes are empty.
  always_ff @(posedge clk) begin
    tile_right_q <= 18'sd8 * $signed({8'd0, tile_cols8}) - 18'sd8;
    tile_bottom_q <= 18'sd8 * $signed({8'd0, tile_rows8}) - 18'sd8;
  end

  // Place the reference
  always_ff @(posedge clk) begin
    x_q <= add_tree({6'd0, in_block_x}, 18'($signed(in_dx)), 1'b0);
    y_q <= add_tree({6'd0, in_block_y}, 18'($signed(in_dy)), 1'b0);
    block_inside_q <= (13'(in_block_x) < {tile_cols8, 3'd0}) && (13'(in_block_y) < {tile_rows8, 3'd0});
    row2_q <= in_row;
    column2_q <= in_column;
  end

  // Check bounds, find corner superblocks
  // Every lane of a group lies in the 8-column unit of its start, and a group
  // starts at 0 or 4 in a unit, or at 0, 3 or 5 with three lanes. The left
  // corner is therefore the same for all lanes, and the lanes after lane 0
  // end in the same superblock column and fit the tile together.
  always_ff @(posedge clk) begin
    logic [11:0] y_bottom;
    logic [11:0] x_right0;
    logic [11:0] x_right;
    logic x_inside0;
    logic x_inside;
    block3_inside_q <= block_inside_q;
    rows_inside_q <= (y_q >= 0) && (y_q <= tile_bottom_q);
    y_bottom = y_q[11:0] + 12'd7;
    top_q <= y_q[11:6];
    bottom_q <= y_bottom[11:6];
    x_inside0 = (x_q >= 0) && (x_q <= tile_right_q);
    x_inside = (x_q >= 0) && (x_q < tile_right_q);
    x_right0 = x_q[11:0] + 12'(FIRST_RIGHT);
    x_right = x_q[11:0] + 12'd8;
    left_q <= x_q[11:6];
    for (int l = 0; l < LANES; l++) begin
      columns_inside_q[l] <= (l == 0) ? x_inside0 : x_inside;
      right_q[l] <= (l == 0) ? x_right0[11:6] : x_right[11:6];
    end
    row_q <= row2_q;
    column_q <= column2_q;
  end

  // Apply the superblock rules
  always_comb begin
    logic [8:0] r;
    logic [8:0] c;
    logic [8:0] w;
    logic [8:0] rt;
    logic [8:0] rb;
    logic [8:0] ct;
    r = 9'(row_q);
    c = 9'(column_q);
    w = 9'(tile_width);
    rt = 9'(top_q);
    rb = 9'(bottom_q);
    ct = 9'(left_q);
    for (int l = 0; l < LANES; l++) begin
      logic [8:0] cb;
      logic rows_ok;
      logic same_row_ok;
      logic above_row_ok;
      logic above_top_ok;
      cb = 9'(right_q[l]);
      rows_ok = (rt + 9'd1 >= r) && (rb <= r);
      same_row_ok = (cb + 9'd5 <= c) && (ct + 9'd7 >= c);
      above_row_ok = (cb + 9'd5 <= c + w) && (cb <= c);
      above_top_ok = (rt + 9'd1 != r) || (ct + 9'd8 >= w);
      mask_next[l] = block3_inside_q && rows_inside_q && columns_inside_q[l] && rows_ok
                   && ((rb == r) ? same_row_ok : above_row_ok) && above_top_ok;
    end
  end

  always_ff @(posedge clk) begin
    mask_q[0] <= mask_next;
    for (int s = 1; s <= DELAY; s++) begin
      mask_q[s] <= mask_q[s - 1];
    end
  end

  assign mask = mask_q[DELAY];

endmodule
