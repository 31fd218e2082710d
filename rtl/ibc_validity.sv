// Candidate validity

module ibc_validity #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic signed [17:0]  in_x,
  input  logic signed [17:0]  in_y,
  input  logic [11:0]         in_block_x,
  input  logic [11:0]         in_block_y,
  input  logic [5:0]          in_row,
  input  logic [5:0]          in_column,
  input  logic [6:0]          tile_width,
  input  logic [9:0]          tile_cols8,
  input  logic [9:0]          tile_rows8,
  output logic [LANES-1:0]    mask
);

  // Stages 4 to 8 only carry the mask to the compare.
  localparam int DELAY = 5;

  logic signed [17:0]       tile_right;
  logic signed [17:0]       tile_bottom;

  // Stage 2
  logic                     block_inside_q;
  logic                     rows_inside_q;
  logic [LANES-1:0]         columns_inside_q;
  logic [5:0]               top_q;
  logic [5:0]               bottom_q;
  logic [LANES-1:0][5:0]    left_q;
  logic [LANES-1:0][5:0]    right_q;
  logic [5:0]               row_q;
  logic [5:0]               column_q;

  // Stage 3 and the carry
  logic [LANES-1:0]         mask_next;
  logic [DELAY:0][LANES-1:0] mask_q;

  // Last 8x8 position inside
  assign tile_right = 18'sd8 * $signed({8'd0, tile_cols8}) - 18'sd8;
  assign tile_bottom = 18'sd8 * $signed({8'd0, tile_rows8}) - 18'sd8;

  // Check bounds, find corner superblocks
  always_ff @(posedge clk) begin
    logic [11:0] y_bottom;
    block_inside_q <= (13'(in_block_x) < {tile_cols8, 3'd0}) && (13'(in_block_y) < {tile_rows8, 3'd0});
    rows_inside_q <= (in_y >= 0) && (in_y <= tile_bottom);
    y_bottom = in_y[11:0] + 12'd7;
    top_q <= in_y[11:6];
    bottom_q <= y_bottom[11:6];
    for (int l = 0; l < LANES; l++) begin
      logic signed [17:0] x_lane;
      logic [11:0] x_right;
      x_lane = in_x + 18'(l);
      x_right = x_lane[11:0] + 12'd7;
      columns_inside_q[l] <= (x_lane >= 0) && (x_lane <= tile_right);
      left_q[l] <= x_lane[11:6];
      right_q[l] <= x_right[11:6];
    end
    row_q <= in_row;
    column_q <= in_column;
  end

  // Apply the superblock rules
  always_comb begin
    logic [8:0] r;
    logic [8:0] c;
    logic [8:0] w;
    logic [8:0] rt;
    logic [8:0] rb;
    r = 9'(row_q);
    c = 9'(column_q);
    w = 9'(tile_width);
    rt = 9'(top_q);
    rb = 9'(bottom_q);
    for (int l = 0; l < LANES; l++) begin
      logic [8:0] ct;
      logic [8:0] cb;
      logic rows_ok;
      logic same_row_ok;
      logic above_row_ok;
      logic above_top_ok;
      ct = 9'(left_q[l]);
      cb = 9'(right_q[l]);
      rows_ok = (rt + 9'd1 >= r) && (rb <= r);
      same_row_ok = (cb + 9'd5 <= c) && (ct + 9'd7 >= c);
      above_row_ok = (cb + 9'd5 <= c + w) && (cb <= c);
      above_top_ok = (rt + 9'd1 != r) || (ct + 9'd8 >= w);
      mask_next[l] = block_inside_q && rows_inside_q && columns_inside_q[l] && rows_ok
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
