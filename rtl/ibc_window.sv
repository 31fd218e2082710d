// Reference window

module ibc_window (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          search_req,
  input  logic          search_pv,
  input  logic [3:0]    search_pv_copy,
  input  logic [4:0]    search_rq,
  input  logic [5:0]    search_cg,
`ifdef IBC_LOW_POWER
  input  logic          search_third_quad,
`endif
  output logic          search_gnt,
  input  logic          write_req,
  input  logic [4:0]    write_rq,
  input  logic [5:0]    write_cg,
  input  logic [255:0]  write_data,
  output logic          write_gnt,
  input  logic          hash_req,
  input  logic [3:0]    hash_req_copy,
  input  logic [4:0]    hash_rq,
  input  logic [5:0]    hash_cg,
  output logic          hash_gnt,
  output logic          hash_data_valid,
  output logic [2047:0] read_data
);

  localparam int BANKS = 8;

  logic                     pv_gnt;
  logic                     main_gnt;
`ifndef IBC_LOW_POWER
  logic                     read_gnt;
`endif
  logic [2:0]               write_bank;
  logic [7:0]               write_addr;
  logic [BANKS-1:0][7:0]    read_addr;

  logic [BANKS-1:0]         bank_ce_q;
  logic [BANKS-1:0]         bank_we_q;
  logic [BANKS-1:0][7:0]    bank_addr_q;
  logic [BANKS-1:0][255:0]  bank_rdata;

`ifdef IBC_LOW_POWER
  logic [BANKS-1:0]         search_banks;
  logic [BANKS-1:0]         bank_clk;
  logic [BANKS-1:0]         bank_read_q;
  logic [BANKS-1:0]         bank_read_clk;
`else
  logic                     read_issued_q;
  logic                     read_sampled_q;
`endif
  logic                     hash_issued_q;
  logic                     hash_sampled_q;
`ifndef IBC_LOW_POWER
  logic                     read_clk;
`endif

  // Grant in priority order
  // A PV read always comes with its request, so the writes and the hash reads
  // wait on registers alone.
  assign pv_gnt = search_pv;
  assign write_gnt = write_req & ~search_pv;
  assign hash_gnt = hash_req & ~search_pv & ~write_req;
  assign main_gnt = search_req & ~search_pv & ~write_req & ~hash_req;
  assign search_gnt = pv_gnt | main_gnt;
`ifndef IBC_LOW_POWER
  assign read_gnt = search_gnt | hash_gnt;
`endif

  // Place the write
  assign write_bank = {write_cg[0], write_rq[1:0]};
  assign write_addr = {write_rq[4:2], write_cg[5:1]};

  // Address each bank's word
  // Both readers' addresses are formed side by side and picked at the end by
  // copies of the requests, two banks to each copy. A bank that is written or
  // idle ignores this address, so the pick needs no other term of the grant.
  function automatic logic [7:0] bank_address(input int b, input logic [4:0] rq, input logic [5:0] cg);
    logic [2:0] quad_high;
    logic [4:0] group_high;
    quad_high = rq[4:2] + 3'(b % 4 < int'(rq[1:0]));
    group_high = cg[5:1] + 5'(b / 4 < int'(cg[0]));
    return {quad_high, group_high};
  endfunction

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_addr[b] = (hash_req_copy[b / 2] & ~search_pv_copy[b / 2]) ? bank_address(b, hash_rq, hash_cg)
                                                                     : bank_address(b, search_rq, search_cg);
    end
  end

`ifdef IBC_LOW_POWER
  // Pick the banks of a search read
  // A search read uses the row quads that hold its eight rows, two from its
  // start quad or three when its rows start inside a quad, in both column
  // groups. A hash read takes the whole tile.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [1:0] quad;
      quad = 2'(b % 4) - search_rq[1:0];
      search_banks[b] = (quad < 2'd2) | ((quad == 2'd2) & search_third_quad);
    end
  end

  // Register the macro pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce_q <= '0;
      bank_we_q <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_ce_q[b] <= (search_gnt & search_banks[b]) | hash_gnt | (write_gnt & (write_bank == 3'(b)));
        bank_we_q[b] <= write_gnt & (write_bank == 3'(b));
      end
    end
  end
`else
  // Register the macro pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce_q <= '0;
      bank_we_q <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_ce_q[b] <= read_gnt | (write_gnt & (write_bank == 3'(b)));
        bank_we_q[b] <= write_gnt & (write_bank == 3'(b));
      end
    end
  end
`endif

  // Load an address at every edge
  // A bank without an access ignores its address, so no grant needs to reach
  // the address registers but the write to the bank's own word.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      bank_addr_q[b] <= (write_gnt && write_bank == 3'(b)) ? write_addr : read_addr[b];
    end
  end

  // The writer holds its data register for the cycle after the grant,
  // so the banks take write data straight from it.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
`ifdef IBC_LOW_POWER
    // Clock the bank only at its own accesses
    ibc_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_ce_q[b]),
      .test_enable (scan_en),
      .gclk        (bank_clk[b])
    );

    ibc_sram_256x256 u_bank (
      .clk   (bank_clk[b]),
`else
    ibc_sram_256x256 u_bank (
      .clk   (clk),
`endif
      .ce    (bank_ce_q[b]),
      .we    (bank_we_q[b]),
      .addr  (bank_addr_q[b]),
      .wdata (write_data),
      .rdata (bank_rdata[b])
    );
  end

  // Track reads in flight
`ifdef IBC_LOW_POWER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read_q <= '0;
      hash_issued_q <= 1'b0;
      hash_sampled_q <= 1'b0;
      hash_data_valid <= 1'b0;
    end else begin
      bank_read_q <= bank_ce_q & ~bank_we_q;
      hash_issued_q <= hash_gnt;
      hash_sampled_q <= hash_issued_q;
      hash_data_valid <= hash_sampled_q;
    end
  end

  // Capture each bank only after its own read edge
  // A bank that a read leaves out keeps its last word, so the alignment
  // inputs of its rows stand still.
  for (genvar b = 0; b < BANKS; b++) begin : g_read
    ibc_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_read_q[b]),
      .test_enable (scan_en),
      .gclk        (bank_read_clk[b])
    );

    always_ff @(posedge bank_read_clk[b]) begin
      read_data[256 * b +: 256] <= bank_rdata[b];
    end
  end
`else
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued_q <= 1'b0;
      read_sampled_q <= 1'b0;
      hash_issued_q <= 1'b0;
      hash_sampled_q <= 1'b0;
      hash_data_valid <= 1'b0;
    end else begin
      read_issued_q <= read_gnt;
      read_sampled_q <= read_issued_q;
      hash_issued_q <= hash_gnt;
      hash_sampled_q <= hash_issued_q;
      hash_data_valid <= hash_sampled_q;
    end
  end

  // Capture only after a read edge, because a bank gives unknown data after an
  // idle one.
  ibc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_sampled_q),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= bank_rdata;
  end
`endif

endmodule
