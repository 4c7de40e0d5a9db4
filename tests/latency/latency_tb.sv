// Query latency to the merge input registers

`timescale 1ns/1ps

module latency_tb;

  import lsh_model_pkg::*;

  localparam real CLK_NS = 8.695;
  localparam real PCLK_NS = 20.0;
  localparam real RESET_NS = 200.0;
  localparam int REPORT_LIMIT = 10;
  localparam int HISTOGRAM_SIZE = 64;
  localparam int CLUSTERS = 16;
  localparam int CLUSTER_IDS = 9;

  // Run options
  int bound;
  int interval;
  int idle_queries;
  int stream_queries;
  int seed;
  real watchdog_us;

  // Ports, both resets asserted
  localparam logic RESET_START = 1'b0;
  localparam logic DATA_START = 1'b0;
  localparam logic TEST_MODE_START = 1'b0;

`include "exedra_lsh_dut.svh"

  // Beats written into each stream's merge input queue
  // The queue loads its entry or head registers exactly when arrive_count is nonzero.
  logic [3:0] beat_written;
  logic [3:0] beat_last;

  assign beat_written[0] = dut.g_stream[0].u_cand_queue.arrive_count != 2'd0;
  assign beat_written[1] = dut.g_stream[1].u_cand_queue.arrive_count != 2'd0;
  assign beat_written[2] = dut.g_stream[2].u_cand_queue.arrive_count != 2'd0;
  assign beat_written[3] = dut.g_stream[3].u_cand_queue.arrive_count != 2'd0;
  assign beat_last[0] = dut.g_stream[0].u_cand_queue.cand_last;
  assign beat_last[1] = dut.g_stream[1].u_cand_queue.cand_last;
  assign beat_last[2] = dut.g_stream[2].u_cand_queue.cand_last;
  assign beat_last[3] = dut.g_stream[3].u_cand_queue.cand_last;

  lsh_model model;

  // Harness state
  longint edge_count = 0;
  int errors = 0;
  int phase = 0;
  bit request_taken = 0;
  longint taken_edge = 0;
  int records_seen = 0;

  // Per query, by acceptance order
  longint accept_edge[$];
  longint first_edge[$];
  int query_phase[$];

  // Query number of the next beat in each stream
  int stream_query[4] = '{0, 0, 0, 0};

  // Results per phase (0 idle, 1 workload)
  int measured[2] = '{0, 0};
  int latency_max[2] = '{-1, -1};
  int over_bound[2] = '{0, 0};
  int histogram[2][HISTOGRAM_SIZE];

  // Buckets filled to a chain of two links
  int cluster_table[CLUSTERS];
  logic [8:0] cluster_key[CLUSTERS];

  // Random source
  logic [63:0] random_state;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic logic [255:0] random_desc();
    logic [255:0] value;
    for (int w = 0; w < 8; w++) value[32*w+:32] = random32();
    return value;
  endfunction

  function automatic logic [255:0] flip_bits(logic [255:0] value, int count);
    for (int i = 0; i < count; i++) begin
      int position;
      position = random_below(256);
      value[position] = ~value[position];
    end
    return value;
  endfunction

  function automatic logic [255:0] cluster_desc();
    int c;
    c = random_below(CLUSTERS);
    return model.with_key(random_desc(), cluster_table[c], cluster_key[c]);
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("LATENCY ERROR at cycle %0d: %s", edge_count, text);
  endfunction

  // Count edges, take requests and match beats to queries
  always @(posedge clk) begin
    edge_count++;
    if (rst_n) begin
      if (query_valid && query_ready) begin
        request_taken = 1;
        taken_edge = edge_count;
        model.accept(query_desc, query_tag, query_insert);
        if (!query_insert) begin
          accept_edge.push_back(edge_count);
          first_edge.push_back(-1);
          query_phase.push_back(phase);
        end
      end

      for (int k = 0; k < 4; k++) begin
        if (beat_written[k]) begin
          int number;
          number = stream_query[k];
          if (number >= accept_edge.size()) begin
            fail($sformatf("stream %0d wrote a beat with no query outstanding", k));
          end else begin
            if (first_edge[number] < 0) record_latency(number);
            if (beat_last[k]) stream_query[k]++;
          end
        end
      end

      if (match_valid && match_ready) begin
        records_seen++;
        if (model.expected.size() > 0) void'(model.expected.pop_front());
      end
    end
  end

  function automatic void record_latency(int number);
    int latency;
    int owner;
    first_edge[number] = edge_count;
    latency = int'(edge_count - accept_edge[number]);
    owner = query_phase[number];
    measured[owner]++;
    if (latency > latency_max[owner]) latency_max[owner] = latency;
    histogram[owner][latency < HISTOGRAM_SIZE ? latency : HISTOGRAM_SIZE - 1]++;
    if (latency > bound) begin
      over_bound[owner]++;
      if (over_bound[0] + over_bound[1] <= REPORT_LIMIT)
        $display("LATENCY query %0d accepted at cycle %0d reached the merge after %0d cycles", number,
                 accept_edge[number], latency);
    end
  endfunction

