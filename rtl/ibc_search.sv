// IBC search engine

module ibc_search #(
  // A level sets its lane count by the define IBC_LANES of its design
  // file, since a design file carries defines only.
`ifdef IBC_LANES
  parameter int LANES = `IBC_LANES
`else
  parameter int LANES = 3
`endif
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [255:0] rec_data,
  input  logic         rec_first,
  input  logic         src_valid,
  output logic         src_ready,
  input  logic [255:0] src_data,
  input  logic         src_first,
  input  logic         pv_valid,
  output logic         pv_ready,
  input  logic [63:0]  pv_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [95:0]  res_data,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in,
  input  logic         ring_shift,
  input  logic         ring_load,
  output logic         ring_out,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int STRIP_COLUMNS = LANES + 7;
  localparam int COLUMN_OFFSET_BITS = (LANES == 3) ? 4 : 2;

  // Build only the group shapes that the tile read serves
  // Some tools take $fatal at elaboration as a warning, so the branch also
  // names a module that does not exist, which every tool must reject.
  if (LANES != 3 && LANES != 4) begin : g_lanes_check
    $fatal(1, "ibc_search: LANES = %0d is not built, only 3 and 4 are", LANES);
    ibc_lanes_not_built u_lanes_not_built ();
  end

  // Resets
  logic                         core_rst_n;
  logic                         ring_sync_rst_n;

  // Handshake outputs before the reset gate
  logic                         rec_ready_core;
  logic                         src_ready_core;
  logic                         pv_ready_core;
  logic                         res_valid_core;

  // Configuration
  logic                         tile_start;
  logic                         pending_due;
  logic [9:0]                   pending_cols8;
  logic [9:0]                   pending_rows8;
  logic [7:0]                   cfg_tag;
  logic [9:0]                   cfg_cols8;
  logic [9:0]                   cfg_rows8;
  logic [7:0]                   cfg_lambda;
  logic [4:0]                   cfg_pat_cols;
  logic [5:0]                   cfg_pat_rows;
  logic [6:0]                   cfg_budget;
  logic                         cfg_hash_en;
  logic [6:0]                   tile_width;

  // Hash unit
  logic                         ins_valid;
  logic                         ins_ready;
  logic [5:0]                   ins_sb_row;
  logic [5:0]                   ins_sb_col;
  logic                         hash_req;
  logic [3:0]                   hash_req_copy;
  logic                         hash_gnt;
  logic [4:0]                   hash_rq;
  logic [5:0]                   hash_cg;
  logic                         hash_data_valid;
  logic                         lk_valid;
  logic                         lk_ready;
  logic [5:0]                   lk_id;
  logic                         hit_valid;
  logic                         hit;
  logic [5:0]                   hit_id;
  logic [8:0]                   hit_col;
  logic [8:0]                   hit_row;
  logic                         hash_clear_busy;
  logic                         hash_idle;

  // Window
  logic                         search_req;
  logic                         search_pv;
  logic [3:0]                   search_pv_copy;
  logic [4:0]                   search_rq;
  logic [5:0]                   search_cg;
