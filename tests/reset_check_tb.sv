// Four-state reset testbench

`timescale 1ns / 1ps

module reset_check_tb;

  localparam real CORE_PERIOD_NS = 1.0;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 0.37;
  localparam real RING_LATE_NS = 100.0;

  // Shortest reset of each domain, in cycles of its own clock
  localparam int RESET_CYCLES = 4;

  // One superblock of traffic and its result messages
  localparam int BEATS = 128;
  localparam int PV_BEATS = 64;
  localparam int PV_COSTS = 2 * PV_BEATS;
  localparam int BEST8 = 64;
  localparam int BEST16 = 16;
  localparam int MESSAGES = PV_COSTS + BEST8 + BEST16;
  localparam int TAIL_CYCLES = 200;

  // Ports
  // Data, first flags and ring_in stay unknown while nothing qualifies them.
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         rec_valid = 1'b0;
  logic         rec_ready;
  logic [255:0] rec_data = 'x;
  logic         rec_first = 1'bx;
  logic         src_valid = 1'b0;
  logic         src_ready;
  logic [255:0] src_data = 'x;
  logic         src_first = 1'bx;
  logic         pv_valid = 1'b0;
  logic         pv_ready;
  logic [63:0]  pv_data = 'x;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic [95:0]  res_data;
  logic         ring_in = 1'bx;
  logic         ring_shift = 1'b0;
  logic         ring_load = 1'b0;
  logic         ring_out;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 'x;
  logic [7:0]   scan_out;

  ibc_search dut (.*);

  // Clocks
  always #(CORE_PERIOD_NS / 2) clk = ~clk;

  // Keep ring_clk stopped past the core's release in the late power-up
  initial begin
    automatic string order = "split";
    void'($value$plusargs("power_up=%s", order));
    #((order == "late") ? RING_LATE_NS + RING_PHASE_NS : RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  // Control outputs of each domain
  wire [10:0] core_outputs = {scan_out[6:0], res_valid, pv_ready, src_ready, rec_ready};
  wire [1:0]  ring_outputs = {scan_out[7], ring_out};
  string core_names [11] = '{"rec_ready", "src_ready", "pv_ready", "res_valid", "scan_out[0]", "scan_out[1]",
                             "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]"};
  string ring_names [2] = '{"ring_out", "scan_out[7]"};

  // A domain is in reset from the second rising edge with its reset low to
  // the second with it high. Outputs are free only before its first reset.
  typedef enum {UNSET, IN_RESET, RUNNING} state_t;
  state_t core_state = UNSET;
  state_t ring_state = UNSET;
  int core_low_edges;
  int core_high_edges;
  int ring_low_edges;
  int ring_high_edges;
  int core_samples [state_t];
  int ring_samples [state_t];
  bit core_unknown_at_start;
  bit ring_unknown_at_start;
  int errors;
  int failures;

  // Count an error and show the first few
  function automatic void fail(string message);
    errors++;
    failures++;
    if (failures <= 20) $display("reset_check: %0t ps, %s", $time, message);
  endfunction

  // Follow the reset of a domain at its rising edge
  function automatic void follow(logic reset_n, ref int low_edges, ref int high_edges, ref state_t state);
    if (reset_n === 1'b0) begin
      low_edges++;
      high_edges = 0;
      if (low_edges == 2) state = IN_RESET;
    end else begin
      high_edges++;
      low_edges = 0;
      if (high_edges == 2 && state == IN_RESET) state = RUNNING;
    end
  endfunction

  always @(posedge clk) follow(rst_n, core_low_edges, core_high_edges, core_state);
  always @(posedge ring_clk) follow(ring_rst_n, ring_low_edges, ring_high_edges, ring_state);

  // Check the outputs of a domain
  // Each output is reported when it first goes wrong and counted after that.
  int bad_samples [string];

  function automatic void check(string domain, state_t state, logic [10:0] values, string names []);
    foreach (names[i]) begin
      if (state == IN_RESET && values[i] !== 1'b0 || state == RUNNING && $isunknown(values[i])) begin
        errors++;
        if (!bad_samples.exists(names[i]))
          $display("reset_check: %0t ps, %s %s: %s is %b, first bad sample", $time, domain,
                   state == IN_RESET ? "in reset" : "running", names[i], values[i]);
        bad_samples[names[i]]++;
      end
    end
  endfunction

  // Traffic of the current step
  bit          sending;
  bit          listening;
  logic [7:0]  step_tag;
  int          rec_accepted;
  int          src_accepted;
  int          pv_accepted;
  int          kind_count [4];
  bit          rec_take;
  bit          src_take;
  bit          pv_take;

  // Sample between the rising edges
  // A beat offered here goes at the next rising edge, since valid and ready
  // hold until then.
  always @(negedge clk) begin
    if (core_state != UNSET) check("core", core_state, 11'(core_outputs), core_names);
    else if ($isunknown(core_outputs)) core_unknown_at_start = 1'b1;
    core_samples[core_state]++;

    if (rec_valid && $isunknown({rec_first, rec_data}) || src_valid && $isunknown({src_first, src_data})
        || pv_valid && $isunknown(pv_data))
      fail("the testbench offered a beat with unknown bits");
    rec_take = rec_valid && rec_ready === 1'b1;
    src_take = src_valid && src_ready === 1'b1;
    pv_take = pv_valid && pv_ready === 1'b1;

    if (core_state == RUNNING && res_valid === 1'b1) take_message(res_data);
  end

  always @(negedge ring_clk) begin
    if (ring_state != UNSET) check("ring", ring_state, 11'(ring_outputs), ring_names);
    else if ($isunknown(ring_outputs)) ring_unknown_at_start = 1'b1;
    ring_samples[ring_state]++;
  end

  // Count a result message and check its tag and superblock
  function automatic void take_message(logic [95:0] message);
    if (!listening) begin
      fail("result message outside the traffic of a step");
      return;
    end
    if ($isunknown(message)) begin
      fail($sformatf("res_data is %h with res_valid high", message));
      return;
    end
    kind_count[message[95:94]]++;
    if (message[91:84] != step_tag || message[83:72] != 0)
      fail($sformatf("message of tag %h superblock %0d, expected tag %h superblock 0", message[91:84],
                     message[83:72], step_tag));
  endfunction

  // Known content of the beats
  function automatic logic [255:0] window_word(int beat, int seed);
    logic [255:0] word;
    for (int i = 0; i < 32; i++) word[8 * i +: 8] = 8'((beat * 29 + i * 7 + seed) ^ (i * beat));
    return word;
  endfunction

  function automatic logic [63:0] pv_beat(int block);
    logic [15:0] dx = -16'(8 * (block % 8) + 8);
    logic [15:0] dy = -16'(8 * (block / 8));
    return {dy, 16'(dx + 3), dy, dx};
  endfunction

  // Offer the next beats after each rising edge
  always @(posedge clk) begin
    #(0.2 * CORE_PERIOD_NS);
    rec_accepted += rec_take;
    src_accepted += src_take;
    pv_accepted += pv_take;
    rec_take = 1'b0;
    src_take = 1'b0;
    pv_take = 1'b0;

    rec_valid = sending && rec_accepted < BEATS;
    rec_first = rec_valid ? rec_accepted == 0 : 1'bx;
    rec_data = rec_valid ? window_word(rec_accepted, 11) : 'x;
    src_valid = sending && src_accepted < BEATS;
    src_first = src_valid ? src_accepted == 0 : 1'bx;
    src_data = src_valid ? window_word(src_accepted, 5) : 'x;
    pv_valid = sending && pv_accepted < PV_BEATS;
    pv_data = pv_valid ? pv_beat(pv_accepted) : 'x;
  end

  // Configuration of a one-superblock tile at the smallest budget
  function automatic logic [63:0] config_word(logic [7:0] tag);
    logic [63:0] word = '0;
    word[7:0] = tag;
    word[17:8] = 10'd8;
    word[27:18] = 10'd8;
    word[35:28] = 8'd4;
    word[40:36] = 5'd1;
    word[46:41] = 6'd1;
    word[53:47] = 7'd8;
    word[54] = 1'b1;
    return word;
  endfunction

  // Shift a word into the ring and collect the word that comes out
  task automatic shift_word(logic [63:0] word, output logic [63:0] shifted_out);
    for (int i = 0; i < 64; i++) begin
      @(negedge ring_clk);
      shifted_out[i] = ring_out;
      ring_in = word[i];
      ring_shift = 1'b1;
      if ($isunknown(ring_in)) fail("the testbench shifted an unknown bit into the ring");
    end
    @(negedge ring_clk);
    ring_in = 1'bx;
    ring_shift = 1'b0;
  endtask

  task automatic load_word();
    ring_load = 1'b1;
    @(negedge ring_clk);
    ring_load = 1'b0;
  endtask

  // Load the update that is due and check the status word on the way
  // A first word with a tag that is neither 0 nor due is discarded, and its
  // load puts the status word into the ring register.
  task automatic configure(logic [7:0] taken);
    logic [7:0] poll_tag = taken + 8'h80;
    logic [63:0] status;
    if (poll_tag == 0) poll_tag = 8'd1;
    wait (core_state == RUNNING && ring_state == RUNNING);
    shift_word(config_word(poll_tag), status);
    load_word();
    shift_word(config_word(8'(taken + 1)), status);
    if (status !== {55'd0, 1'b0, taken})
      fail($sformatf("status word %h, expected taken tag %h and busy low", status, taken));
    load_word();
    $display("reset_check: loaded tag %h at %0t ps, status showed taken %h", 8'(taken + 1), $time, status[7:0]);
  endtask

  // Send one superblock on all three streams and wait for its results
  task automatic send_superblock(string step, logic [7:0] tag, int max_cycles);
    int waited;
    int messages;
    step_tag = tag;
    rec_accepted = 0;
    src_accepted = 0;
    pv_accepted = 0;
    kind_count = '{default: 0};
    sending = 1'b1;
    listening = 1'b1;
    do begin
      @(posedge clk);
      waited++;
      messages = kind_count.sum();
    end while ((rec_accepted < BEATS || src_accepted < BEATS || pv_accepted < PV_BEATS || messages < MESSAGES)
               && waited < max_cycles);
    sending = 1'b0;
    repeat (TAIL_CYCLES) @(posedge clk);
    listening = 1'b0;
    messages = kind_count.sum();

    $display("reset_check: %s: accepted %0d rec, %0d src and %0d PV beats, %0d messages (%0d PV costs, %0d best 8x8, %0d best 16x16) in %0d cycles",
             step, rec_accepted, src_accepted, pv_accepted, messages, kind_count[0], kind_count[1], kind_count[2],
             waited);
    if (rec_accepted != BEATS || src_accepted != BEATS || pv_accepted != PV_BEATS)
      fail($sformatf("%s: not every beat was accepted within %0d cycles", step, max_cycles));
    if (kind_count[0] != PV_COSTS || kind_count[1] != BEST8 || kind_count[2] != BEST16 || kind_count[3] != 0)
      fail($sformatf("%s: expected %0d PV costs, %0d best 8x8 and %0d best 16x16 messages", step, PV_COSTS, BEST8,
                     BEST16));
    $display("reset_check: %s done at %0t ps, core %s, ring %s, %0d errors", step, $time, core_state.name(),
             ring_state.name(), errors);
  endtask

  // Hold a reset low for exactly its minimum, switched off the clock edges
  task automatic pulse_core_reset();
    @(posedge clk);
    #(0.3 * CORE_PERIOD_NS) rst_n = 1'b0;
    #(RESET_CYCLES * CORE_PERIOD_NS) rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset();
    @(posedge ring_clk);
    #(0.3 * RING_PERIOD_NS) ring_rst_n = 1'b0;
    #(RESET_CYCLES * RING_PERIOD_NS) ring_rst_n = 1'b1;
  endtask

  // Configure and run a tile after a reset
  task automatic run_tile(string step, ref logic [7:0] taken, input int max_cycles);
    configure(taken);
    send_superblock(step, 8'(taken + 1), max_cycles);
    taken++;
  endtask

  initial begin
    automatic int cycles = 10000;
    automatic string power_up = "split";
    automatic bit power_up_only = $test$plusargs("power_up_only");
    automatic logic [7:0] taken = 8'hFF;
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("power_up=%s", power_up));
    $display("reset_check: resets held %0d cycles of each clock, power-up %s, at most %0d core cycles of traffic a step",
             RESET_CYCLES, power_up, cycles);

    // Start from unknown state with both resets low
    case (power_up)
      // Release each at its own minimum, the core first
      "split": begin
        fork
          #(RESET_CYCLES * CORE_PERIOD_NS) rst_n = 1'b1;
          #(RESET_CYCLES * RING_PERIOD_NS) ring_rst_n = 1'b1;
        join
      end
      // Release the core before ring_clk runs, the ring after its minimum
      "late": begin
        fork
          #(RESET_CYCLES * CORE_PERIOD_NS) rst_n = 1'b1;
          #(RING_LATE_NS + RING_PHASE_NS + RESET_CYCLES * RING_PERIOD_NS) ring_rst_n = 1'b1;
        join
      end
      // Release both together at the minimum of the ring
      "joint": begin
        #(RESET_CYCLES * RING_PERIOD_NS);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
      end
      default: begin
        fail($sformatf("unknown power-up order %s", power_up));
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
      end
    endcase
    run_tile("power-up reset", taken, cycles);

    if (!power_up_only) begin
      // Reset the core alone, then the ring alone
      pulse_core_reset();
      taken = 8'hFF;
      run_tile("core reset", taken, cycles);
      pulse_ring_reset();
      run_tile("ring reset", taken, cycles);

      // Reset both, the ring first and the core while the ring is in reset
      fork
        pulse_ring_reset();
        begin
          repeat (2) @(posedge ring_clk);
          pulse_core_reset();
        end
      join
      taken = 8'hFF;
      run_tile("overlapping resets", taken, cycles);
    end

    // Check that the run passed through reset from an unknown start
    $display("reset_check: core sampled %0d times in reset and %0d running, ring %0d in reset and %0d running",
             core_samples[IN_RESET], core_samples[RUNNING], ring_samples[IN_RESET], ring_samples[RUNNING]);
    $display("reset_check: outputs unknown before the first reset: core %s, ring %s",
             core_unknown_at_start ? "yes" : "no", ring_unknown_at_start ? "yes" : "no");
    if (!core_unknown_at_start || !ring_unknown_at_start)
      fail("the outputs were known before any reset, so the start was not unknown");
    if (core_samples[IN_RESET] < RESET_CYCLES || ring_samples[IN_RESET] < RESET_CYCLES
        || !power_up_only && (core_samples[IN_RESET] < 3 * RESET_CYCLES || ring_samples[IN_RESET] < 3 * RESET_CYCLES))
      fail("too few samples in reset, the domains did not pass through reset as expected");
    foreach (bad_samples[name])
      $display("reset_check: %s wrong at %0d samples", name, bad_samples[name]);

    if (errors) begin
      $error("reset_check: %0d errors", errors);
      $display("RESET FAIL");
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
