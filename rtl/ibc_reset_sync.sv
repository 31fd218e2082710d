// Reset synchronizer

module ibc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // These two stages are the reset itself, so they have none of their own.
  logic reset_stage1_q;
  logic reset_stage2_q;

  always_ff @(posedge clk) begin
    reset_stage1_q <= rst_n_in;
    reset_stage2_q <= reset_stage1_q;
  end

  assign rst_n_out = reset_stage2_q;

endmodule
