// Low-power window testbench

`timescale 1ns / 1ps

module power_window_tb;

  localparam int BANKS = 8;
  localparam int WORDS = 256;
  localparam real PERIOD_NS = 1.0;
  localparam real DRIVE_NS = 0.2;
  localparam int RANDOM_CYCLES = 4000;
  localparam int SCAN_CYCLES = 1000;
  localparam int MAX_MESSAGES = 40;

  // Ports
  logic           clk = 1'b0;
  logic           rst_n = 1'b0;
  logic           scan_en = 1'b0;
  logic           search_req = 1'b0;
  logic           search_pv = 1'b0;
  logic [3:0]     search_pv_copy = '0;
  logic [4:0]     search_rq = '0;
  logic [5:0]     search_cg = '0;
  logic           search_third_quad = 1'b0;
  logic           write_req = 1'b0;
  logic [4:0]     write_rq = '0;
  logic [5:0]     write_cg = '0;
  logic [255:0]   write_data = '0;
  logic           hash_req = 1'b0;
  logic [3:0]     hash_req_copy = '0;
  logic [4:0]     hash_rq = '0;
  logic [5:0]     hash_cg = '0;
  wire            search_gnt;
  wire            write_gnt;
  wire            hash_gnt;
  wire            hash_data_valid;
  wire  [2047:0]  read_data;

  ibc_window u_window (.*);

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Run state
  string phase = "reset";
  longint cycle = 0;
  int errors = 0;
  int word_checks = 0;
  int held_checks = 0;
  int edge_checks = 0;
  bit checking = 1'b0;

  always @(posedge clk) cycle++;

  function automatic void error(string message);
    errors++;
    if (errors <= MAX_MESSAGES)
      $display("power_window: ERROR in %s, cycle %0d: %s", phase, cycle, message);
    else if (errors == MAX_MESSAGES + 1)
      $display("power_window: further errors are counted only");
  endfunction

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) word[32 * i +: 32] = $urandom;
    return word;
  endfunction

  // Place a word of the window
  // Bank b holds the row quads with quad mod 4 = b mod 4 and the column groups
  // with group mod 2 = b / 4, at word {quad / 4, group / 2}.
  function automatic int bank_of(int quad, int group);
    return (quad % 4) + 4 * (group % 2);
  endfunction

  function automatic int address_of(int quad, int group);
    return 32 * (quad / 4) + (group / 2);
  endfunction

  // Find bank b's word in the tile at row quad rq and column group cg
  function automatic int tile_address(int b, int rq, int cg);
    int quad;
    int group;
    quad = (rq + ((b % 4) - (rq % 4) + 4) % 4) % 32;
    group = (cg + ((b / 4) - (cg % 2) + 2) % 2) % 64;
    return address_of(quad, group);
  endfunction

  // Pick the banks of a search read
  function automatic logic [BANKS-1:0] search_banks(int rq, bit third);
    logic [BANKS-1:0] banks = '0;
    for (int step = 0; step < (third ? 3 : 2); step++) begin
      banks[(rq + step) % 4] = 1'b1;
      banks[(rq + step) % 4 + 4] = 1'b1;
    end
    return banks;
  endfunction

  // Reference of the banks and the read pipeline
  typedef struct {
    bit                     valid;
    bit                     hash;
    bit                     write;
    logic [BANKS-1:0]       enable;
    logic [BANKS-1:0]       read;
    int                     write_bank;
    int                     address [BANKS];
    logic [255:0]           word [BANKS];
  } access_t;

  logic [255:0] memory [BANKS][WORDS];
  access_t granted;
  access_t sampled;
  logic [255:0] expected [BANKS];
  bit known [BANKS];
  logic [BANKS-1:0] loaded;
  bit hash_valid_expected = 1'b0;
  longint expected_edges [BANKS];

  // Enable patterns seen, by kind
  bit seen_main [2][4];
  bit seen_pv [2][4];
  bit seen_hash = 1'b0;
  bit seen_write [BANKS];

  initial begin
    granted = '{default: 0};
    sampled = '{default: 0};
    foreach (known[b]) known[b] = 1'b0;
    foreach (expected_edges[b]) expected_edges[b] = 0;
  end

  // Decode the requests of the cycle, and check the grants
  function automatic access_t decode();
    access_t access = '{default: 0};
    bit pv;
    bit main;
    bit write;
    bit hash;

    pv = search_pv;
    write = write_req & ~search_pv;
    hash = hash_req & ~search_pv & ~write_req;
    main = search_req & ~search_pv & ~write_req & ~hash_req;
    if (search_gnt !== (pv | main))
      error($sformatf("search_gnt %b, expected %b", search_gnt, pv | main));
    if (write_gnt !== write)
      error($sformatf("write_gnt %b, expected %b", write_gnt, write));
    if (hash_gnt !== hash)
      error($sformatf("hash_gnt %b, expected %b", hash_gnt, hash));

    if (pv | main) begin
      access.valid = 1'b1;
      access.enable = search_banks(search_rq, search_third_quad);
      access.read = access.enable;
      for (int b = 0; b < BANKS; b++) access.address[b] = tile_address(b, search_rq, search_cg);
      if (pv) seen_pv[search_third_quad][search_rq % 4] = 1'b1;
      else seen_main[search_third_quad][search_rq % 4] = 1'b1;
    end else if (write) begin
      access.valid = 1'b1;
      access.write = 1'b1;
      access.write_bank = bank_of(write_rq, write_cg);
      access.enable[access.write_bank] = 1'b1;
      access.address[access.write_bank] = address_of(write_rq, write_cg);
      seen_write[access.write_bank] = 1'b1;
    end else if (hash) begin
      access.valid = 1'b1;
      access.hash = 1'b1;
      access.enable = '1;
      access.read = '1;
      for (int b = 0; b < BANKS; b++) access.address[b] = tile_address(b, hash_rq, hash_cg);
      seen_hash = 1'b1;
    end
    return access;
  endfunction

  // Step the reference at every edge
  // The read words are captured two edges after the grant edge, and the
  // macro edge between them reads the old word and takes the write data.
  always @(posedge clk) begin
    loaded = '0;
    if (!rst_n) begin
      granted = '{default: 0};
      sampled = '{default: 0};
      hash_valid_expected = 1'b0;
    end else begin
      access_t next_sampled;

      for (int b = 0; b < BANKS; b++)
        if (sampled.valid && sampled.read[b]) begin
          expected[b] = sampled.word[b];
          known[b] = 1'b1;
          loaded[b] = 1'b1;
        end
      hash_valid_expected = sampled.valid && sampled.hash;

      next_sampled = granted;
      if (granted.valid) begin
        for (int b = 0; b < BANKS; b++) begin
          if (granted.enable[b]) expected_edges[b]++;
          if (granted.read[b]) next_sampled.word[b] = memory[b][granted.address[b]];
        end
        if (granted.write) memory[granted.write_bank][granted.address[granted.write_bank]] = write_data;
      end
      sampled = next_sampled;

      granted = decode();
    end
  end

  // Count the edges at each bank's macro clock pin
  longint edges [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_edges
    initial edges[b] = 0;

    always @(posedge u_window.g_bank[b].u_bank.u_macro.clk) begin
      if (u_window.g_bank[b].u_bank.u_macro.clk === 1'b1) edges[b]++;
    end
  end

  // Count the edges at each read register's gated clock
  longint read_edges [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_read_edges
    initial read_edges[b] = 0;

    always @(posedge u_window.g_read[b].u_gate.gclk) begin
      if (u_window.g_read[b].u_gate.gclk === 1'b1) read_edges[b]++;
    end
  end

  // Check every gate at every edge with scan_en high
  // scan_en and the enables are sampled in the low half of the clock, where
  // the gates' latches take them.
  bit scan_armed = 1'b0;
  logic [BANKS-1:0] scan_bank_enable;
  logic [BANKS-1:0] scan_read_enable;
  longint scan_edge_checks = 0;
  longint scan_cycles = 0;
  longint scan_opened [BANKS];
  longint scan_read_opened [BANKS];
  longint scan_base [BANKS];
  longint scan_read_base [BANKS];

  initial begin
    foreach (scan_opened[b]) scan_opened[b] = 0;
    foreach (scan_read_opened[b]) scan_read_opened[b] = 0;
  end

  always @(negedge clk) begin
    if (scan_armed) begin
      scan_cycles++;
      for (int b = 0; b < BANKS; b++) begin
        scan_edge_checks += 2;
        if (edges[b] - scan_base[b] != 1)
          error($sformatf("bank %0d macro clock took %0d edges at a core edge with scan_en high", b, edges[b] - scan_base[b]));
        if (read_edges[b] - scan_read_base[b] != 1)
          error($sformatf("bank %0d read register clock took %0d edges at a core edge with scan_en high", b,
                          read_edges[b] - scan_read_base[b]));
        if (scan_bank_enable[b] !== 1'b1) scan_opened[b]++;
        if (scan_read_enable[b] !== 1'b1) scan_read_opened[b]++;
      end
    end
    scan_armed = (scan_en === 1'b1);
    scan_bank_enable = u_window.bank_ce_q;
    scan_read_enable = u_window.bank_read_q;
    scan_base = edges;
    scan_read_base = read_edges;
  end

  // Check the outputs in the middle of every cycle
  // A wrong word is reported once, and the reference then takes it over.
  logic [255:0] previous [BANKS];

  always @(negedge clk) begin
    if (checking) begin
      for (int b = 0; b < BANKS; b++) begin
        logic [255:0] part;
        part = read_data[256 * b +: 256];
        if (loaded[b]) begin
          word_checks++;
          if (part !== expected[b]) begin
            error($sformatf("bank %0d read word %h, expected %h", b, part, expected[b]));
            expected[b] = part;
          end
        end else begin
          held_checks++;
          if (part !== previous[b]) begin
            error($sformatf("bank %0d changed without a read of the bank, from %h to %h", b, previous[b], part));
            expected[b] = part;
          end
        end
        previous[b] = part;

        edge_checks++;
        if (edges[b] != expected_edges[b]) begin
          error($sformatf("bank %0d macro clock took %0d edges, expected %0d", b, edges[b], expected_edges[b]));
          expected_edges[b] = edges[b];
        end
      end
      if (hash_data_valid !== hash_valid_expected)
        error($sformatf("hash_data_valid %b, expected %b", hash_data_valid, hash_valid_expected));
    end
  end

  // Requests of one cycle
  typedef struct {
    bit         search;
    bit         pv;
    bit [4:0]   rq;
    bit [5:0]   cg;
    bit         third;
    bit         write;
    bit [4:0]   write_rq;
    bit [5:0]   write_cg;
    bit [255:0] data;
    bit         hash;
    bit [4:0]   hash_rq;
    bit [5:0]   hash_cg;
  } request_t;

  bit write_pending = 1'b0;
  logic [255:0] write_pending_data;

  // Drive one cycle
  // Fields without their request get random values, and write_data carries
  // noise except in the cycle after a write grant, where it must hold the data.
  task automatic drive(request_t request);
    search_req = request.search | request.pv;
    search_pv = request.pv;
    search_pv_copy = {4{request.pv}};
    search_rq = (request.search | request.pv) ? request.rq : 5'($urandom);
    search_cg = (request.search | request.pv) ? request.cg : 6'($urandom);
    search_third_quad = (request.search | request.pv) ? request.third : 1'($urandom);
    write_req = request.write;
    write_rq = request.write ? request.write_rq : 5'($urandom);
    write_cg = request.write ? request.write_cg : 6'($urandom);
    hash_req = request.hash;
    hash_req_copy = {4{request.hash}};
    hash_rq = request.hash ? request.hash_rq : 5'($urandom);
    hash_cg = request.hash ? request.hash_cg : 6'($urandom);
    write_data = write_pending ? write_pending_data : random_word();

    write_pending = request.write & ~request.pv;
    write_pending_data = request.data;
    @(posedge clk);
    #(DRIVE_NS);
  endtask

  task automatic idle(int count);
    request_t request = '{default: 0};
    repeat (count) drive(request);
  endtask

  task automatic write_word(int quad, int group, logic [255:0] data);
    request_t request = '{default: 0};
    request.write = 1'b1;
    request.write_rq = 5'(quad);
    request.write_cg = 6'(group);
    request.data = data;
    drive(request);
  endtask

  task automatic search_read(bit pv, int quad, int group, bit third);
    request_t request = '{default: 0};
    request.search = 1'b1;
    request.pv = pv;
    request.rq = 5'(quad);
    request.cg = 6'(group);
    request.third = third;
    drive(request);
  endtask

  task automatic hash_read(int quad, int group);
    request_t request = '{default: 0};
    request.hash = 1'b1;
    request.hash_rq = 5'(quad);
    request.hash_cg = 6'(group);
    drive(request);
  endtask

  // Land the accesses in flight before the next sequence
  task automatic settle();
    idle(4);
  endtask

  // Pick a random row quad and column group of bank b
  function automatic void bank_place(int b, output int quad, output int group);
    quad = 4 * $urandom_range(7) + b % 4;
    group = 2 * $urandom_range(31) + b / 4;
  endfunction

  // Read a word into the reference after a write of its own
  task automatic write_then_read(int b);
    int quad;
    int group;

    bank_place(b, quad, group);
    write_word(quad, group, random_word());
    search_read(1'b0, quad, group, 1'($urandom));
    settle();

    write_word(quad, group, random_word());
    search_read(1'b1, (quad + 4) % 32, group, 1'($urandom));
    settle();

    write_word(quad, group, random_word());
    hash_read((quad + 29) % 32, (group + 63) % 64);
    settle();

    write_word(quad, group, random_word());
    search_read(1'b1, quad, group, 1'($urandom));
    settle();
  endtask

  // Write a bank while its read is still in flight
  task automatic read_then_write(int b);
    int quad;
    int group;

    bank_place(b, quad, group);
    search_read(1'b0, quad, group, 1'b0);
    write_word(quad, group, random_word());
    settle();
    search_read(1'b1, quad, group, 1'b0);
    settle();

    search_read(1'b1, (quad + 31) % 32, group, 1'b0);
    idle(1);
    write_word(quad, group, random_word());
    settle();
    hash_read(quad, group);
    settle();

    hash_read(quad, group);
    write_word(quad, group, random_word());
    settle();
    search_read(1'b0, (quad + 30) % 32, (group + 63) % 64, 1'b1);
    settle();
  endtask

  // Load every bank, then leave each macro holding a write's old word
  task automatic unsettle_banks();
    hash_read($urandom_range(31), $urandom_range(63));
    for (int b = 0; b < BANKS; b++) begin
      int quad;
      int group;
      bank_place(b, quad, group);
      write_word(quad, group, random_word());
    end
    settle();
  endtask

  // Directed reads of the start quads and the wraps
  // Each case writes fresh words to the row quads and column groups that its
  // read must take, found from the rows and not from the window's address
  // decode, and checks those words, the held banks and each bank's edges.
  typedef struct {
    string name;
    bit    hash;
    bit    pv;
    int    quad;
    int    group;
    bit    third;
  } directed_t;

  directed_t directed [$];
  bit directed_checked [$];

  function automatic void add_directed(string name, bit hash, bit pv, int quad, int group, bit third);
    directed_t entry;
    entry.name = name;
    entry.hash = hash;
    entry.pv = pv;
    entry.quad = quad;
    entry.group = group;
    entry.third = third;
    directed.push_back(entry);
    directed_checked.push_back(1'b0);
  endfunction

  // List the cases
  // A start quad is the row quad of the tile that holds the read's first
  // rows, so the row quad modulo 4. The start column group alternates
  // between even and odd. The last row quad is 31 and the last column
  // group 63.
  function automatic void plan_directed();
    for (int pv = 0; pv < 2; pv++) begin
      string kind;
      kind = pv ? "PV" : "main";
      for (int start = 0; start < 4; start++)
        for (int third = 0; third < 2; third++)
          add_directed($sformatf("%s read from start quad %0d, %s quads", kind, start, third ? "three" : "two"),
                       1'b0, 1'(pv), 4 * (start + 1) + start, 12 + 4 * start + (start + third) % 2, 1'(third));
      add_directed($sformatf("%s read across the column group wrap", kind), 1'b0, 1'(pv), 9, 63, 1'b1);
      add_directed($sformatf("%s read across the row quad wrap from quad 31, two quads", kind), 1'b0, 1'(pv), 31, 22, 1'b0);
      add_directed($sformatf("%s read across the row quad wrap from quad 30, three quads", kind), 1'b0, 1'(pv), 30, 41, 1'b1);
      add_directed($sformatf("%s read across the row quad wrap from quad 31, three quads", kind), 1'b0, 1'(pv), 31, 40, 1'b1);
      add_directed($sformatf("%s read across both wraps", kind), 1'b0, 1'(pv), 31, 63, 1'b1);
    end
    add_directed("hash read across both wraps", 1'b1, 1'b0, 30, 63, 1'b0);
  endfunction

  task automatic directed_read(int index);
    directed_t entry;
    int quads;
    int errors_before;
    int compared;
    logic [BANKS-1:0] banks;
    logic [255:0] word [BANKS];
    logic [255:0] held [BANKS];
    longint edges_before [BANKS];

    entry = directed[index];
    phase = entry.name;
    $display("power_window: %s (row quad %0d, column group %0d)", phase, entry.quad, entry.group);
    quads = entry.hash ? 4 : (entry.third ? 3 : 2);
    errors_before = errors;
    unsettle_banks();

    // Write the words that the read must take
    banks = '0;
    for (int step = 0; step < quads; step++)
      for (int side = 0; side < 2; side++) begin
        int quad;
        int group;
        int b;
        quad = (entry.quad + step) % 32;
        group = (entry.group + side) % 64;
        b = bank_of(quad, group);
        word[b] = random_word();
        banks[b] = 1'b1;
        write_word(quad, group, word[b]);
      end
    settle();

    foreach (held[b]) held[b] = read_data[256 * b +: 256];
    edges_before = edges;
    if (entry.hash) hash_read(entry.quad, entry.group);
    else search_read(entry.pv, entry.quad, entry.group, entry.third);
    settle();

    // Compare the banks of the read and those it left out
    compared = 0;
    for (int b = 0; b < BANKS; b++) begin
      logic [255:0] part;
      part = read_data[256 * b +: 256];
      if (banks[b]) begin
        compared++;
        if (part !== word[b]) error($sformatf("bank %0d read %h, the read's rows hold %h", b, part, word[b]));
        if (edges[b] - edges_before[b] != 1)
          error($sformatf("bank %0d macro clock took %0d edges at a read of its rows", b, edges[b] - edges_before[b]));
      end else begin
        if (part !== held[b]) error($sformatf("bank %0d left out of the read changed from %h to %h", b, held[b], part));
        if (edges[b] != edges_before[b])
          error($sformatf("bank %0d left out of the read took %0d macro clock edges", b, edges[b] - edges_before[b]));
      end
    end
    if (compared == 2 * quads && errors == errors_before) directed_checked[index] = 1'b1;
  endtask

  // Random legal traffic
  // Each requester holds its request and address until it is granted, and
  // a PV read comes at any cycle.
  task automatic random_traffic(int cycles);
    request_t request = '{default: 0};
    bit main_pending = 1'b0;
    bit [4:0] main_rq;
    bit [5:0] main_cg;
    bit main_third;

    for (int i = 0; i < cycles; i++) begin
      if (!main_pending && $urandom_range(2) == 0) begin
        main_pending = 1'b1;
        main_rq = 5'($urandom);
        main_cg = 6'($urandom);
        main_third = 1'($urandom);
      end
      request.search = main_pending;
      request.pv = ($urandom_range(5) == 0);
      if (request.pv) begin
        request.rq = 5'($urandom);
        request.cg = 6'($urandom);
        request.third = 1'($urandom);
      end else begin
        request.rq = main_rq;
        request.cg = main_cg;
        request.third = main_third;
      end
      if (!request.write && $urandom_range(4) == 0) begin
        request.write = 1'b1;
        request.write_rq = 5'($urandom);
        request.write_cg = 6'($urandom);
        request.data = random_word();
      end
      if (!request.hash && $urandom_range(9) == 0) begin
        request.hash = 1'b1;
        request.hash_rq = 5'($urandom);
        request.hash_cg = 6'($urandom);
      end

      drive(request);

      // Drop what was granted
      if (request.pv) ;
      else if (request.write) request.write = 1'b0;
      else if (request.hash) request.hash = 1'b0;
      else main_pending = 1'b0;
    end
    idle(1);
    settle();
  endtask

  // Sequences
  initial begin
    $display("power_window: low-power window unit test");

    // Reset
    // The bank enables reset low at the first edge, so no macro takes an
    // edge at the later ones.
    @(posedge clk);
    #(DRIVE_NS);
    foreach (edges[b]) expected_edges[b] = edges[b];
    repeat (2) @(posedge clk);
    #(DRIVE_NS);
    foreach (edges[b])
      if (edges[b] != expected_edges[b])
        error($sformatf("bank %0d macro clock took %0d edges in reset", b, edges[b] - expected_edges[b]));
    rst_n = 1'b1;
    @(negedge clk);
    foreach (edges[b]) expected_edges[b] = edges[b];
    foreach (previous[b]) previous[b] = read_data[256 * b +: 256];
    checking = 1'b1;
    @(posedge clk);
    #(DRIVE_NS);

    // Fill the banks with random words
    phase = "fill";
    $display("power_window: %s", phase);
    for (int quad = 0; quad < 32; quad++)
      for (int group = 0; group < 64; group++)
        write_word(quad, group, random_word());
    settle();
    for (int i = 0; i < 8; i++) begin
      hash_read($urandom_range(31), $urandom_range(63));
      settle();
    end

    // Read in the first cycle after a write of the bank
    phase = "write then read";
    $display("power_window: %s", phase);
    for (int b = 0; b < BANKS; b++) write_then_read(b);

    // Write in the first and second cycle after a read of the bank
    phase = "read then write";
    $display("power_window: %s", phase);
    for (int b = 0; b < BANKS; b++) read_then_write(b);

    // Search reads of every enable pattern, PV and main
    for (int pv = 0; pv < 2; pv++)
      for (int third = 0; third < 2; third++)
        for (int offset = 0; offset < 4; offset++) begin
          phase = $sformatf("%s read, rq mod 4 = %0d, third quad %0d", pv ? "PV" : "main", offset, third);
          $display("power_window: %s", phase);
          unsettle_banks();
          search_read(1'(pv), 4 * $urandom_range(7) + offset, $urandom_range(63), 1'(third));
          settle();
        end

    // Directed reads of every start quad and of the wraps
    plan_directed();
    foreach (directed[i]) directed_read(i);

    // Hash read of every bank
    phase = "hash read";
    $display("power_window: %s", phase);
    unsettle_banks();
    hash_read($urandom_range(31), $urandom_range(63));
    settle();

    // Single-bank writes, each followed by a read that leaves the bank out
    for (int b = 0; b < BANKS; b++) begin
      int quad;
      int group;
      phase = $sformatf("write of bank %0d", b);
      $display("power_window: %s", phase);
      hash_read($urandom_range(31), $urandom_range(63));
      settle();
      bank_place(b, quad, group);
      write_word(quad, group, random_word());
      settle();
      search_read(1'($urandom), 4 * $urandom_range(7) + (b + 1) % 4, $urandom_range(63), 1'b0);
      settle();
    end

    // Random traffic
    phase = "random traffic";
    $display("power_window: %s, %0d cycles", phase, RANDOM_CYCLES);
    random_traffic(RANDOM_CYCLES);

    // Random traffic with scan_en high
    // Every gate is then open, so the read registers load unknown words after
    // idle macro edges. Only the gates are checked, and the reference takes
    // over the outputs when scan_en falls.
    phase = "scan_en high";
    $display("power_window: %s, %0d cycles", phase, SCAN_CYCLES);
    checking = 1'b0;
    scan_en = 1'b1;
    random_traffic(SCAN_CYCLES);
    scan_en = 1'b0;
    @(negedge clk);
    #(DRIVE_NS);
    foreach (edges[b]) expected_edges[b] = edges[b];
    foreach (previous[b]) previous[b] = read_data[256 * b +: 256];
    checking = 1'b1;
    @(posedge clk);
    #(DRIVE_NS);

    // Reads after scan_en falls
    phase = "after scan_en";
    $display("power_window: %s", phase);
    hash_read($urandom_range(31), $urandom_range(63));
    settle();
    random_traffic(200);

    // Check that every enable pattern was seen
    phase = "coverage";
    for (int third = 0; third < 2; third++)
      for (int offset = 0; offset < 4; offset++) begin
        if (!seen_main[third][offset]) error($sformatf("no main read at rq mod 4 = %0d, third quad %0d", offset, third));
        if (!seen_pv[third][offset]) error($sformatf("no PV read at rq mod 4 = %0d, third quad %0d", offset, third));
      end
    if (!seen_hash) error("no hash read");
    foreach (seen_write[b])
      if (!seen_write[b]) error($sformatf("no write of bank %0d", b));
    if (word_checks == 0 || held_checks == 0 || edge_checks == 0) error("nothing was checked");

    // Name every directed case that failed, past the message limit too
    foreach (directed[i])
      if (!directed_checked[i]) begin
        errors++;
        $display("power_window: ERROR, directed case '%s' did not run clean", directed[i].name);
      end
    if (directed.size() != 27) error($sformatf("%0d directed cases listed, expected 27", directed.size()));

    // Check the scan_en phase
    if (scan_cycles < SCAN_CYCLES) error($sformatf("%0d cycles with scan_en high, expected %0d", scan_cycles, SCAN_CYCLES));
    foreach (scan_opened[b])
      if (scan_opened[b] == 0 || scan_read_opened[b] == 0)
        error($sformatf("bank %0d: no edge with scan_en high and the gate's own enable low", b));

    $display("power_window: %0d read words, %0d held words and %0d edge counts checked over %0d cycles",
             word_checks, held_checks, edge_checks, cycle);
    $display("power_window: %0d of %0d directed cases ran clean", directed_checked.sum() with (int'(item)), directed.size());
    $display("power_window: %0d gate edges checked in %0d cycles with scan_en high", scan_edge_checks, scan_cycles);
    for (int b = 0; b < BANKS; b++)
      $display("power_window: bank %0d took %0d macro clock edges", b, edges[b]);
    if (errors == 0) $display("POWER WINDOW PASS");
    else $display("POWER WINDOW FAIL: %0d errors", errors);
    $finish;
  end

endmodule
