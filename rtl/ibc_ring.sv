// Configuration ring

module ibc_ring (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       ring_rst_n_in,
  input  logic       ring_in,
  input  logic       ring_shift,
  input  logic       ring_load,
  output logic       ring_out,
  input  logic       tile_start,
  output logic       pending_due,
  output logic [9:0] pending_cols8,
  output logic [9:0] pending_rows8,
  output logic [7:0] cfg_tag,
  output logic [9:0] cfg_cols8,
  output logic [9:0] cfg_rows8,
  output logic [7:0] cfg_lambda,
  output logic [4:0] cfg_pat_cols,
  output logic [5:0] cfg_pat_rows,
  output logic [6:0] cfg_budget,
  output logic       cfg_hash_en
);

  // Configuration word, bits 54:0 of the ring register
  typedef struct packed {
    logic       hash_en;
    logic [6:0] group_budget;
    logic [5:0] pat_rows;
    logic [4:0] pat_cols;
    logic [7:0] lambda;
    logic [9:0] tile_rows8;
    logic [9:0] tile_cols8;
    logic [7:0] tag;
  } config_t;

  localparam int CONFIG_BITS = $bits(config_t);
  // Gray code of FF hex, the taken tag after a core reset
  localparam logic [7:0] TAKEN_RESET_GRAY = 8'h80;
  localparam logic [7:0] NEXT_TAG_RESET = 8'h00;
  localparam logic [7:0] FOLLOWING_TAG_RESET = 8'h01;
  localparam logic [6:0] BUDGET_MIN = 7'd8;
  // Revision B clamps the budget to 118 groups, so that no setting of the
  // ring takes a superblock over 8,000 cycles. Revision A allows 120.
`ifdef IBC_REVISION_B
  localparam logic [6:0] BUDGET_MAX = 7'd118;
`else
  localparam logic [6:0] BUDGET_MAX = 7'd120;
