// Source buffer

module ibc_source_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         src_valid,
  output logic         src_ready,
  input  logic [255:0] src_data,
  output logic         source_available,
  input  logic         open,
  input  logic         load,
  input  logic [5:0]   load_block,
  output logic         load_done,
  input  logic         lane_load,
  input  logic [2:0]   lane_select,
  output logic [511:0] lane_source,
  input  logic [2:0]   lookup_select,
  output logic [511:0] lookup_source
);

  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_FULL = 2'd1;
  localparam logic [1:0] SLOT_OPEN = 2'd2;

  logic               accept;
  logic               write_now;
  logic               load_now;
  logic               writable_next;
  logic [7:0]         load_addr;

  // Superblock slots
  logic [1:0][1:0]    slot_state_q;
  logic               write_slot_q;
  logic               open_slot_q;
  logic               load_slot_q;
  logic [6:0]         write_beat_q;
  logic [5:0]         load_count_q;

  // Port register
  logic               port_valid_q;
  logic [255:0]       port_data_q;
  logic               port_clk;

  // Second word of a PV load
  logic               load_second_q;
  logic [7:0]         load_second_addr_q;
  logic [2:0]         load_target_q;

  // Macro pins and read tracking
  logic               sram_ce_q;
  logic               sram_we_q;
  logic [7:0]         sram_addr_q;
  logic [255:0]       sram_rdata;
`ifdef IBC_LOW_POWER
  logic               sram_clk;
`endif
  logic [1:0]         issued_word_q;
  logic [1:0]         sampled_word_q;
  logic [2:0]         issued_target_q;
  logic [2:0]         sampled_target_q;

  // Store word 2s+h holds rows 4h to 4h+3 of entry s, and entry s holds the
  // 8x8 block whose index ends in s.
  logic [15:0][255:0] store_word;
  logic [15:0]        store_enable;
  logic [15:0]        store_clk;

  // Lanes' source block
  logic               lane_bypass;
  logic               lane_clk;

  assign accept = src_valid & src_ready;
  assign load_now = load | load_second_q;
  assign write_now = port_valid_q & ~load_now;

  // Address the block's first word
  assign load_addr = {load_slot_q, load_block[5], load_block[3], load_block[1], 1'b0,
                      load_block[4], load_block[2], load_block[0]};

  // Check the next beat's slot
  always_comb begin
    if (write_now && write_beat_q == 7'd127) begin
      writable_next = slot_state_q[~write_slot_q] == SLOT_FREE;
    end else begin
      writable_next = slot_state_q[write_slot_q] == SLOT_FREE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      src_ready <= 1'b0;
      port_valid_q <= 1'b0;
    end else begin
      src_ready <= ~accept & (~port_valid_q | write_now) & writable_next;
      if (accept) begin
        port_valid_q <= 1'b1;
      end else if (write_now) begin
        port_valid_q <= 1'b0;
      end
    end
  end

  // The macro samples the data in the cycle after the write address, and the
  // port register changes no earlier than that edge.
  ibc_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data_q <= src_data;
  end

  // Sequence slots through free, full and open
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_state_q <= {SLOT_FREE, SLOT_FREE};
      write_slot_q <= 1'b0;
      open_slot_q <= 1'b0;
      load_slot_q <= 1'b0;
      write_beat_q <= 7'd0;
      load_count_q <= 6'd0;
    end else begin
      if (write_now) begin
        write_beat_q <= write_beat_q + 7'd1;
        if (write_beat_q == 7'd127) begin
          slot_state_q[write_slot_q] <= SLOT_FULL;
          write_slot_q <= ~write_slot_q;
        end
      end
      if (open) begin
        slot_state_q[open_slot_q] <= SLOT_OPEN;
        open_slot_q <= ~open_slot_q;
      end
      if (load_second_q) begin
        load_count_q <= load_count_q + 6'd1;
        if (load_count_q == 6'd63) begin
          slot_state_q[load_slot_q] <= SLOT_FREE;
          load_slot_q <= ~load_slot_q;
        end
      end
    end
  end

  assign source_available = slot_state_q[open_slot_q] == SLOT_FULL;

  // Issue PV loads before writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_second_q <= 1'b0;
      sram_ce_q <= 1'b0;
      sram_we_q <= 1'b0;
      issued_word_q <= 2'b00;
      sampled_word_q <= 2'b00;
      load_done <= 1'b0;
    end else begin
      load_second_q <= load;
      sram_ce_q <= load_now | write_now;
      sram_we_q <= write_now;
      issued_word_q <= {load_second_q, load};
      sampled_word_q <= issued_word_q;
      load_done <= sampled_word_q[1];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      load_second_addr_q <= load_addr | 8'd8;
    end
    if (load) begin
      sram_addr_q <= load_addr;
    end else if (load_second_q) begin
      sram_addr_q <= load_second_addr_q;
    end else if (write_now) begin
      sram_addr_q <= {write_slot_q, write_beat_q};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_target_q <= 3'd0;
      issued_target_q <= 3'd0;
      sampled_target_q <= 3'd0;
    end else begin
      if (load) begin
        load_target_q <= load_block[2:0];
      end
      issued_target_q <= load ? load_block[2:0] : load_target_q;
      sampled_target_q <= issued_target_q;
    end
  end

`ifdef IBC_LOW_POWER
  // Clock the macro only at its accesses
  ibc_clock_gate u_sram_gate (
    .clk         (clk),
    .enable      (sram_ce_q),
    .test_enable (scan_en),
    .gclk        (sram_clk)
  );

  ibc_sram_256x256 u_sram (
    .clk   (sram_clk),
`else
  ibc_sram_256x256 u_sram (
    .clk   (clk),
`endif
    .ce    (sram_ce_q),
    .we    (sram_we_q),
    .addr  (sram_addr_q),
    .wdata (port_data_q),
    .rdata (sram_rdata)
  );

  // Capture loaded words
  for (genvar w = 0; w < 16; w++) begin : g_store
    assign store_enable[w] = sampled_word_q[w % 2] & (sampled_target_q == 3'(w / 2));

    ibc_clock_gate u_gate (
      .clk         (clk),
      .enable      (store_enable[w]),
      .test_enable (scan_en),
      .gclk        (store_clk[w])
    );

    logic [255:0] word_q;

    always_ff @(posedge store_clk[w]) begin
      word_q <= sram_rdata;
    end

    assign store_word[w] = word_q;
  end

  // Register the lanes' source block
  // The second word of a PV load reaches the store at the same edge, so it is
  // taken from the macro output instead.
  assign lane_bypass = sampled_word_q[1] & (sampled_target_q == lane_select);

  ibc_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_load),
    .test_enable (scan_en),
    .gclk        (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_source <= {lane_bypass ? sram_rdata : store_word[2 * lane_select + 1], store_word[2 * lane_select]};
  end

  assign lookup_source = {store_word[2 * lookup_select + 1], store_word[2 * lookup_select]};

endmodule
