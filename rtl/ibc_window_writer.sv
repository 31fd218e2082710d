// Window writer

module ibc_window_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [255:0] rec_data,
  input  logic         rec_first,
  input  logic         tile_start,
  input  logic [9:0]   tile_cols8,
  input  logic [9:0]   tile_rows8,
  input  logic         reads_done,
  output logic         queue_free,
  output logic [11:0]  written_count,
  output logic         write_req,
  output logic [4:0]   write_rq,
  output logic [5:0]   write_cg,
  output logic [255:0] write_data,
  input  logic         write_gnt
);

  logic                accept;
  logic                pop;
  logic                ready_next;
  logic                first_allowed;
  logic [6:0]          head_width;
  logic [6:0]          head_height;

  // Tile geometry queue
  logic [1:0]          queue_count_q;
  logic [1:0][9:0]     queue_cols8_q;
  logic [1:0][9:0]     queue_rows8_q;
  logic                active_q;

  // Position of the next beat
  logic [6:0]          beat_q;
  logic [5:0]          column_q;
  logic [5:0]          row_q;
  logic                expect_first_q;
  logic [4:0]          credit_q;

  // Beat waiting for its write
  logic                full_q;
  logic                last_beat_q;
  logic [11:0]         count_q;
  logic                data_clk;

  assign accept = rec_valid & rec_ready;
  assign pop = accept & rec_first & active_q;

  assign head_width = 7'((11'(queue_cols8_q[0]) + 11'd7) >> 3);
  assign head_height = 7'((11'(queue_rows8_q[0]) + 11'd7) >> 3);

  // Wait for the tile start
  assign first_allowed = active_q ? (queue_count_q == 2'd2) : (queue_count_q != 2'd0);

  assign ready_next = ~accept & (~full_q | write_gnt) & ((beat_q != 7'd0) | (credit_q != 5'd0))
                    & (~expect_first_q | first_allowed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_ready <= 1'b0;
    end else begin
      rec_ready <= ready_next;
    end
  end

  // Push and pop the queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count_q <= 2'd0;
      active_q <= 1'b0;
    end else begin
      queue_count_q <= queue_count_q + 2'(tile_start) - 2'(pop);
      if (accept && rec_first) begin
        active_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_cols8_q <= '0;
      queue_rows8_q <= '0;
    end else begin
      if (pop) begin
        queue_cols8_q[0] <= queue_cols8_q[1];
        queue_rows8_q[0] <= queue_rows8_q[1];
      end
      if (tile_start) begin
        if (queue_count_q == 2'd0 || (queue_count_q == 2'd1 && pop)) begin
          queue_cols8_q[0] <= tile_cols8;
          queue_rows8_q[0] <= tile_rows8;
        end else begin
          queue_cols8_q[1] <= tile_cols8;
          queue_rows8_q[1] <= tile_rows8;
        end
      end
    end
  end

  assign queue_free = queue_count_q != 2'd2;

  // Advance position and credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q <= 7'd0;
      column_q <= 6'd0;
      row_q <= 6'd0;
      expect_first_q <= 1'b1;
      credit_q <= 5'd1;
    end else begin
      credit_q <= credit_q + 5'(reads_done) - 5'(accept && beat_q == 7'd0);
      if (accept) begin
        expect_first_q <= 1'b0;
        beat_q <= beat_q + 7'd1;
        if (beat_q == 7'd127) begin
          if (7'(column_q) + 7'd1 == head_width) begin
            column_q <= 6'd0;
            if (7'(row_q) + 7'd1 == head_height) begin
              row_q <= 6'd0;
              expect_first_q <= 1'b1;
            end else begin
              row_q <= row_q + 6'd1;
            end
          end else begin
            column_q <= column_q + 6'd1;
          end
        end
      end
    end
  end

  // Hold the beat until granted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_q <= 1'b0;
    end else if (accept) begin
      full_q <= 1'b1;
    end else if (write_gnt) begin
      full_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      write_rq <= {row_q[0], beat_q[6:3]};
      write_cg <= {column_q[2:0], beat_q[2:0]};
      last_beat_q <= beat_q == 7'd127;
    end
  end

  ibc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data <= rec_data;
  end

  assign write_req = full_q;

  // Count written superblocks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 12'd0;
    end else if (accept && rec_first) begin
      count_q <= 12'd0;
    end else if (write_gnt && last_beat_q) begin
      count_q <= count_q + 12'd1;
    end
  end

  // Report the count only while the search is on the writer's tile. The writer
  // may still be finishing the tile before.
  assign written_count = (active_q && queue_count_q == 2'd1) ? count_q : 12'd0;

endmodule
