// Four-state reset testbench

`timescale 1ns / 1ps

module reset_check_tb;

  localparam real CORE_PERIOD_NS = 1.0;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 0.37;

  // Four cycles of the shortest reset and two of the synchronizer
  localparam int RESET_CYCLES = 4 + 2;

  // Ports
  // Data and first flags stay unknown, since no valid qualifies them.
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

  initial begin
    #(RING_PHASE_NS);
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
  function automatic void check(string domain, state_t state, logic [10:0] values, string names []);
    foreach (names[i]) begin
      if (state == IN_RESET && values[i] !== 1'b0 || state == RUNNING && $isunknown(values[i])) begin
        errors++;
        if (errors <= 10)
          $display("reset_check: %0t ps, %s %s: %s is %b", $time, domain,
                   state == IN_RESET ? "in reset" : "running", names[i], values[i]);
      end
    end
  endfunction

  // Sample between the rising edges
  always @(negedge clk) begin
    if (core_state != UNSET) check("core", core_state, 11'(core_outputs), core_names);
    else if ($isunknown(core_outputs)) core_unknown_at_start = 1'b1;
    core_samples[core_state]++;
  end

  always @(negedge ring_clk) begin
    if (ring_state != UNSET) check("ring", ring_state, 11'(ring_outputs), ring_names);
    else if ($isunknown(ring_outputs)) ring_unknown_at_start = 1'b1;
    ring_samples[ring_state]++;
  end

  // Hold a reset low for the minimum, switched off the clock edges
  task automatic pulse_core_reset();
    #(0.3 * CORE_PERIOD_NS) rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(0.3 * CORE_PERIOD_NS) rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset();
    #(0.3 * RING_PERIOD_NS) ring_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge ring_clk);
    #(0.3 * RING_PERIOD_NS) ring_rst_n = 1'b1;
  endtask

  // Run for some core cycles and report the states seen
  task automatic run(string step, int cycles);
    repeat (cycles) @(posedge clk);
    $display("reset_check: %s done at %0t ps, core %s, ring %s, %0d errors", step, $time, core_state.name(),
             ring_state.name(), errors);
  endtask

  initial begin
    automatic int cycles = 2000;
    void'($value$plusargs("cycles=%d", cycles));
    $display("reset_check: resets held %0d cycles of each clock, %0d core cycles after each step", RESET_CYCLES,
             cycles);

    // Start from unknown state with both resets low
    fork
      pulse_core_reset();
      pulse_ring_reset();
    join
    run("power-up reset", cycles);

    // Reset the core alone, then the ring alone
    pulse_core_reset();
    run("core reset", cycles);
    pulse_ring_reset();
    run("ring reset", cycles);

    // Reset both, the ring first and the core while the ring is in reset
    fork
      pulse_ring_reset();
      begin
        repeat (2) @(posedge ring_clk);
        pulse_core_reset();
      end
    join
    run("overlapping resets", cycles);

    $display("reset_check: core sampled %0d times in reset and %0d running, ring %0d in reset and %0d running",
             core_samples[IN_RESET], core_samples[RUNNING], ring_samples[IN_RESET], ring_samples[RUNNING]);
    $display("reset_check: outputs unknown before the first reset: core %s, ring %s",
             core_unknown_at_start ? "yes" : "no", ring_unknown_at_start ? "yes" : "no");
    if (!core_unknown_at_start || !ring_unknown_at_start) begin
      errors++;
      $display("reset_check: the outputs were known before any reset, so the start was not unknown");
    end
    if (core_samples[IN_RESET] < 3 * (RESET_CYCLES - 1) || ring_samples[IN_RESET] < 3 * (RESET_CYCLES - 1)
        || core_samples[RUNNING] < 3 * cycles || ring_samples[RUNNING] < cycles / 5) begin
      errors++;
      $display("reset_check: too few samples, the domains did not pass through reset as expected");
    end

    if (errors) begin
      $error("reset_check: %0d errors", errors);
      $display("RESET FAIL");
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