`ifdef IBC_LOW_POWER
  logic                         search_third_quad;
`endif
  logic                         search_gnt;
  logic                         write_req;
  logic [4:0]                   write_rq;
  logic [5:0]                   write_cg;
  logic [255:0]                 write_data;
  logic                         write_gnt;
  logic [2047:0]                read_data;
  logic                         queue_free;
  logic [11:0]                  written_count;
  logic                         reads_done;

  // Source buffer
  logic                         source_available;
  logic                         open;
  logic                         load;
  logic [5:0]                   load_block;
  logic                         load_done;
  logic [2:0]                   lookup_select;
  logic [511:0]                 lookup_source;
  logic                         source_load;
  logic [2:0]                   source_select;
  logic [511:0]                 lane_source;

  // Read pipeline
  logic [15:0]                  check_dx;
  logic [15:0]                  check_dy;
  logic [11:0]                  check_block_x;
  logic [11:0]                  check_block_y;
  logic [5:0]                   check_row;
  logic [5:0]                   check_column;
  logic                         align_enable;
  logic [3:0]                   align_row_offset;
  logic [COLUMN_OFFSET_BITS-1:0] align_column_offset;
  logic [8*STRIP_COLUMNS*8-1:0] strip;
  logic                         lane_valid;
  logic                         lane_main;
  logic [1:0]                   lane_sub;
  logic [LANES-1:0][1:0][6:0]   lane_distance_x;
  logic [1:0][6:0]              lane_distance_y;
  logic [LANES-1:0][16:0]       cost8;
  logic [LANES-1:0][13:0]       sad8;
  logic [LANES-1:0][16:0]       cost16;
  logic [LANES-1:0][15:0]       sad16;
  logic [LANES-1:0]             mask;
  logic                         result_valid;
  logic                         result_pv_read;
  logic                         result_pv;
  logic [1:0]                   result_lane;
  logic [15:0]                  result_group;
  logic [15:0]                  result_dy;
  logic [5:0]                   result_block;
  logic [11:0]                  result_superblock;
  logic                         result_last;
  logic                         pv_dequeue;
  logic                         best_free;

  // Scan chains are stitched in the layout.
  assign scan_out = 8'd0;

  // The synchronous resets act one edge after the synchronized reset falls, so
  // gate the handshake outputs with it to hold them low from the
  // domain's first reset edge.
  assign rec_ready = rec_ready_core & core_rst_n;
  assign src_ready = src_ready_core & core_rst_n;
  assign pv_ready = pv_ready_core & core_rst_n;
  assign res_valid = res_valid_core & core_rst_n;

  // Synchronize resets
  ibc_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .rst_n_out  (core_rst_n)
  );

  ibc_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n_in   (ring_rst_n),
    .rst_n_out  (ring_sync_rst_n)
  );

  // Configuration and hash
  ibc_ring u_ring (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_sync_rst_n),
    .ring_rst_n_in (ring_rst_n),
    .ring_in       (ring_in),
    .ring_shift    (ring_shift),
    .ring_load     (ring_load),
    .ring_out      (ring_out),
    .tile_start    (tile_start),
    .pending_due   (pending_due),
    .pending_cols8 (pending_cols8),
    .pending_rows8 (pending_rows8),
    .cfg_tag       (cfg_tag),
    .cfg_cols8     (cfg_cols8),
    .cfg_rows8     (cfg_rows8),
    .cfg_lambda    (cfg_lambda),
    .cfg_pat_cols  (cfg_pat_cols),
    .cfg_pat_rows  (cfg_pat_rows),
    .cfg_budget    (cfg_budget),
    .cfg_hash_en   (cfg_hash_en)
  );

  ibc_hash u_hash (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .clear         (tile_start),
    .clear_busy    (hash_clear_busy),
    .ins_valid     (ins_valid),
    .ins_ready     (ins_ready),
    .ins_sb_row    (ins_sb_row),
    .ins_sb_col    (ins_sb_col),
    .rd_req        (hash_req),
    .rd_req_copy   (hash_req_copy),
    .rd_gnt        (hash_gnt),
    .rd_rq         (hash_rq),
    .rd_cg         (hash_cg),
    .rd_data_valid (hash_data_valid),
    .rd_data       (read_data),
    .lk_valid      (lk_valid),
    .lk_ready      (lk_ready),
    .lk_block      (lookup_source),
    .lk_id         (lk_id),
    .hit_valid     (hit_valid),
    .hit           (hit),
    .hit_id        (hit_id),
    .hit_col       (hit_col),
    .hit_row       (hit_row),
    .idle          (hash_idle)
  );

  // Window and source
  ibc_window_writer u_writer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready_core),
    .rec_data      (rec_data),
    .rec_first     (rec_first),
    .tile_start    (tile_start),
    .tile_cols8    (pending_cols8),
    .tile_rows8    (pending_rows8),
    .reads_done    (reads_done),
    .queue_free    (queue_free),
    .written_count (written_count),
    .write_req     (write_req),
    .write_rq      (write_rq),
    .write_cg      (write_cg),
    .write_data    (write_data),
    .write_gnt     (write_gnt)
  );

  ibc_window u_window (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .search_req      (search_req),
    .search_pv       (search_pv),
    .search_pv_copy  (search_pv_copy),
    .search_rq       (search_rq),
    .search_cg       (search_cg),
`ifdef IBC_LOW_POWER
    .search_third_quad (search_third_quad),
`endif
    .search_gnt      (search_gnt),
    .write_req       (write_req),
    .write_rq        (write_rq),
    .write_cg        (write_cg),
    .write_data      (write_data),
    .write_gnt       (write_gnt),
    .hash_req        (hash_req),
    .hash_req_copy   (hash_req_copy),
    .hash_rq         (hash_rq),
    .hash_cg         (hash_cg),
    .hash_gnt        (hash_gnt),
    .hash_data_valid (hash_data_valid),
    .read_data       (read_data)
  );

  ibc_source_buffer u_source (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .src_valid        (src_valid),
    .src_ready        (src_ready_core),
    .src_data         (src_data),
    .source_available (source_available),
    .open             (open),
    .load             (load),
    .load_block       (load_block),
    .load_done        (load_done),
    .lane_load        (source_load),
    .lane_select      (source_select),
    .lane_source      (lane_source),
    .lookup_select    (lookup_select),
    .lookup_source    (lookup_source)
  );

  // Scheduler
  ibc_candgen #(
    .LANES (LANES)
  ) u_candgen (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .pending_due         (pending_due),
    .cfg_cols8           (cfg_cols8),
    .cfg_rows8           (cfg_rows8),
    .cfg_pat_cols        (cfg_pat_cols),
    .cfg_pat_rows        (cfg_pat_rows),
    .cfg_budget          (cfg_budget),
    .cfg_hash_en         (cfg_hash_en),
    .tile_start          (tile_start),
    .tile_width          (tile_width),
    .pv_valid            (pv_valid),
    .pv_ready            (pv_ready_core),
    .pv_data             (pv_data),
    .source_available    (source_available),
    .open                (open),
    .load                (load),
    .load_block          (load_block),
    .load_done           (load_done),
    .lookup_select       (lookup_select),
    .queue_free          (queue_free),
    .written_count       (written_count),
    .reads_done          (reads_done),
    .ins_valid           (ins_valid),
    .ins_ready           (ins_ready),
    .ins_sb_row          (ins_sb_row),
    .ins_sb_col          (ins_sb_col),
    .lk_valid            (lk_valid),
    .lk_ready            (lk_ready),
    .lk_id               (lk_id),
    .hit_valid           (hit_valid),
    .hit                 (hit),
    .hit_id              (hit_id),
    .hit_col             (hit_col),
    .hit_row             (hit_row),
    .search_req          (search_req),
    .search_pv           (search_pv),
    .search_pv_copy      (search_pv_copy),
    .search_rq           (search_rq),
    .search_cg           (search_cg),
`ifdef IBC_LOW_POWER
    .search_third_quad   (search_third_quad),
`endif
    .search_gnt          (search_gnt),
    .write_req           (write_req),
    .hash_req            (hash_req),
    .check_dx            (check_dx),
    .check_dy            (check_dy),
    .check_block_x       (check_block_x),
    .check_block_y       (check_block_y),
    .check_row           (check_row),
    .check_column        (check_column),
    .align_row_offset    (align_row_offset),
    .align_column_offset (align_column_offset),
    .align_enable        (align_enable),
    .lane_valid          (lane_valid),
    .lane_main           (lane_main),
    .lane_sub            (lane_sub),
    .lane_distance_x     (lane_distance_x),
    .lane_distance_y     (lane_distance_y),
    .source_load         (source_load),
    .source_select       (source_select),
    .result_valid        (result_valid),
    .result_pv_read      (result_pv_read),
    .result_pv           (result_pv),
    .result_lane         (result_lane),
    .result_group        (result_group),
    .result_dy           (result_dy),
    .result_block        (result_block),
    .result_superblock   (result_superblock),
    .result_last         (result_last),
    .pv_dequeue          (pv_dequeue),
    .best_free           (best_free)
  );

  // Scoring pipeline
  ibc_validity #(
    .LANES (LANES)
  ) u_validity (
    .clk          (clk),
    .in_dx        (check_dx),
    .in_dy        (check_dy),
    .in_block_x   (check_block_x),
    .in_block_y   (check_block_y),
    .in_row       (check_row),
    .in_column    (check_column),
    .tile_width   (tile_width),
    .tile_cols8   (cfg_cols8),
    .tile_rows8   (cfg_rows8),
    .mask         (mask)
  );

  ibc_align #(
    .LANES (LANES)
  ) u_align (
    .clk           (clk),
    .scan_en       (scan_en),
    .enable        (align_enable),
    .row_offset    (align_row_offset),
    .column_offset (align_column_offset),
    .read_data     (read_data),
    .strip         (strip)
  );

  // Slice each lane's reference
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [511:0] reference;

    for (genvar i = 0; i < 8; i++) begin : g_row
      assign reference[64 * i +: 64] = strip[8 * (STRIP_COLUMNS * i + l) +: 64];
    end

    ibc_sad_lane u_lane (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .in_valid        (lane_valid),
      .in_main         (lane_main),
      .in_sub          (lane_sub),
      .in_distance_x8  (lane_distance_x[l][0]),
      .in_distance_y8  (lane_distance_y[0]),
      .in_distance_x16 (lane_distance_x[l][1]),
      .in_distance_y16 (lane_distance_y[1]),
      .lambda          (cfg_lambda),
      .reference       (reference),
      .source          (lane_source),
      .cost8           (cost8[l]),
      .sad8            (sad8[l]),
      .cost16          (cost16[l]),
      .sad16           (sad16[l])
    );
  end

  ibc_result #(
    .LANES (LANES)
  ) u_result (
    .clk           (clk),
    .rst_n         (core_rst_n),
`ifdef IBC_LOW_POWER
    .scan_en       (scan_en),
`endif
    .in_valid      (result_valid),
    .in_pv_read    (result_pv_read),
    .in_pv         (result_pv),
    .in_lane       (result_lane),
    .in_group      (result_group),
    .in_dy         (result_dy),
    .in_block      (result_block),
    .in_superblock (result_superblock),
    .in_last       (result_last),
    .in_mask       (mask),
    .in_cost8      (cost8),
    .in_sad8       (sad8),
    .in_cost16     (cost16),
    .in_sad16      (sad16),
    .tag           (cfg_tag),
    .res_valid     (res_valid_core),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .pv_dequeue    (pv_dequeue),
    .best_free     (best_free)
  );

endmodule
