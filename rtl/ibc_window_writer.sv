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

  // Accepted beat, counted at the next edge
  logic                taken_q;
  logic                first_q;
  logic                ready_next;
  logic                first_allowed;
  logic                pop;

  // Tile geometry queue, in superblocks
  logic [1:0]          queue_count_q;
  logic                queue_head_q;
  logic [1:0][6:0]     queue_width_q;
  logic [1:0][6:0]     queue_height_q;
  logic                active_q;
  logic [1:0]          queue_count;
  logic                queue_head;
  logic                active;

  // Position of the next beat
  logic [6:0]          beat_q;
  logic [5:0]          column_q;
  logic [5:0]          row_q;
  logic                expect_first_q;
  logic [4:0]          credit_q;
  logic                beat_last;
  logic                column_last;
  logic                row_last;
  logic [6:0]          next_beat;
  logic [5:0]          next_column;
  logic [5:0]          next_row;
  logic                next_expect_first;
  logic [6:0]          beat;
  logic [4:0]          credit;
  logic                expect_first;

  // Beat waiting for its write
  logic                full_q;
  logic                write_req_q;
  logic                queue_free_q;
  logic [4:0]          write_rq_q;
  logic [5:0]          write_cg_q;
  logic                last_beat_q;
  logic                last_beat;
  logic [11:0]         count_q;
  logic                count_carry_q;
  logic [11:0]         count;
  logic [11:0]         count_next;
  logic                carry_next;
  logic [11:0]         written_q;
  logic                data_clk;

  // Take the beat
  // rec_valid and rec_first arrive late in the cycle, so they only reach the
  // ready and the beat registers here. The rest of the state counts the beat
  // at the next edge, and until then its readers below see it through taken_q.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_ready <= 1'b0;
      taken_q <= 1'b0;
      write_req_q <= 1'b0;
    end else begin
      rec_ready <= ~(rec_valid & rec_ready) & ready_next;
      taken_q <= rec_valid & rec_ready;
      write_req_q <= (rec_valid & rec_ready) | ((full_q | taken_q) & ~write_gnt);
    end
  end

  always_ff @(posedge clk) begin
    first_q <= rec_first;
  end

  // The buffer is free at every edge at which rec_ready is high, so the data
  // register loads then, whether a beat comes or not.
  ibc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (rec_ready),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data <= rec_data;
  end

  // See the state with the taken beat counted
  assign pop = taken_q & first_q & active_q;
  assign queue_count = queue_count_q - 2'(pop);
  assign queue_head = queue_head_q ^ pop;
  assign active = active_q | (taken_q & first_q);

  assign beat_last = beat_q == 7'd127;
  assign column_last = 7'(column_q) + 7'd1 == queue_width_q[queue_head_q];
  assign row_last = 7'(row_q) + 7'd1 == queue_height_q[queue_head_q];
  assign next_beat = beat_q + 7'd1;
  assign next_column = (beat_last && column_last) ? 6'd0 : (beat_last ? column_q + 6'd1 : column_q);
  assign next_row = (beat_last && column_last) ? (row_last ? 6'd0 : row_q + 6'd1) : row_q;
  assign next_expect_first = beat_last & column_last & row_last;

  assign beat = taken_q ? next_beat : beat_q;
  assign expect_first = taken_q ? next_expect_first : expect_first_q;
  assign credit = credit_q - 5'(taken_q && beat_q == 7'd0);
  assign last_beat = taken_q ? beat_last : last_beat_q;
  assign count = (taken_q && first_q) ? 12'd0 : count_q;

  // Wait for the tile start
  assign first_allowed = active ? (queue_count == 2'd2) : (queue_count != 2'd0);

  assign ready_next = (~(full_q | taken_q) | write_gnt) & ((beat != 7'd0) | (credit != 5'd0))
                    & (~expect_first | first_allowed);

  // Push and pop the queue
  // A tile starts only with a free entry, and a pop comes only with both entries
  // full, so a push goes to the entry behind the head.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count_q <= 2'd0;
      queue_head_q <= 1'b0;
      active_q <= 1'b0;
      queue_free_q <= 1'b1;
    end else begin
      queue_count_q <= queue_count + 2'(tile_start);
      queue_head_q <= queue_head;
      active_q <= active;
      queue_free_q <= queue_count + 2'(tile_start) != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_width_q <= '0;
      queue_height_q <= '0;
    end else if (tile_start) begin
      queue_width_q[queue_head ^ queue_count[0]] <= 7'((11'(tile_cols8) + 11'd7) >> 3);
      queue_height_q[queue_head ^ queue_count[0]] <= 7'((11'(tile_rows8) + 11'd7) >> 3);
    end
  end

  // A pop of the taken beat frees an entry before the registered figure shows it.
  assign queue_free = queue_free_q | pop;

  // Advance position and credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q <= 7'd0;
      column_q <= 6'd0;
      row_q <= 6'd0;
      expect_first_q <= 1'b1;
      credit_q <= 5'd1;
    end else begin
      credit_q <= credit + 5'(reads_done);
      if (taken_q) begin
        beat_q <= next_beat;
        column_q <= next_column;
        row_q <= next_row;
        expect_first_q <= next_expect_first;
      end
    end
  end

  // Hold the beat until granted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_q <= 1'b0;
    end else begin
      full_q <= (full_q | taken_q) & ~write_gnt;
    end
  end

  always_ff @(posedge clk) begin
    if (taken_q) begin
      write_rq_q <= {row_q[0], beat_q[6:3]};
      write_cg_q <= {column_q[2:0], beat_q[2:0]};
      last_beat_q <= beat_last;
    end
  end

  assign write_req = write_req_q;
  assign write_rq = taken_q ? {row_q[0], beat_q[6:3]} : write_rq_q;
  assign write_cg = taken_q ? {column_q[2:0], beat_q[2:0]} : write_cg_q;

  // Count written superblocks
  // The carry into the upper half lands one edge late, so a reader may see
  // the count one short for a cycle. The count only opens superblocks, which
  // then wait a cycle more.
  always_comb begin
    logic [6:0] low;
    low = {1'b0, count[5:0]} + 7'(write_gnt && last_beat);
    carry_next = low[6];
    count_next = {count[11:6] + 6'(count_carry_q && !(taken_q && first_q)), low[5:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 12'd0;
      count_carry_q <= 1'b0;
    end else begin
      count_q <= count_next;
      count_carry_q <= carry_next;
    end
  end

  // Report the count only while the search is on the writer's tile. The writer
  // may still be finishing the tile before. The report is registered from the
  // state it counts, and a taken first beat clears it at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_q <= 12'd0;
    end else begin
      written_q <= (active && queue_count + 2'(tile_start) == 2'd1) ? count_next : 12'd0;
    end
  end

  assign written_count = (taken_q && first_q) ? 12'd0 : written_q;

endmodule
