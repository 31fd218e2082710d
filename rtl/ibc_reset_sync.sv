// Reset synchronizer

module ibc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out,
  output logic rst_n_copy
);

  // These two stages are the reset itself, so they have none of their own.
  logic reset_stage1_q;
  logic reset_stage2_q;

  // A copy of the second stage drives the few loads that must not wait for
  // the tree of the main one.
  logic reset_copy_q;

  always_ff @(posedge clk) begin
    reset_stage1_q <= rst_n_in;
    reset_stage2_q <= reset_stage1_q;
    reset_copy_q <= reset_stage1_q;
  end

  assign rst_n_out = reset_stage2_q;
  assign rst_n_copy = reset_copy_q;

endmodule