`include "apb_transfer.svh"

  // Wait for the table clear, then set the enable
  task automatic enable_engine();
    logic [31:0] value;
    bit error;
    bit done;
    int polls;
    polls = 0;
    do begin
      apb_transfer(0, ADDR_STATUS, '0, value, error, done);
      polls++;
    end while ((error || !value[1] || value[2]) && polls < 400);
    if (polls >= 400) fail($sformatf("engine not idle after the reset clear, STATUS %08h", value));
    $display("LATENCY table clear done after %0d status reads", polls);

    apb_transfer(1, ADDR_CTRL, 32'h1, value, error, done);
    if (error) fail("CTRL write refused");
    apb_transfer(0, ADDR_CTRL, '0, value, error, done);
    if (error || !value[0]) fail($sformatf("CTRL reads %08h after the enable", value));

    polls = 0;
    @(negedge clk);
    while (!query_ready && polls < 2000) begin
      @(negedge clk);
      polls++;
    end
    if (!query_ready) fail("query_ready still low after the enable");
  endtask

  // Offer a request to be taken no earlier than edge earliest
  task automatic offer(input logic [255:0] desc, input logic [15:0] tag, input bit insert,
                       input longint earliest, output longint accepted);
    while (edge_count + 1 < earliest) @(negedge clk);
    query_desc = desc;
    query_tag = tag;
    query_insert = insert;
    query_valid = 1;
    request_taken = 0;
    do @(negedge clk); while (!request_taken);
    request_taken = 0;
    query_valid = 0;
    accepted = taken_edge;
  endtask

  // Wait until every record is out and the engine holds no request
  task automatic wait_idle();
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 8) begin
      @(negedge clk);
      waited++;
      if (records_seen == accept_edge.size() && dut.engine_idle) quiet++;
      else quiet = 0;
      if (waited > 5000) begin
        fail($sformatf("engine not idle: %0d of %0d records out", records_seen, accept_edge.size()));
        return;
      end
    end
  endtask

  // Choose a query that meets the rate condition, preferring at least fewest candidates
  function automatic logic [255:0] workload_query(int fewest);
    logic [255:0] fallback;
    bit have_fallback;
    have_fallback = 0;
    fallback = '0;
    for (int attempt = 0; attempt < 4000; attempt++) begin
      logic [255:0] desc;
      int total;
      int bank0;
      int bank1;
      int longest;
      int pick;
      pick = random_below(100);
      if (pick < 60) desc = flip_bits(model.store[random_below(MAP_IDS)], random_below(24));
      else if (pick < 80) desc = cluster_desc();
      else desc = random_desc();
      model.query_load(desc, total, bank0, bank1, longest);
      if (total <= 16 && bank0 <= 8 && bank1 <= 8 && longest <= 2) begin
        if (total >= fewest) return desc;
        if (!have_fallback) begin
          fallback = desc;
          have_fallback = 1;
        end
      end
    end
    if (!have_fallback) fail("no query met the rate condition");
    return fallback;
  endfunction

  function automatic void print_histogram(int owner, string name);
    string text;
    text = "";
    for (int latency = 0; latency < HISTOGRAM_SIZE - 1; latency++)
      if (histogram[owner][latency] > 0) text = {text, $sformatf(" %0d:%0d", latency, histogram[owner][latency])};
    if (histogram[owner][HISTOGRAM_SIZE - 1] > 0)
      text = {text, $sformatf(" %0d or more:%0d", HISTOGRAM_SIZE - 1, histogram[owner][HISTOGRAM_SIZE - 1])};
    $display("LATENCY %s distribution (cycles:queries)%s", name, text);
  endfunction

  // Watchdog
  initial begin
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us = 2000.0;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run longer than %0.0f us", watchdog_us));
    $display("LATENCY FAIL");
    $finish;
  end

  // Clocks
  initial forever #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #(PCLK_NS / 3.0);
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // Run
  initial begin
    longint accepted;
    longint last_query;
    longint stream_start;
    longint stream_end;
    int held;
    int candidates;
    int two_links;
    bit passed;

    if (!$value$plusargs("bound=%d", bound)) bound = 8;
    if (!$value$plusargs("interval=%d", interval)) interval = 8;
    if (!$value$plusargs("idle_queries=%d", idle_queries)) idle_queries = 48;
    if (!$value$plusargs("stream_queries=%d", stream_queries)) stream_queries = 1200;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    model = new();
    $display("LATENCY bound %0d cycles, one query every %0d cycles, seed %0d", bound, interval, seed);

    // Reset both domains
    #(RESET_NS);
    @(negedge pclk);
    presetn = 1;
    @(negedge clk);
    rst_n = 1;
    $display("LATENCY reset released, waiting for the table clear");
    enable_engine();
    $display("LATENCY engine enabled at cycle %0d", edge_count);

    // Fill the map back to back, with some buckets grown into chains
    // Nine IDs in one bucket leave one in the bucket and two full pool entries behind it.
    $display("LATENCY filling the map with %0d descriptors, %0d buckets chained", MAP_IDS, CLUSTERS);
    for (int c = 0; c < CLUSTERS; c++) begin
      cluster_table[c] = c % TABLES;
      cluster_key[c] = 9'(random32());
    end
    for (int id = 0; id < MAP_IDS; id++) begin
      logic [255:0] desc;
      if (id < CLUSTERS * CLUSTER_IDS) begin
        int c;
        c = id / CLUSTER_IDS;
        desc = model.with_key(random_desc(), cluster_table[c], cluster_key[c]);
      end else begin
        desc = random_desc();
      end
      offer(desc, {6'(random32()), 10'(id)}, 1, 0, accepted);
    end
    wait_idle();

    // Isolated queries on an idle pipeline
    phase = 0;
    $display("LATENCY idle: %0d queries, each on an empty pipeline", idle_queries);
    for (int i = 0; i < idle_queries; i++) begin
      logic [255:0] desc;
      case (i % 3)
        0: desc = flip_bits(model.store[random_below(MAP_IDS)], random_below(20));
        1: desc = cluster_desc();
        default: desc = random_desc();
      endcase
      offer(desc, 16'(random32()), 0, 0, accepted);
      wait_idle();
    end
    $display("LATENCY idle: %0d measured, longest %0d cycles", measured[0], latency_max[0]);

    // Stream one query per interval with an insert after every third
    phase = 1;
    $display("LATENCY workload: %0d queries, one every %0d cycles, one insert in four requests", stream_queries,
             interval);
    held = 0;
    candidates = 0;
    two_links = 0;
    offer(workload_query(0), 16'(random32()), 0, 0, last_query);
    stream_start = last_query;
    for (int i = 1; i < stream_queries; i++) begin
      longint slot;
      logic [255:0] desc;
      int total;
      int bank0;
      int bank1;
      int longest;

      if (i % 3 == 0) begin
        int offset;
        offset = interval > 1 ? 1 + random_below(interval - 1) : 1;
        offer(random_desc(), {6'(random32()), 10'(random_below(MAP_IDS))}, 1, last_query + offset, accepted);
      end

      desc = workload_query(i % 2 == 0 ? 0 : 14);
      model.query_load(desc, total, bank0, bank1, longest);
      candidates += total;
      if (longest == 2) two_links++;
      slot = last_query + interval;
      offer(desc, 16'(random32()), 0, slot, last_query);
      if (last_query > slot) held++;
      if (i % 200 == 0)
        $display("LATENCY workload: %0d queries sent, longest so far %0d cycles", i, latency_max[1]);
    end
    stream_end = last_query;
    wait_idle();
    $display("LATENCY workload: %0d measured, mean interval %0.2f cycles, %0d held at the port", measured[1],
             real'(stream_end - stream_start) / real'(stream_queries - 1), held);
    $display("LATENCY workload: %0.1f candidates a query, %0d walks of two links", real'(candidates) / real'(stream_queries - 1),
             two_links);

    // Check that every stream closed every query
    for (int k = 0; k < 4; k++)
      if (stream_query[k] != accept_edge.size())
        fail($sformatf("stream %0d closed %0d of %0d queries", k, stream_query[k], accept_edge.size()));
    foreach (first_edge[n])
      if (first_edge[n] < 0) fail($sformatf("query %0d never reached the merge", n));
    if (records_seen != accept_edge.size())
      fail($sformatf("%0d records for %0d queries", records_seen, accept_edge.size()));

    // Verdict
    print_histogram(0, "idle");
    print_histogram(1, "workload");
    if (measured[0] == 0) fail("no idle query measured");
    if (measured[1] == 0) fail("no workload query measured");
    if (over_bound[0] + over_bound[1] > 0)
      $display("LATENCY %0d idle and %0d workload queries over %0d cycles", over_bound[0], over_bound[1], bound);
    if (measured[0] > 0) $display("LATENCY idle max %0d", latency_max[0]);
    else $display("LATENCY idle max none");
    if (measured[1] > 0) $display("LATENCY workload max %0d", latency_max[1]);
    else $display("LATENCY workload max none");
    passed = errors == 0 && over_bound[0] == 0 && over_bound[1] == 0;
    if (passed) $display("LATENCY PASS");
    else $display("LATENCY FAIL");
    $finish;
  end

endmodule
