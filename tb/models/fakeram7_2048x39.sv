// Simulation model of fakeram7_2048x39

module fakeram7_2048x39 (
  input  logic          clk,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [10:0]   addr_in,
  input  logic [38:0]   wd_in,
  output logic [38:0]   rd_out
);

  logic [38:0] memory [2048];

  // Replace the word on a write, and return the old word on every enabled edge
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      // Drive unknown after an idle edge, so that a read taken late shows up.
      rd_out <= 'x;
    end
  end

endmodule
