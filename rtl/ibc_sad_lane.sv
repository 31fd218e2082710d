// SAD lane

module ibc_sad_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_main,
  input  logic [1:0]   in_sub,
  input  logic [15:0]  in_group,
  input  logic [15:0]  in_dy,
  input  logic [31:0]  in_predictor,
  input  logic [31:0]  in_predictor16,
  input  logic [7:0]   lambda,
  input  logic [511:0] reference,
  input  logic [511:0] source,
  output logic [16:0]  cost8,
  output logic [13:0]  sad8,
  output logic [16:0]  cost16,
  output logic [15:0]  sad16
);

  // Stage valid, kind and block
  logic               valid5_q;
  logic               valid6_q;
  logic               valid7_q;
  logic               main5_q;
  logic               main6_q;
  logic               main7_q;
  logic [1:0]         sub5_q;
  logic [1:0]         sub6_q;
  logic [1:0]         sub7_q;

  // Datapath
  logic [15:0]        dx;
  logic [63:0][7:0]   difference;
  logic [3:0][6:0]    distance;
  logic [63:0][7:0]   difference_q;
  logic [3:0][6:0]    distance_q;
  logic [7:0][10:0]   row_sum;
  logic [7:0][10:0]   row_sum_q;
  logic [7:0]         rate8_q;
  logic [7:0]         rate16_q;
  logic [13:0]        sad8_sum;
  logic [13:0]        sad8_q;
  logic [15:0]        product8_q;
  logic [15:0]        product16_q;

  logic               clk5;
  logic               clk6;
  logic               clk7;
  logic               clk8;
  logic               clk16;

  // Clip one rate component
  function automatic logic [6:0] clipped_distance(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] forward;
    logic [16:0] backward;
    logic [16:0] magnitude;
    forward = {a[15], a} - {b[15], b};
    backward = {b[15], b} - {a[15], a};
    magnitude = forward[16] ? backward : forward;
    return (magnitude[16:7] != 10'd0) ? 7'd127 : magnitude[6:0];
  endfunction

  // Groups start at a multiple of four, so the lane only sets the low bits.
  assign dx = {in_group[15:2], 2'(LANE)};

  // Take differences and distances
  always_comb begin
    for (int k = 0; k < 64; k++) begin
      logic [7:0] a;
      logic [7:0] b;
      a = reference[8 * k +: 8];
      b = source[8 * k +: 8];
      difference[k] = (a > b) ? a - b : b - a;
    end
    distance[0] = clipped_distance(dx, in_predictor[15:0]);
    distance[1] = clipped_distance(in_dy, in_predictor[31:16]);
    distance[2] = clipped_distance(dx, in_predictor16[15:0]);
    distance[3] = clipped_distance(in_dy, in_predictor16[31:16]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid5_q <= 1'b0;
      valid6_q <= 1'b0;
      valid7_q <= 1'b0;
      main5_q <= 1'b0;
      main6_q <= 1'b0;
      main7_q <= 1'b0;
      sub5_q <= 2'd0;
      sub6_q <= 2'd0;
      sub7_q <= 2'd0;
    end else begin
      valid5_q <= in_valid;
      valid6_q <= valid5_q;
      valid7_q <= valid6_q;
      main5_q <= in_valid & in_main;
      main6_q <= main5_q;
      main7_q <= main6_q;
      sub5_q <= in_valid ? in_sub : 2'd0;
      sub6_q <= sub5_q;
      sub7_q <= sub6_q;
    end
  end

  ibc_clock_gate u_gate5 (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (clk5)
  );

  always_ff @(posedge clk5) begin
    difference_q <= difference;
    distance_q <= distance;
  end

  // Sum rows and rate terms
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      row_sum[i] = 11'd0;
      for (int j = 0; j < 8; j++) begin
        row_sum[i] = row_sum[i] + 11'(difference_q[8 * i + j]);
      end
    end
  end

  ibc_clock_gate u_gate6 (
    .clk         (clk),
    .enable      (valid5_q),
    .test_enable (scan_en),
    .gclk        (clk6)
  );

  always_ff @(posedge clk6) begin
    row_sum_q <= row_sum;
    rate8_q <= 8'(distance_q[0]) + 8'(distance_q[1]);
    rate16_q <= 8'(distance_q[2]) + 8'(distance_q[3]);
  end

  // Sum the rows, weigh the rates
  always_comb begin
    sad8_sum = 14'd0;
    for (int i = 0; i < 8; i++) begin
      sad8_sum = sad8_sum + 14'(row_sum_q[i]);
    end
  end

  ibc_clock_gate u_gate7 (
    .clk         (clk),
    .enable      (valid6_q),
    .test_enable (scan_en),
    .gclk        (clk7)
  );

  always_ff @(posedge clk7) begin
    sad8_q <= sad8_sum;
    product8_q <= lambda * rate8_q;
    product16_q <= lambda * rate16_q;
  end

  // Add the 8x8 rate term
  ibc_clock_gate u_gate8 (
    .clk         (clk),
    .enable      (valid7_q),
    .test_enable (scan_en),
    .gclk        (clk8)
  );

  always_ff @(posedge clk8) begin
    sad8 <= sad8_q;
    cost8 <= 17'(sad8_q) + 17'(product8_q);
  end

  // Accumulate the 16x16 sums
  ibc_clock_gate u_gate16 (
    .clk         (clk),
    .enable      (valid7_q & main7_q),
    .test_enable (scan_en),
    .gclk        (clk16)
  );

  always_ff @(posedge clk16) begin
    if (sub7_q == 2'd0) begin
      sad16 <= 16'(sad8_q);
      cost16 <= 17'(sad8_q) + 17'(product16_q);
    end else begin
      sad16 <= sad16 + 16'(sad8_q);
      cost16 <= cost16 + 17'(sad8_q);
    end
  end

endmodule
