// Exedra-LSH top-level testbench

`timescale 1ns/1ps

module exedra_lsh_tb;

  import lsh_model_pkg::*;
  import lsh_bench_pkg::*;

  localparam int RECORD_QUEUE_DEPTH = 4;
  localparam int CLEAR_CYCLES = 512;
  localparam real RESET_NS = 80.0;
  localparam int ERROR_LIMIT = 20;

  // Run options
  string test_name;
  int seed;
  real clk_period_ns;
  real pclk_period_ns;
  real watchdog_us;

  // Ports
  logic clk = 0;
  logic rst_n = 1;
  logic query_valid = 0;
  logic [255:0] query_desc;
  logic [15:0] query_tag;
  logic query_insert;
  logic query_ready;
  logic match_valid;
  logic [45:0] match_record;
  logic match_ready;
  logic pclk = 0;
  logic presetn = 1;
  logic psel;
  logic penable;
  logic pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_en;
  logic test_mode;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  exedra_lsh dut (
    .clk(clk),
    .rst_n(rst_n),
    .query_valid(query_valid),
    .query_desc(query_desc),
    .query_tag(query_tag),
    .query_insert(query_insert),
    .query_ready(query_ready),
    .match_valid(match_valid),
    .match_record(match_record),
    .match_ready(match_ready),
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  lsh_model model;

  // Bench state; every variable starts from a declared value, because gate-level runs fill the rest at random
  longint cycle = 0;
  int errors = 0;
  bit idle_known = 1;
  longint last_progress_cycle = 0;
  int core_reset_falls = 0;
  realtime core_reset_fall_time = 0.0;
  realtime core_reset_rise_time = 0.0;
  realtime apb_reset_rise_time = 0.0;
  bit core_outputs_live = 0;
  bit apb_outputs_live = 0;
  bit ctrl_write_active = 0;
  bit apb_aligned = 0;
  real pclk_stretch_ns = 0.0;

  // Table clear window in core cycles
  longint clear_from_cycle = 0;
  longint clear_until_cycle = 0;
  longint clear_done_cycle = 0;

  // Counters
  int accepted_requests = 0;
  int accepted_queries = 0;
  int accepted_inserts = 0;
  int records_checked = 0;
  int apb_transfers = 0;
  int outstanding_min = 0;
  int accepted_during_ctrl_write = 0;
  int apb_longest_wait = 0;
  int apb_in_core_reset = 0;
  int apb_near_core_reset = 0;
  int apb_aborted = 0;

  // Query interval measurement
  bit measuring = 0;
  int measure_skip = 0;
  int measure_count = 0;
  longint measure_first_cycle = 0;
  longint measure_last_cycle = 0;

  // Request stream controls
  bit request_taken = 0;
  int gap_left = 0;
  int gap_percent = 0;
  int gap_longest = 1;
  int workload_left = 0;
  int workload_insert_every = 0;
  int workload_least_candidates = 0;
  int workload_candidates = 0;
  int workload_queries = 0;
  int workload_serial = 0;
  int match_ready_percent = 100;
  bit match_ready_hold_low = 0;

  // Free traffic settings
  bit traffic_free = 0;
  int traffic_insert_percent = 30;
  int traffic_id_range = MAP_IDS;
  logic [255:0] traffic_bases[8];

  // Acceptance cycle of each query owed a record, and the latency of the last record offered
  longint accept_cycles[$];
  int last_latency = 0;

  // Reset level half a cycle before each edge; a reset falling on the edge itself may act after the sample
  logic rst_n_before_edge = 1;

  always @(negedge clk) rst_n_before_edge = rst_n;

  // Record port history
  logic match_held = 0;
  logic [45:0] match_held_record = '0;

  // A write that a reset of the APB domain interrupted
  bit uncertain_valid = 0;
  logic [11:0] uncertain_addr = '0;
  logic [31:0] uncertain_data = '0;

  // Stimulus data and stimulus timing draw from separate generators, so that a change of timing leaves the data alone
  bench_random stimulus;
  bench_random timing;

  // Seed both generators from a run seed
  function automatic void seed_generators(int value);
    stimulus = new(64'h9E37_79B9_7F4A_7C15 ^ (64'(value) * 64'hBF58_476D_1CE4_E5B9));
    timing = new(64'h2545_F491_4F6C_DD1D ^ (64'(value) * 64'h94D0_49BB_1331_11EB));
  endfunction

  function automatic logic [31:0] random32();
    return stimulus.next();
  endfunction

  function automatic int random_below(int limit);
    return stimulus.below(limit);
  endfunction

  function automatic bit chance(int percent);
    return stimulus.chance(percent);
  endfunction

  function automatic logic [255:0] random_desc();
    return stimulus.desc();
  endfunction

  function automatic keys_t random_keys();
    return stimulus.keys();
  endfunction

  function automatic logic [255:0] flip_bits(logic [255:0] desc, int count);
    return stimulus.flip_bits(desc, count);
  endfunction

  function automatic logic [255:0] flip_free_bits(logic [255:0] desc, int count);
    return stimulus.flip_free_bits(model, desc, count);
  endfunction

  function automatic logic [255:0] desc_with_keys(logic [255:0] desc, keys_t keys);
    return stimulus.with_keys(model, desc, keys);
  endfunction

  // Failure reporting
  function automatic void fail(string text);
    errors++;
    $display("BENCH ERROR at %0.3f ns (cycle %0d): %s", $realtime, cycle, text);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH stopping after %0d errors", errors);
      finish_run();
    end
  endfunction

  function automatic void finish_run();
    $display("BENCH summary: %0d requests (%0d queries, %0d inserts), %0d records checked, %0d APB transfers",
             accepted_requests, accepted_queries, accepted_inserts, records_checked, apb_transfers);
    $display("BENCH APB: longest wait %0d pclk cycles, %0d transfers in core reset, %0d near a core reset, %0d cut by presetn",
             apb_longest_wait, apb_in_core_reset, apb_near_core_reset, apb_aborted);
    $display("BENCH model: %0d found, %0d accepted, %0d truncated, %0d table drops", model.found_seen,
             model.accepted_seen, model.truncated_seen, model.drops_seen);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endfunction

  // Request stream
  request_t request_queue[$];

  function automatic void send_query(logic [255:0] desc);
    request_queue.push_back(stimulus.query(desc));
  endfunction

  function automatic void send_insert(int id, logic [255:0] desc);
    request_queue.push_back(stimulus.insert(id, desc));
  endfunction

  function automatic int next_gap();
    if (gap_percent == 0 || !timing.chance(gap_percent)) return 0;
    return 1 + timing.below(gap_longest);
  endfunction

  // Drive requests between clock edges
  always @(negedge clk) begin
    if (query_valid && request_taken) begin
      query_valid = 0;
      gap_left = next_gap();
    end
    request_taken = 0;
    if (!query_valid) begin
      if (gap_left > 0) begin
        gap_left--;
      end else if (request_queue.size() > 0 || workload_left > 0) begin
        request_t next;
        if (request_queue.size() > 0) begin
          next = request_queue.pop_front();
        end else begin
          next = workload_request();
          workload_left--;
        end
        query_desc = next.desc;
        query_tag = next.tag;
        query_insert = next.is_insert;
        query_valid = 1;
      end
    end
  end

  // Drive match_ready
  always @(negedge clk) begin
    if (match_ready_hold_low) match_ready = 0;
    else match_ready = timing.chance(match_ready_percent);
  end

  // Watch the query and match ports
  always @(posedge clk) begin
    cycle++;
    if (model.expected.size() < outstanding_min) outstanding_min = model.expected.size();
    if (rst_n !== 1'b1) begin
      if (rst_n_before_edge !== 1'b1 && query_ready !== 1'b0) fail("query_ready high while rst_n is low");
      if (rst_n_before_edge !== 1'b1 && match_valid !== 1'b0) fail("match_valid high while rst_n is low");
      match_held = 0;
    end else begin
      if (core_outputs_live && $isunknown({query_ready, match_valid, scan_out}))
        fail("query_ready, match_valid or scan_out unknown after reset");
      if (core_outputs_live && match_valid && $isunknown(match_record)) fail("match_record unknown while valid");
      if (query_ready && cycle < clear_until_cycle) fail("query_ready high during a table clear");

      // Take an accepted request into the model
      if (query_valid && query_ready) begin
        if (!model.enable && !ctrl_write_active) fail("request accepted while the engine is disabled");
        model.accept(query_desc, query_tag, query_insert);
        request_taken = 1;
        idle_known = 0;
        accepted_requests++;
        last_progress_cycle = cycle;
        if (ctrl_write_active) accepted_during_ctrl_write++;
        if (query_insert) begin
          accepted_inserts++;
        end else begin
          accepted_queries++;
          accept_cycles.push_back(cycle);
          if (measuring) begin
            if (measure_skip > 0) begin
              measure_skip--;
            end else begin
              if (measure_count == 0) measure_first_cycle = cycle;
              measure_last_cycle = cycle;
              measure_count++;
            end
          end
        end
      end

      // Compare records in order
      if (match_held && (match_valid !== 1'b1 || match_record !== match_held_record))
        fail($sformatf("match output changed while stalled: held %s", record_text(match_held_record)));
      if (match_valid && !match_held && accept_cycles.size() > 0) last_latency = int'(cycle - accept_cycles[0]);
      if (match_valid && match_ready) begin
        if (accept_cycles.size() > 0) void'(accept_cycles.pop_front());
        if (model.expected.size() == 0) begin
          fail($sformatf("record with no query outstanding: %s", record_text(match_record)));
        end else begin
          logic [45:0] expected;
          expected = model.expected.pop_front();
          if (match_record !== expected)
            fail($sformatf("record mismatch\n    expected %s\n    got      %s", record_text(expected),
                           record_text(match_record)));
        end
        records_checked++;
        last_progress_cycle = cycle;
      end
      match_held = match_valid && !match_ready;
      match_held_record = match_record;
    end
  end

  // Track the core reset
  always @(negedge rst_n) begin
    core_reset_falls++;
    core_reset_fall_time = $realtime;
    model.core_reset();
    accept_cycles.delete();
    idle_known = 1;
    measuring = 0;
  end

  always @(posedge presetn) apb_reset_rise_time = $realtime;

  always @(posedge rst_n) begin
    core_reset_rise_time = $realtime;
    clear_from_cycle = cycle + 4;
    clear_until_cycle = cycle + CLEAR_CYCLES;
    clear_done_cycle = cycle + CLEAR_CYCLES + 64;
  end

  // APB outputs after reset, and quiet during the APB reset
  logic presetn_before_edge = 1;

  always @(negedge pclk) presetn_before_edge = presetn;

  always @(posedge pclk) begin
    if (presetn !== 1'b1 && presetn_before_edge !== 1'b1 && (pready !== 1'b0 || pslverr !== 1'b0 || prdata !== '0))
      fail("APB outputs not 0 while presetn is low");
    if (apb_outputs_live && $isunknown({pready, pslverr})) fail("pready or pslverr unknown after reset");
    if (apb_outputs_live && psel && penable && pready && $isunknown(prdata)) fail("prdata unknown on completion");
  end

  // APB outputs launch from the rising edge of pclk, so with zero-delay models they move only while pclk is high.
  // The assertion of presetn is the one exception.
  always @(pready or pslverr or prdata) begin
    if (apb_outputs_live && presetn === 1'b1 && pclk !== 1'b1)
      fail($sformatf("APB outputs changed while pclk is low: pready %b pslverr %b prdata %08h", pready, pslverr, prdata));
  end

  // APB master: one process runs every transfer and checks it against the model
  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
    bit start_now;
  } apb_request_t;

  typedef struct {
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int wait_cycles;
    realtime start_time;
    realtime end_time;
    longint start_cycle;
    longint end_cycle;
  } apb_result_t;

  apb_request_t apb_requests[$];
  event apb_kick;
  int apb_issued = 0;
  int apb_done = 0;
  logic [31:0] apb_done_data = '0;
  bit apb_done_error = 0;
  realtime apb_done_start_time = 0.0;
  realtime apb_done_end_time = 0.0;

  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] data, input bit start_now,
                            output logic [31:0] rdata, output bit error);
    apb_request_t request;
    int ticket;
    request.write = write;
    request.addr = addr;
    request.data = data;
    request.start_now = start_now;
    apb_requests.push_back(request);
    apb_issued++;
    ticket = apb_issued;
    ->apb_kick;
    wait (apb_done >= ticket);
    rdata = apb_done_data;
    error = apb_done_error;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    reg_access(1, addr, data, 0, unused, error);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    reg_access(0, addr, '0, 0, data, error);
  endtask

  // Relation of a transfer to the core reset
  typedef enum int {
    CORE_RUNNING,
    CORE_IN_RESET,
    CORE_RESET_FELL,
    CORE_RESET_NEAR
  } core_phase_t;

  function automatic core_phase_t core_phase(apb_result_t result, int falls_at_start, bit low_at_start);
    if (core_reset_falls != falls_at_start) begin
      apb_near_core_reset++;
      return CORE_RESET_FELL;
    end
    if (low_at_start && rst_n === 1'b0 && result.start_time - core_reset_fall_time >= 3 * pclk_period_ns) begin
      apb_in_core_reset++;
      return CORE_IN_RESET;
    end
    if (low_at_start || rst_n !== 1'b1 ||
        result.start_time - core_reset_rise_time < 2 * clk_period_ns + 4 * pclk_period_ns) begin
      apb_near_core_reset++;
      return CORE_RESET_NEAR;
    end
    return CORE_RUNNING;
  endfunction

  function automatic engine_state_t engine_state_during(bit idle_at_start);
    if (idle_at_start && idle_known) return ENGINE_IDLE;
    if (outstanding_min > RECORD_QUEUE_DEPTH) return ENGINE_BUSY;
    return ENGINE_UNKNOWN;
  endfunction

  // Judge a finished write
  function automatic void check_write(apb_request_t request, apb_result_t result, int falls_at_start,
                                      bit low_at_start, bit idle_at_start, bit enable_at_start);
    core_phase_t phase;
    write_outcome_t outcome;
    if (result.aborted) begin
      if (model.predict_write(request.addr, request.data, engine_state_during(idle_at_start)) != WRITE_REFUSED) begin
        uncertain_valid = 1;
        uncertain_addr = request.addr;
        uncertain_data = request.data;
      end
      return;
    end

    phase = core_phase(result, falls_at_start, low_at_start);
    if (phase == CORE_RESET_FELL) return;
    if (phase == CORE_IN_RESET) begin
      if (!result.error) fail($sformatf("write to %03h during core reset completed without pslverr", request.addr));
      if (result.wait_cycles != 0)
        fail($sformatf("write to %03h during core reset waited %0d cycles", request.addr, result.wait_cycles));
      return;
    end
    if (phase == CORE_RESET_NEAR && result.error) return;

    outcome = model.predict_write(request.addr, request.data, engine_state_during(idle_at_start));
    if (outcome == WRITE_ACCEPTED && result.error)
      fail($sformatf("write %08h to %03h refused, expected accepted", request.data, request.addr));
    if (outcome == WRITE_REFUSED && !result.error)
      fail($sformatf("write %08h to %03h accepted, expected pslverr", request.data, request.addr));
    if (!result.error) begin
      if (model.apply_write(request.addr, request.data)) begin
        clear_from_cycle = result.end_cycle;
        clear_until_cycle = result.end_cycle + CLEAR_CYCLES - 32;
        clear_done_cycle = result.end_cycle + CLEAR_CYCLES + 64;
        if (accepted_during_ctrl_write != 0) fail("request accepted before the table clear");
      end
    end else if (request.addr == ADDR_CTRL && !enable_at_start && accepted_during_ctrl_write != 0) begin
      fail("request accepted during a refused enable");
    end
  endfunction

  // Judge a finished read; expected and mask were taken when the transfer started
  function automatic void check_read(apb_request_t request, apb_result_t result, int falls_at_start,
                                     bit low_at_start, bit idle_at_start, logic [31:0] expected,
                                     logic [31:0] mask);
    core_phase_t phase;
    engine_state_t state;
    bit expect_error;
    logic [11:0] addr;
    addr = request.addr;
    if (result.aborted) return;

    phase = core_phase(result, falls_at_start, low_at_start);
    if (phase == CORE_IN_RESET || ((phase == CORE_RESET_FELL || phase == CORE_RESET_NEAR) && result.error)) begin
      if (!result.error) fail($sformatf("read of %03h during core reset completed without pslverr", addr));
      if (result.rdata !== '0) fail($sformatf("read of %03h during core reset gave %08h", addr, result.rdata));
      if (phase == CORE_IN_RESET && result.wait_cycles != 0)
        fail($sformatf("read of %03h during core reset waited %0d cycles", addr, result.wait_cycles));
      return;
    end

    // A read answered before a reset returns the value from before it
    state = ENGINE_UNKNOWN;
    expect_error = 0;
    if (phase == CORE_RESET_FELL) begin
      mask[2:1] = '0;
      if (addr == ADDR_STATUS) mask[8] = 0;
    end else begin
      state = engine_state_during(idle_at_start);
      model.predict_read(addr, state, expected, mask, expect_error);
    end

    // Settle a write that a reset of the APB domain interrupted
    if (uncertain_valid && addr == uncertain_addr) begin
      uncertain_valid = 0;
      if ((result.rdata & mask) !== (expected & mask)) begin
        void'(model.apply_write(uncertain_addr, uncertain_data));
        model.predict_read(addr, state, expected, mask, expect_error);
        $display("BENCH note: interrupted write %08h to %03h took effect", uncertain_data, uncertain_addr);
      end
    end

    if (phase != CORE_RESET_FELL && result.error !== expect_error)
      fail($sformatf("read of %03h: pslverr %0d, expected %0d", addr, result.error, expect_error));
    if ((result.rdata & mask) !== (expected & mask))
      fail($sformatf("read of %03h: got %08h, expected %08h (mask %08h)", addr, result.rdata, expected, mask));

    // Idle and clearing bits where timing settles them
    if (addr == ADDR_STATUS && !result.error) begin
      if (state == ENGINE_IDLE && !result.rdata[1]) fail("STATUS shows busy while the engine is idle");
      if (state == ENGINE_BUSY && result.rdata[1]) fail("STATUS shows idle while queries are in flight");
      if (result.start_cycle >= clear_from_cycle && result.end_cycle < clear_until_cycle && !result.rdata[2])
        fail("STATUS clearing low during a table clear");
      if (result.start_cycle >= clear_done_cycle && result.rdata[2]) fail("STATUS clearing high after the clear");
    end
  endfunction

  initial begin : apb_master
    apb_request_t request;
    apb_result_t result;
    int wait_limit;
    int falls_at_start;
    bit low_at_start;
    bit idle_at_start;
    bit enable_at_start;
    logic [31:0] expected;
    logic [31:0] mask;
    bit expect_error;

    forever begin
      while (apb_requests.size() == 0) @(apb_kick);
      request = apb_requests[0];

      // Start on the next falling edge, or at once to meet the first cycle after a reset
      if (!apb_aligned && !request.start_now) @(negedge pclk);
      void'(apb_requests.pop_front());
      apb_aligned = 0;
      apb_transfers++;
      result.rdata = '0;
      result.error = 0;
      result.aborted = 0;
      result.wait_cycles = 0;

      // Snapshot for judging the outcome
      falls_at_start = core_reset_falls;
      low_at_start = rst_n !== 1'b1;
      idle_at_start = idle_known;
      enable_at_start = model.enable;
      model.predict_read(request.addr, engine_state_during(idle_at_start), expected, mask, expect_error);
      if (request.write && request.addr == ADDR_CTRL) begin
        ctrl_write_active = 1;
        accepted_during_ctrl_write = 0;
      end

      // Setup phase
      psel = 1;
      penable = 0;
      pwrite = request.write;
      paddr = request.addr;
      pwdata = request.write ? request.data : random32();
      result.start_time = $realtime;
      result.start_cycle = cycle;
      outstanding_min = model.expected.size();
      wait_limit = $ceil((8.0 * clk_period_ns + 8.0 * pclk_period_ns) / pclk_period_ns);
      if (result.start_time - apb_reset_rise_time < 4 * pclk_period_ns) wait_limit += 3;
      @(posedge pclk or negedge presetn);
      if (presetn) @(negedge pclk or negedge presetn);

      // Access phase, bounded from its start
      if (presetn) begin
        penable = 1;
        forever begin
          @(posedge pclk or negedge presetn);
          if (!presetn) break;
          if (pready) begin
            result.rdata = prdata;
            result.error = pslverr;
            break;
          end
          result.wait_cycles++;
          if (result.wait_cycles >= wait_limit) begin
            fail($sformatf("APB transfer to %03h not complete after %0d pclk cycles", request.addr, wait_limit));
            break;
          end
        end
      end
      result.end_time = $realtime;
      result.end_cycle = cycle;
      if (result.wait_cycles > apb_longest_wait) apb_longest_wait = result.wait_cycles;

      // A reset of the APB domain ends the transfer without an answer
      if (!presetn) begin
        result.aborted = 1;
        apb_aborted++;
        psel = 0;
        penable = 0;
      end
      ctrl_write_active = 0;
      if (request.write)
        check_write(request, result, falls_at_start, low_at_start, idle_at_start, enable_at_start);
      else
        check_read(request, result, falls_at_start, low_at_start, idle_at_start, expected, mask);
      apb_done_data = result.rdata;
      apb_done_error = result.error;
      apb_done_start_time = result.start_time;
      apb_done_end_time = result.end_time;
      apb_done++;

      // Stay selected when the next transfer is already waiting
      if (!result.aborted) begin
        @(negedge pclk);
        if (apb_requests.size() > 0 && !apb_requests[0].start_now) begin
          apb_aligned = 1;
        end else begin
          psel = 0;
          penable = 0;
        end
      end
    end
  end

  // Short forms
  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    bit error;
    reg_write(addr, data, error);
  endtask

  task automatic read_reg(input logic [11:0] addr);
    logic [31:0] data;
    reg_read(addr, data);
  endtask

  task automatic clock_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Wait until every queued request is accepted
  task automatic wait_sent(input int patience = 20000);
    longint start;
    start = cycle;
    while (request_queue.size() > 0 || query_valid || workload_left > 0) begin
      @(negedge clk);
      if (cycle - last_progress_cycle > patience && cycle - start > patience) begin
        fail($sformatf("requests stuck: %0d queued", request_queue.size()));
        return;
      end
    end
  endtask

  // Wait until every record owed has arrived
  task automatic drain(input int patience = 20000);
    wait_sent(patience);
    while (model.expected.size() > 0) begin
      @(negedge clk);
      if (cycle - last_progress_cycle > patience) begin
        fail($sformatf("records stuck: %0d outstanding", model.expected.size()));
        model.expected.delete();
        return;
      end
    end
  endtask

  // Disable the engine and wait for idle
  task automatic go_idle();
    logic [31:0] status;
    if (model.enable) write_reg(ADDR_CTRL, 32'h0);
    for (int poll = 0; poll < 400; poll++) begin
      reg_read(ADDR_STATUS, status);
      if (status[1]) begin
        idle_known = 1;
        return;
      end
    end
    fail("engine not idle after 400 status reads");
  endtask

  task automatic enable_engine();
    write_reg(ADDR_CTRL, 32'h1);
  endtask

  // Configure while disabled and idle, then enable
  task automatic configure(input int ratio, input int chain_limit);
    go_idle();
    if (ratio >= 0) write_reg(ADDR_RATIO, 32'(ratio));
    if (chain_limit >= 0) write_reg(ADDR_CHAIN_LIMIT, 32'(chain_limit));
    enable_engine();
  endtask

  task automatic write_positions(input logic [7:0] positions[TABLES][KEY_BITS]);
    for (int t = 0; t < TABLES; t++)
      for (int w = 0; w < 3; w++) begin
        logic [31:0] word;
        word = '0;
        for (int b = 0; b < 4; b++)
          if (4 * w + b < KEY_BITS) word[8*b+:8] = positions[t][4*w+b];
        write_reg(ADDR_BITPOS + 12'(16 * t + 4 * w), word);
      end
  endtask

  // Check idle status, drop count and pool flags
  task automatic check_quiet();
    drain();
    go_idle();
    read_reg(ADDR_STATUS);
    read_reg(ADDR_DROP_COUNT);
  endtask

  // Both resets asserted together, then released; the falling edge starts every asynchronous reset
  task automatic power_up();
    #1.0;
    rst_n = 0;
    presetn = 0;
    apb_outputs_live = 0;
    core_outputs_live = 0;
    #(RESET_NS + 20.0 + random_below(40));
    @(negedge pclk);
    presetn = 1;
    #(random_below(10));
    rst_n = 1;
    clock_cycles(4);
    core_outputs_live = 1;
    apb_outputs_live = 1;
    repeat (12) @(negedge pclk);
  endtask

  // Workload queries meet the rate condition of the specification
  function automatic request_t workload_request();
    if (traffic_free) return free_request();
    workload_serial++;
    if (workload_insert_every > 0 && workload_serial % workload_insert_every == 0)
      return stimulus.insert(random_below(MAP_IDS), random_desc());
    for (int attempt = 0; attempt < 2000; attempt++) begin
      logic [255:0] desc;
      int total;
      int bank0;
      int bank1;
      int longest;
      if (chance(50)) desc = flip_bits(model.store[random_below(MAP_IDS)], 1 + random_below(40));
      else desc = random_desc();
      model.query_load(desc, total, bank0, bank1, longest);
      if (total >= workload_least_candidates && total <= 16 && bank0 <= 8 && bank1 <= 8 && longest <= 2) begin
        workload_candidates += total;
        workload_queries++;
        return stimulus.query(desc);
      end
    end
    fail("no workload query met the rate condition");
    return stimulus.query(random_desc());
  endfunction

  `include "exedra_lsh_tests.svh"

  // Bank queue bound
  localparam int QUEUE_PATIENCE = 2000;
  localparam int SPARE_IDS = 1000;

  int queue_next_bucket = 0;

  // Queried buckets count up from 0 in every table, and every key that no query reads lies from 256 up
  function automatic keys_t queried_keys();
    keys_t keys;
    for (int t = 0; t < TABLES; t++) keys[t] = 9'(queue_next_bucket);
    queue_next_bucket++;
    return keys;
  endfunction

  function automatic keys_t unread_keys();
    keys_t keys;
    for (int t = 0; t < TABLES; t++) keys[t] = 9'(256 + random_below(256));
    return keys;
  endfunction

  // File IDs of one bank in one table's bucket of a new query, and return the query
  task automatic file_bank_list(input int first_id, input int count, input int t, output logic [255:0] query);
    keys_t keys;
    keys = queried_keys();
    for (int i = 0; i < count; i++) begin
      keys_t id_keys;
      id_keys = unread_keys();
      id_keys[t] = keys[t];
      send_insert(first_id + 2 * i, desc_with_keys(random_desc(), id_keys));
    end
    query = desc_with_keys(random_desc(), keys);
  endtask

  // Send a heavy query of one bank, then pairs of an insert and a two-ID query of the same bank
  // Each insert directly follows a query, so the merge queues its write in that query's last merge cycle
  // beside the query's own reads, and each step from the heavy query's last one on can push three entries.
  task automatic queue_burst(input int bank, input logic [255:0] heavy, input int pairs,
                             input logic [255:0] light[$]);
    send_query(heavy);
    repeat (pairs) begin
      send_insert(SPARE_IDS + bank + 2 * random_below(12), desc_with_keys(random_desc(), unread_keys()));
      send_query(light[random_below(light.size())]);
    end
  endtask

  // Fail a list query that does not return exactly its length, all in its own bank
  function automatic void check_list_load(logic [255:0] query, int bank, int length);
    int total;
    int load[2];
    int longest;
    model.query_load(query, total, load[0], load[1], longest);
    if (total != length || load[bank] != length || load[1 - bank] != 0)
      fail($sformatf("list query of bank %0d meets %0d candidates, %0d and %0d unique in the banks; stated %0d",
                     bank, total, load[0], load[1], length));
  endfunction

  task automatic test_queue_bound();
    logic [255:0] heavy[2][4];
    logic [255:0] light[2][2][$];
    int light_tables[2] = '{3, 0};
    int next_id[2] = '{0, 1};

    enable_engine();

    // File four long lists and sixteen two-ID lists in each bank
    // The long lists sit in table 0 with 29 to 32 IDs, so that chain limits 0 to 7 give every length
    // from 1 to 32. The two-ID lists sit in table 3, whose walker is free while table 0 walks, and in
    // table 0 behind the long walk.
    $display("BENCH queue_bound: filing lists of one bank");
    for (int bank = 0; bank < 2; bank++) begin
      for (int c = 0; c < 4; c++) begin
        file_bank_list(next_id[bank], 29 + c, 0, heavy[bank][c]);
        next_id[bank] += 2 * (29 + c);
      end
      for (int p = 0; p < 2; p++)
        for (int l = 0; l < 8; l++) begin
          logic [255:0] query;
          file_bank_list(next_id[bank], 2, light_tables[p], query);
          next_id[bank] += 4;
          light[bank][p].push_back(query);
        end
    end
    drain();
    for (int bank = 0; bank < 2; bank++)
      for (int p = 0; p < 2; p++)
        foreach (light[bank][p][l]) check_list_load(light[bank][p][l], bank, 2);

    // Sweep the heavy length from an empty queue
    // The length sets the phase of the merge's issue stalls at the end of the heavy query, and so
    // how high the three-entry steps behind it can stack.
    $display("BENCH queue_bound: heavy lengths 1 to 32 in both banks, each followed by three insert and query pairs");
    for (int limit = 0; limit < 8; limit++) begin
      configure(-1, limit);
      for (int c = 0; c < 4; c++)
        for (int bank = 0; bank < 2; bank++) begin
          check_list_load(heavy[bank][c], bank, 4 * limit + c + 1);
          queue_burst(bank, heavy[bank][c], 3, light[bank][0]);
          drain(QUEUE_PATIENCE);
          clock_cycles(4);
        end
      $display("BENCH queue_bound: lengths %0d to %0d done", 4 * limit + 1, 4 * limit + 4);
    end

    // Mix lengths, pairs, list tables and match_ready stalls, not always from an empty queue
    for (int block = 0; block < 4; block++) begin
      int limit;
      limit = 4 + random_below(4);
      configure(-1, limit);
      $display("BENCH queue_bound: block %0d, chain limit %0d, 24 bursts with match_ready stalls", block, limit);
      for (int burst = 0; burst < 24; burst++) begin
        int bank;
        bank = random_below(2);
        queue_burst(bank, heavy[bank][random_below(4)], 1 + random_below(3), light[bank][random_below(2)]);
        if (chance(60)) begin
          clock_cycles(random_below(60));
          match_ready_hold_low = 1;
          clock_cycles(1 + random_below(40));
          match_ready_hold_low = 0;
        end
        if (chance(50)) drain(QUEUE_PATIENCE);
        else wait_sent(QUEUE_PATIENCE);
      end
      drain(QUEUE_PATIENCE);
    end
    check_quiet();
  endtask

  // Watchdog
  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run longer than %0.0f us", watchdog_us));
    finish_run();
  end

  // Run
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 8.695;
    if (!$value$plusargs("pclk_ns=%f", pclk_period_ns)) pclk_period_ns = 20.0;
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us = 4000.0;
    seed_generators(seed);
    model = new();
    $display("BENCH test %s seed %0d clk %0.3f ns pclk %0.3f ns", test_name, seed, clk_period_ns, pclk_period_ns);

    // Quiet inputs
    clk = 0;
    pclk = 0;
    query_valid = 0;
    query_desc = '0;
    query_tag = '0;
    query_insert = 0;
    match_ready = 1;
    match_ready_percent = 100;
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = '0;
    pwdata = '0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;

    // Clocks, with a seeded phase between them
    fork
      forever #(clk_period_ns / 2.0) clk = ~clk;
      begin
        real stretch;
        #(random_below(1000) * pclk_period_ns / 1000.0);

        // Stretch one high phase when a test asks, so that a transfer can start off the pclk grid
        forever begin
          #(pclk_period_ns / 2.0) pclk = 1;
          stretch = pclk_stretch_ns;
          pclk_stretch_ns = 0.0;
          #(pclk_period_ns / 2.0 + stretch) pclk = 0;
        end
      end
    join_none

    power_up();
    case (test_name)
      "workload": test_workload();
      "rate": test_rate();
      "full_load": test_full_load();
      "ordering": test_ordering();
      "bank_skew": test_bank_skew();
      "ratio": test_ratio();
      "config": test_config();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "pool_full": test_pool_full();
      "backpressure": test_backpressure();
      "random": test_random();
      "queue_bound": test_queue_bound();
      "clear_restart": test_clear_restart();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