`endif

  // Ring domain
  logic [63:0]     ring_q;
  config_t         shadow_q;
  logic            req_q;
  logic            ack_ring;
  logic [7:0]      taken_gray_ring;
  logic [2:0]      taken_settle_q;
  logic [7:0]      taken_gray_last_q;
  logic [7:0]      taken_gray_steady;
  logic [7:0]      taken_gray_status_q;
  logic [7:0]      taken_ring;
  logic            busy;
  logic            load_taken;

  // Core domain
  logic            req_core;
  logic            ring_released;
  logic            ring_open_q;
  logic            ack_q;
  logic [7:0]      taken_gray_q;
  logic [7:0]      next_tag_q;
  logic [7:0]      following_tag_q;
  logic            tag_due;
  logic            transfer_accepted;
  config_t         pending_q;
  logic            pending_valid_q;
  config_t         active_q;
  config_t         pending_clamped;

  // Synchronize the core's acknowledge and taken tag
  ibc_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack_q),
    .q     (ack_ring)
  );

  ibc_sync #(.WIDTH(8)) u_taken_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (taken_gray_q),
    .q     (taken_gray_ring)
  );

  // Filter the synchronized taken tag
  // A core reset moves the Gray tag by several bits at once, so one sample may
  // hold a mix of the old and the new tag. A sample is taken only when it
  // equals the one before, and a load captures it in that same cycle.
  assign taken_gray_steady = (taken_settle_q[2] && taken_gray_ring == taken_gray_last_q)
                           ? taken_gray_ring : taken_gray_status_q;

  // The status shows FF after a ring reset, the tag of a core after reset,
  // until two real samples agree. The synchronizer reads 0 for its first two
  // cycles out of reset, and the settle bits keep that 0 out of the status.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      taken_settle_q <= '0;
      taken_gray_last_q <= '0;
      taken_gray_status_q <= TAKEN_RESET_GRAY;
    end else begin
      taken_settle_q <= {taken_settle_q[1:0], 1'b1};
      taken_gray_last_q <= taken_gray_ring;
      taken_gray_status_q <= taken_gray_steady;
    end
  end

  // Convert the filtered taken tag to binary
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      taken_ring[i] = ^(taken_gray_steady >> i);
    end
  end

  // Shift or load the ring register
  assign busy = req_q | ack_ring;
  assign load_taken = ring_load & ~ring_shift & ~busy;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_q <= '0;
    end else if (ring_shift) begin
      ring_q <= {ring_in, ring_q[63:1]};
    end else if (ring_load) begin
      ring_q <= {55'b0, busy, taken_ring};
    end
  end

  // Raise the request at a load and drop it at the acknowledge
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      req_q <= 1'b0;
    end else if (load_taken) begin
      req_q <= 1'b1;
    end else if (ack_ring) begin
      req_q <= 1'b0;
    end
  end

  // The ring reset leaves the shadow alone, because the core may be copying it
  // after seeing a request that the reset has since withdrawn.
  always_ff @(posedge ring_clk) begin
    if (ring_rst_n && load_taken) begin
      shadow_q <= ring_q[CONFIG_BITS-1:0];
    end
  end

  // Hold the serial output low through the reset cycle before the register clears.
  assign ring_out = ring_q[0] & ring_rst_n;

  // Synchronize the request
  ibc_sync #(.WIDTH(1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_q),
    .q     (req_core)
  );

  // Synchronize the ring's reset input
  // After its own reset the core acts on the ring only from the cycle after it
  // has seen ring_rst_n high. A ring reset of the minimum length clears the
  // request at least one ring_clk cycle before ring_rst_n rises, so a request
  // and shadow left by the start state or by a load before the reset are never
  // taken. The flag then stays set through a ring reset alone, so that a
  // transfer that the core has seen before that reset is still taken.
  ibc_sync #(.WIDTH(1)) u_ring_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_rst_n_in),
    .q     (ring_released)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_open_q <= 1'b0;
    end else if (ring_released) begin
      ring_open_q <= 1'b1;
    end
  end

  // Follow the request with the acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= req_core & ring_open_q;
    end
  end

  // Judge the transfer as if a tile start in this cycle had already happened.
  // The two candidate tags are kept in binary so that the compare does not
  // wait for a Gray decode.
  assign tag_due = tile_start ? (shadow_q.tag == following_tag_q) : (shadow_q.tag == next_tag_q) & ~pending_valid_q;
  assign transfer_accepted = req_core & ring_open_q & ~ack_q & tag_due;

  // Take a due update into pending
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid_q <= 1'b0;
      pending_q <= '0;
    end else if (transfer_accepted) begin
      pending_valid_q <= 1'b1;
      pending_q <= shadow_q;
    end else if (tile_start) begin
      pending_valid_q <= 1'b0;
    end
  end

  // Clamp the group budget
  always_comb begin
    pending_clamped = pending_q;
    if (pending_q.group_budget < BUDGET_MIN) begin
      pending_clamped.group_budget = BUDGET_MIN;
    end else if (pending_q.group_budget > BUDGET_MAX) begin
      pending_clamped.group_budget = BUDGET_MAX;
    end
  end

  // Start a tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= '0;
      taken_gray_q <= TAKEN_RESET_GRAY;
      next_tag_q <= NEXT_TAG_RESET;
      following_tag_q <= FOLLOWING_TAG_RESET;
    end else if (tile_start) begin
      active_q <= pending_clamped;
      taken_gray_q <= next_tag_q ^ (next_tag_q >> 1);
      next_tag_q <= following_tag_q;
      following_tag_q <= following_tag_q + 8'd1;
    end
  end

  assign pending_due = pending_valid_q;
  assign pending_cols8 = pending_q.tile_cols8;
  assign pending_rows8 = pending_q.tile_rows8;

  assign cfg_tag = active_q.tag;
  assign cfg_cols8 = active_q.tile_cols8;
  assign cfg_rows8 = active_q.tile_rows8;
  assign cfg_lambda = active_q.lambda;
  assign cfg_pat_cols = active_q.pat_cols;
  assign cfg_pat_rows = active_q.pat_rows;
  assign cfg_budget = active_q.group_budget;
  assign cfg_hash_en = active_q.hash_en;

endmodule
