// Strip alignment

module ibc_align #(
  parameter int LANES = 4,
  // The last step of the column offset is 4 with four lanes, or one hot of
  // 0, 3 and 5 with three.
  localparam int STEP_BITS = (LANES == 3) ? 3 : 1
) (
  input  logic                           clk,
  input  logic                           scan_en,
  input  logic                           enable,
  input  logic [3:0]                     row_offset,
  input  logic [STEP_BITS:0]             column_offset,
  input  logic [2047:0]                  read_data,
  output logic [8*(LANES+7)*8-1:0]       strip
);

  localparam int COLUMNS = LANES + 7;
  // Mux rows or columns served by one copy of an offset bit, and stage 3
  // copies served by one stage 2 copy
  localparam int SHARE = 3;
  localparam int FANOUT = 16;
  localparam int STEP_COPIES = (COLUMNS + SHARE - 1) / SHARE;

  if (LANES != 3 && LANES != 4) begin : g_lanes_check
    $fatal(1, "ibc_align: LANES = %0d is not built, only 3 and 4 are", LANES);
  end

  // Tile samples by physical row and column
  logic [15:0][15:0][7:0]      tile;
  logic [14:0][15:0][7:0]      rows_by8;
  logic [10:0][15:0][7:0]      rows_by4;
  logic [8:0][15:0][7:0]       rows_by2;
  logic [7:0][15:0][7:0]       rows_by1;
  logic [7:0][14:0][7:0]       columns_by8;
  logic [7:0][COLUMNS-1:0][7:0] columns_step;
  logic                        strip_clk;

  // Offsets of stages 2 and 3
  // One register would drive over a thousand mux selects, so each step has a
  // copy for every three rows of a tile column, or every three columns of a
  // strip row, which drives 24 mux bits at most. The stage 2 copies feed 16 of
  // these each.
  logic [4:0]                  rows8_early_q;
  logic [3:0]                  rows4_early_q;
  logic [2:0]                  rows2_early_q;
  logic [2:0]                  rows1_early_q;
  logic [2:0]                  columns8_early_q;
  logic [2*STEP_BITS-1:0]      columns4_early_q;

  logic [15:0][4:0]            rows8_select_q;
  logic [15:0][3:0]            rows4_select_q;
  logic [15:0][2:0]            rows2_select_q;
  logic [15:0][2:0]            rows1_select_q;
  logic [7:0][4:0]             columns8_select_q;
  logic [7:0][STEP_BITS*STEP_COPIES-1:0] columns4_select_q;

  // Copy the offsets
  always_ff @(posedge clk) begin
    rows8_early_q <= {5{row_offset[3]}};
    rows4_early_q <= {4{row_offset[2]}};
    rows2_early_q <= {3{row_offset[1]}};
    rows1_early_q <= {3{row_offset[0]}};
    columns8_early_q <= {3{column_offset[STEP_BITS]}};
    for (int b = 0; b < STEP_BITS; b++) begin
      columns4_early_q[2 * b +: 2] <= {2{column_offset[b]}};
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 80; n++) begin
      rows8_select_q[n / 5][n % 5] <= rows8_early_q[n / FANOUT];
    end
    for (int n = 0; n < 64; n++) begin
      rows4_select_q[n / 4][n % 4] <= rows4_early_q[n / FANOUT];
    end
    for (int n = 0; n < 48; n++) begin
      rows2_select_q[n / 3][n % 3] <= rows2_early_q[n / FANOUT];
      rows1_select_q[n / 3][n % 3] <= rows1_early_q[n / FANOUT];
    end
    for (int n = 0; n < 40; n++) begin
      columns8_select_q[n / 5][n % 5] <= columns8_early_q[n / FANOUT];
    end
    for (int b = 0; b < STEP_BITS; b++) begin
      for (int n = 0; n < 8 * STEP_COPIES; n++) begin
        columns4_select_q[n / STEP_COPIES][STEP_BITS * (n % STEP_COPIES) + b] <= columns4_early_q[2 * b + n / FANOUT];
      end
    end
  end

  // Unpack the read register
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      for (int x = 0; x < 16; x++) begin
        tile[p][x] = read_data[256 * (p / 4 + 4 * (x / 8)) + 64 * (p % 4) + 8 * (x % 8) +: 8];
      end
    end
  end

  // Rotate rows in binary steps, because a 64-way mux per sample would cost
  // several times the area.
  always_comb begin
    for (int x = 0; x < 16; x++) begin
      for (int i = 0; i < 15; i++) begin
        rows_by8[i][x] = rows8_select_q[x][i / SHARE] ? tile[(i + 8) % 16][x] : tile[i][x];
      end
      for (int i = 0; i < 11; i++) begin
        rows_by4[i][x] = rows4_select_q[x][i / SHARE] ? rows_by8[i + 4][x] : rows_by8[i][x];
      end
      for (int i = 0; i < 9; i++) begin
        rows_by2[i][x] = rows2_select_q[x][i / SHARE] ? rows_by4[i + 2][x] : rows_by4[i][x];
      end
      for (int i = 0; i < 8; i++) begin
        rows_by1[i][x] = rows1_select_q[x][i / SHARE] ? rows_by2[i + 1][x] : rows_by2[i][x];
      end
    end
  end

  // Rotate columns by the tile half
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 15; j++) begin
        columns_by8[i][j] = columns8_select_q[i][j / SHARE] ? rows_by1[i][(j + 8) % 16] : rows_by1[i][j];
      end
    end
  end

  // Take the last step
  // Three lanes pick one of three columns by a one-hot select, which costs
  // one level where binary steps of 3 and 2 would cost two.
  if (LANES == 3) begin : g_step3
    always_comb begin
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < COLUMNS; j++) begin
          logic [2:0] pick;
          pick = columns4_select_q[i][3 * (j / SHARE) +: 3];
          columns_step[i][j] = ({8{pick[0]}} & columns_by8[i][j]) | ({8{pick[1]}} & columns_by8[i][j + 3])
                             | ({8{pick[2]}} & columns_by8[i][j + 5]);
        end
      end
    end
  end else begin : g_step4
    always_comb begin
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < COLUMNS; j++) begin
          columns_step[i][j] = columns4_select_q[i][j / SHARE] ? columns_by8[i][j + 4] : columns_by8[i][j];
        end
      end
    end
  end

  ibc_clock_gate u_strip_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (strip_clk)
  );

  always_ff @(posedge strip_clk) begin
    strip <= columns_step;
  end

endmodule
