// SAD lane

module ibc_sad_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_main,
  input  logic [1:0]   in_sub,
  input  logic [6:0]   in_distance_x8,
  input  logic [6:0]   in_distance_y8,
  input  logic [6:0]   in_distance_x16,
  input  logic [6:0]   in_distance_y16,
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
  // Copies of the first-read flag, each selecting nine bits or fewer
  logic [3:0]         first7_q;

  // Datapath
  logic [63:0][7:0]   difference;
  logic [63:0][7:0]   difference_q;
  logic [7:0][10:0]   row_sum;
  logic [7:0][10:0]   row_sum_q;
  logic [7:0]         lambda_q;
  logic [7:0]         rate8_q;
  logic [7:0]         rate16_q;
  logic [11:0]        low8_q;
  logic [11:0]        high8_q;
  logic [11:0]        low16_q;
  logic [11:0]        high16_q;
  logic [13:0]        sad8_sum;
  logic [13:0]        sad8_q;
  logic [15:0]        product8_q;
  logic [15:0]        product16_q;

  logic               clk5;
  logic               clk6;
  logic               clk7;
  logic               clk8;
  logic               clk16;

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

  // Take differences
  always_comb begin
    for (int k = 0; k < 64; k++) begin
      logic [7:0] a;
      logic [7:0] b;
      a = reference[8 * k +: 8];
      b = source[8 * k +: 8];
      difference[k] = (a > b) ? a - b : b - a;
    end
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
      first7_q <= '0;
    end else begin
      valid5_q <= in_valid;
      valid6_q <= valid5_q;
      valid7_q <= valid6_q;
      main5_q <= in_valid & in_main;
      main6_q <= main5_q;
      main7_q <= main6_q;
      sub5_q <= in_valid ? in_sub : 2'd0;
      sub6_q <= sub5_q;
      first7_q <= {4{sub6_q == 2'd0}};
    end
  end

  // Hold the rate weight
  // The configuration changes only while the lanes are empty.
  always_ff @(posedge clk) begin
    lambda_q <= lambda;
  end

  ibc_clock_gate u_gate5 (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (clk5)
  );

  always_ff @(posedge clk5) begin
    difference_q <= difference;
    rate8_q <= 8'(in_distance_x8) + 8'(in_distance_y8);
    rate16_q <= 8'(in_distance_x16) + 8'(in_distance_y16);
  end

  // Sum rows, weigh the rate halves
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
    low8_q <= 12'(lambda_q) * 12'(rate8_q[3:0]);
    high8_q <= 12'(lambda_q) * 12'(rate8_q[7:4]);
    low16_q <= 12'(lambda_q) * 12'(rate16_q[3:0]);
    high16_q <= 12'(lambda_q) * 12'(rate16_q[7:4]);
  end

  // Sum the rows, join the rate halves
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
    product8_q <= {high8_q, 4'd0} + 16'(low8_q);
    product16_q <= {high16_q, 4'd0} + 16'(low16_q);
  end

  // Add the 8x8 rate term
  ibc_clock_gate u_gate8 (
    .clk         (clk),
    .enable      (valid7_q),
    .test_enable (scan_en),
    .gclk        (clk8)
  );

  always_ff @(posedge clk8) begin
    logic [17:0] sum8;
    sum8 = add_tree(18'(sad8_q), 18'(product8_q), 1'b0);
    sad8 <= sad8_q;
    cost8 <= sum8[16:0];
  end

  // Accumulate the 16x16 sums
  ibc_clock_gate u_gate16 (
    .clk         (clk),
    .enable      (valid7_q & main7_q),
    .test_enable (scan_en),
    .gclk        (clk16)
  );

  always_ff @(posedge clk16) begin
    logic [17:0] sad_sum;
    logic [17:0] cost_sum;
    sad_sum = add_tree({first7_q[1] ? 9'd0 : 9'(sad16[15:8]), first7_q[0] ? 8'd0 : sad16[7:0]}, 18'(sad8_q), 1'b0);
    cost_sum = add_tree({first7_q[3] ? 9'(product16_q[15:8]) : cost16[16:8], first7_q[2] ? product16_q[7:0] : cost16[7:0]},
                        18'(sad8_q), 1'b0);
    sad16 <= sad_sum[15:0];
    cost16 <= cost_sum[16:0];
  end

endmodule
