// Block hash table

module ibc_hash (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          clear,
  output logic          clear_busy,
  input  logic          ins_valid,
  output logic          ins_ready,
  input  logic [5:0]    ins_sb_row,
  input  logic [5:0]    ins_sb_col,
  output logic          rd_req,
  output logic [3:0]    rd_req_copy,
  input  logic          rd_gnt,
  output logic [4:0]    rd_rq,
  output logic [5:0]    rd_cg,
  input  logic          rd_data_valid,
  input  logic [2047:0] rd_data,
  input  logic          lk_valid,
  output logic          lk_ready,
  input  logic [511:0]  lk_block,
  input  logic [5:0]    lk_id,
  output logic          hit_valid,
  output logic          hit,
  output logic [5:0]    hit_id,
  output logic [8:0]    hit_col,
  output logic [8:0]    hit_row,
  output logic          idle
);

  localparam logic [31:0] POLYNOMIAL = 32'h82F63B78;
  localparam int BLOCK_BITS = 512;
  localparam int CHUNKS = 8;
  // Copies of the one-hot slot select, each serving 32 bits of the block
  localparam int SELECT_COPIES = 16;
  localparam int CHUNK_BITS = BLOCK_BITS / CHUNKS;
  localparam int TILES = 16;
  localparam int CRC_BITS = 31;

  // CRC-32C as a linear map
  function automatic logic [31:0] crc_step(input logic [31:0] state, input logic data_bit);
    logic feedback;
    feedback = state[0] ^ data_bit;
    return (state >> 1) ^ (feedback ? POLYNOMIAL : 32'h0);
  endfunction

  // Row b marks the input bits that flip bit b of the CRC. Bit 31 is never
  // used by the table, so it is left out.
  function automatic logic [CRC_BITS-1:0][BLOCK_BITS-1:0] crc_rows();
    logic [31:0] column;
    logic [CRC_BITS-1:0][BLOCK_BITS-1:0] rows;
    column = POLYNOMIAL;
    for (int i = BLOCK_BITS - 1; i >= 0; i--) begin
      for (int b = 0; b < CRC_BITS; b++) begin
        rows[b][i] = column[b];
      end
      column = crc_step(column, 1'b0);
    end
    return rows;
  endfunction

  // Fold the initial value and the final inversion into one constant
  function automatic logic [CRC_BITS-1:0] crc_offset();
    logic [31:0] state;
    state = '1;
    for (int i = 0; i < BLOCK_BITS; i++) begin
      state = crc_step(state, 1'b0);
    end
    return ~state[CRC_BITS-1:0];
  endfunction

  localparam logic [CRC_BITS-1:0][BLOCK_BITS-1:0] CRC_ROWS = crc_rows();
  localparam logic [CRC_BITS-1:0] CRC_OFFSET = crc_offset();

  // Insert control
  logic                 insert_active_q;
  logic [5:0]           sb_row_q;
  logic [5:0]           sb_col_q;
  logic [4:0]           read_count_q;
  logic                 read_pending_q;
  logic                 read_issue;
  logic                 rd_req_q;
  logic [3:0]           rd_req_copy_q;
  logic                 insert_active_next;
  logic [4:0]           read_count_next;
  logic                 read_pending_next;
  logic                 buffer_full_next;
  logic [1:0]           feed_slot_next;
  logic                 tile_capture;
  logic                 insert_accept;

  // Tile buffer and pipeline input
  logic [BLOCK_BITS-1:0] first_slot_q;
  logic [2:0][BLOCK_BITS-1:0] other_slots_q;
  logic                 buffer_full_q;
  logic [1:0]           feed_slot_q;
  logic [SELECT_COPIES-1:0][3:0] feed_select_q;
  logic [3:0]           buffer_tile_q;
  logic                 lookup_q;
  logic [5:0]           lookup_id_q;
  logic                 lookup_accept;
  logic                 first_slot_load;
  logic                 first_slot_clock;
  logic                 other_slots_clock;
  logic [BLOCK_BITS-1:0] stage0_block;
  logic [17:0]          stage0_label;
  logic                 stage0_valid;
  logic                 last_feed;

  // CRC pipeline
  logic [CHUNKS-1:0][CRC_BITS-1:0] partial_d;
  logic [CHUNKS-1:0][CRC_BITS-1:0] partial_q;
  logic                 stage1_valid_q;
  logic                 stage1_insert_q;
  logic [17:0]          stage1_label_q;
  logic [CRC_BITS-1:0]  crc_d;
  logic [CRC_BITS-1:0]  crc_q;
  logic                 stage2_valid_q;
  logic                 stage2_insert_q;
  logic [17:0]          stage2_label_q;

  // Table port and answers
  logic                 clear_busy_q;
  logic [10:0]          clear_count_q;
  logic                 clear_write;
  logic                 pipeline_empty;
  logic                 table_ce;
  logic                 table_we;
`ifdef IBC_LOW_POWER
  logic                 table_clk;
`endif
  logic [10:0]          table_addr;
  logic [38:0]          table_wdata;
  logic [38:0]          table_rdata;
  logic                 stage3_valid_q;
  logic [19:0]          stage3_check_q;
  logic [5:0]           stage3_id_q;
  logic                 hit_valid_q;
  logic                 hit_q;
  logic [5:0]           hit_id_q;
  logic [8:0]           hit_col_q;
  logic [8:0]           hit_row_q;

  // Hand-over rules
  assign ins_ready = ~insert_active_q & ~clear_busy_q;
  assign lk_ready = ~insert_active_q & ~clear_busy_q;
  assign insert_accept = ins_valid & ins_ready;
  assign lookup_accept = lk_valid & lk_ready;

  // Request the next tile once the buffer is empty or down to its last two
  // blocks. The read data takes at least one cycle after the grant, so it
  // never lands before the last block has left the buffer.
  assign read_issue = rd_req & rd_gnt;
  assign tile_capture = rd_data_valid & read_pending_q;

  // Form the request from the next state, so that the window arbitrates on a
  // register.
  always_comb begin
    insert_active_next = insert_active_q;
    read_count_next = read_count_q;
    read_pending_next = read_pending_q;
    buffer_full_next = buffer_full_q;
    if (insert_accept) begin
      insert_active_next = 1'b1;
      read_count_next = '0;
    end else if (last_feed && buffer_tile_q == 4'(TILES - 1)) begin
      insert_active_next = 1'b0;
    end
    if (read_issue) begin
      read_count_next = read_count_q + 5'd1;
      read_pending_next = 1'b1;
    end else if (tile_capture) begin
      read_pending_next = 1'b0;
    end
    if (tile_capture) begin
      buffer_full_next = 1'b1;
    end else if (last_feed) begin
      buffer_full_next = 1'b0;
    end
    feed_slot_next = feed_slot_q + 2'(buffer_full_q);
  end

  always_ff @(posedge clk) begin
    logic request;
    request = insert_active_next & ~read_count_next[4] & ~read_pending_next & (~buffer_full_next | feed_slot_next[1]);
    if (!rst_n) begin
      rd_req_q <= 1'b0;
      rd_req_copy_q <= '0;
    end else begin
      rd_req_q <= request;
      rd_req_copy_q <= {4{request}};
    end
  end

  // The copies steer the window's address choice, two banks each.
  assign rd_req = rd_req_q;
  assign rd_req_copy = rd_req_copy_q;

  // Place the tile in the window by Z order
  assign rd_rq = {sb_row_q[0], read_count_q[3], read_count_q[1], 2'b00};
  assign rd_cg = {sb_col_q[2:0], read_count_q[2], read_count_q[0], 1'b0};

  // Count the tile reads of an insert
  assign last_feed = buffer_full_q & (feed_slot_q == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_active_q <= 1'b0;
      read_count_q <= '0;
      read_pending_q <= 1'b0;
    end else begin
      insert_active_q <= insert_active_next;
      read_count_q <= read_count_next;
      read_pending_q <= read_pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (insert_accept) begin
      sb_row_q <= ins_sb_row;
      sb_col_q <= ins_sb_col;
    end
  end

  // Feed the buffered blocks in Z order, one a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_full_q <= 1'b0;
      feed_slot_q <= '0;
      feed_select_q <= {SELECT_COPIES{4'b0001}};
      buffer_tile_q <= '0;
    end else begin
      feed_slot_q <= feed_slot_next;
      feed_select_q <= {SELECT_COPIES{4'b0001 << feed_slot_next}};
      buffer_full_q <= buffer_full_next;
      if (tile_capture) begin
        buffer_tile_q <= read_count_q[3:0] - 4'd1;
      end
    end
  end

  // Gate the buffer clocks
  assign first_slot_load = tile_capture | lookup_accept;

  ibc_clock_gate u_first_slot_gate (
    .clk         (clk),
    .enable      (first_slot_load),
    .test_enable (scan_en),
    .gclk        (first_slot_clock)
  );

  ibc_clock_gate u_other_slots_gate (
    .clk         (clk),
    .enable      (tile_capture),
    .test_enable (scan_en),
    .gclk        (other_slots_clock)
  );

  // Capture a lookup block or the four blocks of a tile. Slot z holds the
  // block of Z position z, built from the bank pair that covers it.
  always_ff @(posedge first_slot_clock) begin
    first_slot_q <= tile_capture ? rd_data[511:0] : lk_block;
  end

  always_ff @(posedge other_slots_clock) begin
    other_slots_q[0] <= rd_data[1535:1024];
    other_slots_q[1] <= rd_data[1023:512];
    other_slots_q[2] <= rd_data[2047:1536];
  end

  // Mark the lookup held in the first slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_q <= 1'b0;
    end else begin
      lookup_q <= lookup_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_accept) begin
      lookup_id_q <= lk_id;
    end
  end

  // Select the block and its label
  assign stage0_valid = buffer_full_q | lookup_q;

  always_comb begin
    for (int b = 0; b < BLOCK_BITS; b++) begin
      logic [3:0] select;
      select = feed_select_q[b / (BLOCK_BITS / SELECT_COPIES)];
      stage0_block[b] = (select[0] & first_slot_q[b]) | (select[1] & other_slots_q[0][b])
                      | (select[2] & other_slots_q[1][b]) | (select[3] & other_slots_q[2][b]);
    end
  end

  always_comb begin
    if (buffer_full_q) begin
      stage0_label = {sb_col_q, buffer_tile_q[2], buffer_tile_q[0], feed_slot_q[0], sb_row_q, buffer_tile_q[3], buffer_tile_q[1], feed_slot_q[1]};
    end else begin
      stage0_label = {12'b0, lookup_id_q};
    end
  end

  // Hash each eighth of the block
  always_comb begin
    for (int k = 0; k < CHUNKS; k++) begin
      for (int b = 0; b < CRC_BITS; b++) begin
        partial_d[k][b] = ^(stage0_block[k*CHUNK_BITS +: CHUNK_BITS] & CRC_ROWS[b][k*CHUNK_BITS +: CHUNK_BITS]);
      end
    end
  end

  always_ff @(posedge clk) begin
    partial_q <= partial_d;
    stage1_label_q <= stage0_label;
    stage1_insert_q <= buffer_full_q;
  end

  // Combine the eighths
  always_comb begin
    crc_d = CRC_OFFSET;
    for (int k = 0; k < CHUNKS; k++) begin
      crc_d = crc_d ^ partial_q[k];
    end
  end

  always_ff @(posedge clk) begin
    crc_q <= crc_d;
    stage2_label_q <= stage1_label_q;
    stage2_insert_q <= stage1_insert_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= stage0_valid;
      stage2_valid_q <= stage1_valid_q;
    end
  end

  // Clear the table once the pipeline has drained
  assign pipeline_empty = ~insert_active_q & ~buffer_full_q & ~lookup_q & ~stage1_valid_q & ~stage2_valid_q;
  assign clear_write = clear_busy_q & pipeline_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy_q <= 1'b0;
      clear_count_q <= '0;
    end else begin
      if (clear) begin
        clear_busy_q <= 1'b1;
      end else if (clear_write && clear_count_q == 11'h7FF) begin
        clear_busy_q <= 1'b0;
      end

      if (clear_write) begin
        clear_count_q <= clear_count_q + 11'd1;
      end
    end
  end

  // Drive the table port
  assign table_ce = clear_write | stage2_valid_q;
  assign table_we = clear_write | (stage2_valid_q & stage2_insert_q);
  assign table_addr = clear_write ? clear_count_q : crc_q[10:0];
  assign table_wdata = clear_write ? 39'b0 : {1'b1, crc_q[30:11], stage2_label_q};

`ifdef IBC_LOW_POWER
  // Clock the table only at its accesses
  ibc_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_ce),
    .test_enable (scan_en),
    .gclk        (table_clk)
  );

  ibc_sram_2048x39 u_table (
    .clk   (table_clk),
`else
  ibc_sram_2048x39 u_table (
    .clk   (clk),
`endif
    .ce    (table_ce),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (table_wdata),
    .rdata (table_rdata)
  );

  // Compare the entry read for a lookup
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid_q <= 1'b0;
      hit_valid_q <= 1'b0;
    end else begin
      stage3_valid_q <= stage2_valid_q & ~stage2_insert_q;
      hit_valid_q <= stage3_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    stage3_check_q <= crc_q[30:11];
    stage3_id_q <= stage2_label_q[5:0];
  end

  always_ff @(posedge clk) begin
    if (stage3_valid_q) begin
      hit_q <= table_rdata[38] & (table_rdata[37:18] == stage3_check_q);
      hit_col_q <= table_rdata[17:9];
      hit_row_q <= table_rdata[8:0];
      hit_id_q <= stage3_id_q;
    end
  end

  assign hit_valid = hit_valid_q;
  assign hit = hit_q;
  assign hit_id = hit_id_q;
  assign hit_col = hit_col_q;
  assign hit_row = hit_row_q;

  assign clear_busy = clear_busy_q;
  assign idle = pipeline_empty & ~clear_busy_q & ~stage3_valid_q & ~hit_valid_q;

endmodule
