// Strip alignment

module ibc_align #(
  parameter int LANES = 4
) (
  input  logic                           clk,
  input  logic                           scan_en,
  input  logic                           enable,
  input  logic [3:0]                     row_offset,
  input  logic [1:0]                     column_offset,
  input  logic [2047:0]                  read_data,
  output logic [8*(LANES+7)*8-1:0]       strip
);

  localparam int COLUMNS = LANES + 7;

  // Tile samples by physical row and column
  logic [15:0][15:0][7:0]      tile;
  logic [14:0][15:0][7:0]      rows_by8;
  logic [10:0][15:0][7:0]      rows_by4;
  logic [8:0][15:0][7:0]       rows_by2;
  logic [7:0][15:0][7:0]       rows_by1;
  logic [7:0][14:0][7:0]       columns_by8;
  logic [7:0][COLUMNS-1:0][7:0] columns_by4;
  logic                        strip_clk;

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
    for (int i = 0; i < 15; i++) begin
      rows_by8[i] = row_offset[3] ? tile[(i + 8) % 16] : tile[i];
    end
    for (int i = 0; i < 11; i++) begin
      rows_by4[i] = row_offset[2] ? rows_by8[i + 4] : rows_by8[i];
    end
    for (int i = 0; i < 9; i++) begin
      rows_by2[i] = row_offset[1] ? rows_by4[i + 2] : rows_by4[i];
    end
    for (int i = 0; i < 8; i++) begin
      rows_by1[i] = row_offset[0] ? rows_by2[i + 1] : rows_by2[i];
    end
  end

  // Rotate columns by offset
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 15; j++) begin
        columns_by8[i][j] = column_offset[1] ? rows_by1[i][(j + 8) % 16] : rows_by1[i][j];
      end
      for (int j = 0; j < COLUMNS; j++) begin
        columns_by4[i][j] = column_offset[0] ? columns_by8[i][j + 4] : columns_by8[i][j];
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
    strip <= columns_by4;
  end

endmodule
