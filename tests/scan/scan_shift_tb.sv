// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_LEVEL_TOP
  localparam int CHAINS = 32;
`else
  localparam int CHAINS = 4;
`endif
  localparam int LENGTH_LIMIT = 600;
  localparam int SEARCH = 1200;
  localparam int PATTERN = 2 * SEARCH;
  localparam int SHIFTS = PATTERN + SEARCH;
  localparam int CAPTURES = 8;
  localparam real PERIOD_NS = 40.0;

  // Scan controls, held in shift mode
  logic clk = 0;
  logic rst_n = 1;
  logic scan_en = 1;
  logic test_mode = 1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Functional inputs, fixed random values for the capture cycle
  logic [511:0] stimulus;
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int w = 0; w < 16; w++) stimulus[32*w+:32] = $urandom(seed + w);
  end

`ifdef SCAN_LEVEL_TOP
  exedra_lsh dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .query_valid  (stimulus[0]),
    .query_desc   (stimulus[256+:256]),
    .query_tag    (stimulus[16+:16]),
    .query_insert (stimulus[1]),
    .query_ready  (),
    .match_valid  (),
    .match_record (),
    .match_ready  (stimulus[2]),
    .pclk         (1'b0),
    .presetn      (1'b1),
    .psel         (stimulus[3]),
    .penable      (stimulus[4]),
    .pwrite       (stimulus[5]),
    .paddr        (stimulus[32+:12]),
    .pwdata       (stimulus[64+:32]),
    .prdata       (),
    .pready       (),
    .pslverr      (),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  lsh_table dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .req_valid       (stimulus[0]),
    .req_desc        (stimulus[256+:256]),
    .req_id          (stimulus[16+:10]),
    .req_insert      (stimulus[1]),
    .req_ready       (),
    .cand_valid      (),
    .cand_id0        (),
    .cand_id1        (),
    .cand_count      (),
    .cand_last       (),
    .cand_truncated  (),
    .cand_ready      (stimulus[2]),
    .cfg_bitpos      (stimulus[32+:72]),
    .cfg_chain_limit (stimulus[112+:3]),
    .cfg_clear       (stimulus[3]),
    .stat_pool_full  (),
    .stat_drop       (),
    .stat_clearing   (),
    .stat_idle       ()
  );
`endif

  // Bits sent and seen in each shift clock, and the load before a capture
  logic [CHAINS-1:0] sent [SHIFTS];
  logic [CHAINS-1:0] seen [SHIFTS];
  logic [CHAINS-1:0] loaded [SHIFTS];
  int length [CHAINS];
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("SCAN ERROR: %s", text);
  endfunction

  // Apply the bits, sample scan_out just before the edge, then clock
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] sample);
    scan_in = bits;
    #(PERIOD_NS / 4);
    sample = scan_out;
    #(PERIOD_NS / 4);
    clk = 1;
    #(PERIOD_NS / 2);
    clk = 0;
  endtask

  // Fill the pattern, every chain starting with a 1 that marks its head
  task automatic make_pattern();
    for (int t = 0; t < SHIFTS; t++) begin
      for (int j = 0; j < CHAINS; j++) sent[t][j] = 1'($urandom());
    end
    sent[0] = '1;
  endtask

  task automatic shift_pattern();
    for (int t = 0; t < SHIFTS; t++) shift(sent[t], seen[t]);
  endtask

  // Count the pattern bits that left chain j altered
  function automatic int mismatches(int j);
    int count = 0;
    for (int i = 0; i < PATTERN; i++) begin
      if (seen[length[j] + i][j] !== sent[i][j]) count++;
    end
    return count;
  endfunction

  initial begin
    logic [CHAINS-1:0] ignored;
    int broken = 0;
    int changed [CHAINS][CAPTURES];
    int captured [CHAINS];
    int total;
    string counts;
    bit own_load;
    bit neighbour_load;
    int wrong;

    // Flush every chain with zeros
    $display("scan: %0d chains, flushing with %0d zeros", CHAINS, SEARCH);
    #(PERIOD_NS / 2);
    for (int t = 0; t < SEARCH; t++) shift('0, ignored);

    // Measure each chain by the first 1 to come out
    $display("scan: shifting a %0d-bit pattern", PATTERN);
    make_pattern();
    shift_pattern();
    for (int j = 0; j < CHAINS; j++) begin
      captured[j] = 0;
      length[j] = -1;
      for (int t = 0; t <= SEARCH && length[j] < 0; t++) begin
        if (seen[t][j] === 1'b1) length[j] = t;
      end
      if (length[j] < 0) begin
        fail($sformatf("chain %0d is broken or scan_out[%0d] is tied: no pattern bit came out in %0d clocks", j, j, SEARCH));
        broken++;
      end else if (length[j] == 0) begin
        fail($sformatf("chain %0d holds no flop or scan_out[%0d] is tied high", j, j));
        length[j] = -1;
        broken++;
      end else begin
        $display("SCAN chain %0d length %0d", j, length[j]);
        if (length[j] > LENGTH_LIMIT) fail($sformatf("chain %0d holds %0d flops, over %0d", j, length[j], LENGTH_LIMIT));
        wrong = mismatches(j);
        if (wrong != 0) fail($sformatf("chain %0d corrupted %0d of %0d pattern bits", j, wrong, PATTERN));
        else $display("scan: chain %0d passed %0d bits intact after exactly %0d clocks", j, PATTERN, length[j]);
      end
    end

    // Capture from fresh random loads
    // At the top every partition input comes from a scan flop, and a flop that copies another changes
    // only where their loads differ. A chain with few such flops can go unchanged in one or two
    // captures, so eight are run, each from its own load.
    for (int capture = 0; capture < CAPTURES; capture++) begin
      for (int t = 0; t < SHIFTS; t++) loaded[t] = sent[t];
      $display("scan: capture cycle %0d with scan_en low", capture + 1);
      scan_en = 0;
      #(PERIOD_NS / 2);
      clk = 1;
      #(PERIOD_NS / 2);
      clk = 0;
      scan_en = 1;

      // Unload the capture while the next load goes in
      make_pattern();
      shift_pattern();

      // Count changed flops, and those whose new value a shift would not give
      // The flop at unload position u was loaded with bit SHIFTS - length + u, and in a shift it
      // takes the next one, so a flop whose scan enable is stuck high is never counted as captured.
      for (int j = 0; j < CHAINS; j++) begin
        if (length[j] > 0) begin
          changed[j][capture] = 0;
          for (int u = 0; u < length[j]; u++) begin
            own_load = loaded[SHIFTS - length[j] + u][j];
            neighbour_load = (u + 1 < length[j]) ? loaded[SHIFTS - length[j] + u + 1][j] : own_load;
            if (seen[u][j] !== own_load) changed[j][capture]++;
            if (seen[u][j] !== own_load && seen[u][j] !== neighbour_load) captured[j]++;
          end
          wrong = mismatches(j);
          if (wrong != 0) fail($sformatf("chain %0d corrupted %0d of %0d bits after capture %0d", j, wrong, PATTERN, capture + 1));
        end
      end
    end

    // Expect every chain to have taken some functional value
    for (int j = 0; j < CHAINS; j++) begin
      if (length[j] > 0) begin
        total = 0;
        counts = "";
        for (int capture = 0; capture < CAPTURES; capture++) begin
          total += changed[j][capture];
          counts = {counts, $sformatf(" %0d", changed[j][capture])};
        end
        $display("SCAN chain %0d captures changed%s of %0d flops, %0d times to a value that no shift gives", j,
                 counts, length[j], captured[j]);
        if (total == 0) fail($sformatf("chain %0d: no capture cycle changed a flop", j));
        else if (captured[j] == 0) fail($sformatf("chain %0d: every flop that changed took its neighbour's load, as in a shift", j));
      end
    end

    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("scan: %0d errors, %0d chains broken", errors, broken);
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
