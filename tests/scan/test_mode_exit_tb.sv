// Leaving test mode after a scan load

`timescale 1ns/1ps

module test_mode_exit_tb;

  import lsh_model_pkg::*;

  localparam int CHAINS = 32;
  localparam int LOAD_SHIFTS = 600;
  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam real CLK_PERIOD_NS = 8.695;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam int STATUS_POLLS = 400;
  localparam int QUERY_WAIT = 2000;
  localparam int RECORD_WAIT = 300;
  localparam int ERRORS_SHOWN = 12;
  localparam real RESET_MINIMUM_NS = 80.0;

  localparam logic [31:0] STATUS_CLEARING = 32'h0000_0006;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0002;
  localparam logic [31:0] STATUS_ENABLED_IDLE = 32'h0000_0003;

  // Start in shift mode, resets released
  localparam logic RESET_START = 1'b1;
  localparam logic DATA_START = 1'b0;
  localparam logic TEST_MODE_START = 1'b1;

`include "exedra_lsh_dut.svh"

  int errors = 0;
  bit functional_clocks = 0;
  bit left_test_mode = 0;
  bit before_transfers = 1;
  bit before_enable = 1;
  bit before_queries = 1;
  int stray_accesses = 0;
  int stray_writes = 0;
  int stray_mapped_writes = 0;
  int stray_ready_pulses = 0;
  logic [45:0] records [$];
  int early_records = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= ERRORS_SHOWN) $display("EXIT ERROR: %s", text);
  endfunction

  // Run pclk throughout, off the shift clock's edges, and clk freely once test mode is left
  initial begin
    #3.1;
    forever #(PCLK_PERIOD_NS / 2) pclk = ~pclk;
  end

  initial begin
    wait (functional_clocks);
    forever #(CLK_PERIOD_NS / 2) clk = ~clk;
  end

  // Count register file accesses that no transfer asked for
  // These and the synchronizer stages are probed by their net names in the routed netlist, since
  // the ports cannot tell a scan value from a write that the crossing performed.
  function automatic void count_access();
    if (dut.\u_reg_file.access_q ) begin
      stray_accesses++;
      if (dut.\u_reg_file.access_write_q ) begin
        stray_writes++;
        if (dut.\u_reg_file.mapped ) stray_mapped_writes++;
      end
    end
  endfunction

  always @(negedge clk) begin
    if (left_test_mode && before_transfers) count_access();
  end

  // Watch the ports
  always @(negedge clk) begin
    if (left_test_mode && match_valid && match_ready) begin
      if (before_queries) early_records++;
      else records.push_back(match_record);
    end
    if (left_test_mode && before_enable && rst_n && query_ready) begin
      fail($sformatf("query_ready high at %0t before the engine was enabled", $realtime));
    end
  end

  // Count pready pulses outside a transfer
  // APB allows them, so they are only reported, as a sign that the crossing was still answering a
  // request from the scan load.
  always @(negedge pclk) begin
    if (left_test_mode && pready && !psel) stray_ready_pulses++;
  end

  // Apply one shift clock
  task automatic shift(input logic [CHAINS-1:0] bits);
    scan_in = bits;
    #(SHIFT_PERIOD_NS / 2);
    clk = 1;
    #(SHIFT_PERIOD_NS / 2);
    clk = 0;
  endtask

`include "apb_transfer.svh"

  // Stop counting stray accesses once the first transfer starts
  always @(posedge psel) before_transfers = 0;

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    bit error;
    bit done;
    apb_transfer(0, address, '0, value, error, done);
    if (!done) return;
    if (error) fail($sformatf("read of %s ended with pslverr", name));
    else if (value !== expected) fail($sformatf("%s reads 0x%08x, expected 0x%08x", name, value, expected));
    else $display("exit: %s reads 0x%08x", name, value);
  endtask

  // Send one request, giving up after QUERY_WAIT cycles
  task automatic send(input logic [255:0] desc, input logic [15:0] tag, input bit insert);
    int cycles = 0;
    @(negedge clk);
    query_valid = 1;
    query_desc = desc;
    query_tag = tag;
    query_insert = insert;
    while (!query_ready && cycles < QUERY_WAIT) begin
      @(negedge clk);
      cycles++;
    end
    if (!query_ready) fail($sformatf("request with tag 0x%04x (insert %0d) not accepted in %0d cycles", tag, insert, QUERY_WAIT));
    @(negedge clk);
    query_valid = 0;
    query_insert = 0;
  endtask

  // Expected bit-position word w of table t after reset
  function automatic logic [31:0] bitpos_reset(int t, int w);
    logic [31:0] word = '0;
    for (int b = 0; b < 4 && 4 * w + b < 9; b++) begin
      word[8*b +: 8] = 8'((64 * t + 7 * (4 * w + b)) % 256);
    end
    return word;
  endfunction

  initial begin
    int seed;
    string exit_mode;
    real reset_ns;
    bit with_resets;
    logic [31:0] value;
    bit error;
    bit done;
    int polls;
    logic [255:0] desc;
    logic [9:0] id;
    logic [15:0] miss_tag;
    logic [15:0] insert_tag;
    logic [15:0] hit_tag;
    logic [45:0] expected [2];

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("exit=%s", exit_mode)) exit_mode = "reset";
    if (!$value$plusargs("reset_ns=%f", reset_ns)) reset_ns = RESET_MINIMUM_NS;
    if (exit_mode != "reset" && exit_mode != "no_reset") begin
      $display("EXIT ERROR: unknown +exit=%s", exit_mode);
      $display("EXIT FAIL");
      $finish;
    end
    with_resets = exit_mode == "reset";
    void'($urandom(seed));
    if (with_resets) $display("exit: seed %0d, leaving test mode with both resets asserted", seed);
    else $display("exit: seed %0d, leaving test mode with no reset", seed);

    // Load every chain with random bits
    $display("exit: shifting %0d random bits into each of %0d chains", LOAD_SHIFTS, CHAINS);
    #(SHIFT_PERIOD_NS / 2);
    for (int t = 0; t < LOAD_SHIFTS; t++) shift($urandom());

    // Leave test mode, with the resets across the fall when asked
    scan_en = 0;
    #(SHIFT_PERIOD_NS / 2);
    if (with_resets) begin
      $display("exit: asserting rst_n and presetn at %0t", $realtime);
      rst_n = 0;
      presetn = 0;
      #(SHIFT_PERIOD_NS / 2);
    end
    $display("exit: lowering test_mode at %0t", $realtime);
    test_mode = 0;
    left_test_mode = 1;
    #1.3;

    // Count an access left by the load, which the first clk edge performs
    count_access();
    $display("EXIT reset synchronizer stages after the fall: core %0d %0d, APB %0d %0d", dut.\u_core_reset.stage1_q ,
             dut.\u_core_reset.stage2_q , dut.\u_apb_reset.stage1_q , dut.\u_apb_reset.stage2_q );
    functional_clocks = 1;
    #(reset_ns);
    if (with_resets) begin
      $display("exit: releasing both resets at %0t, %0.1f ns after the fall", $realtime, reset_ns);
      rst_n = 1;
      presetn = 1;
    end

    // Wait for the core to be seen out of reset and for the table clear
    polls = 0;
    value = '0;
    error = 1;
    while (polls < STATUS_POLLS && (error || value != STATUS_IDLE)) begin
      apb_transfer(0, ADDR_STATUS, '0, value, error, done);
      polls++;
      if (!done) break;
      if (error && value !== '0) fail($sformatf("refused STATUS read gives prdata 0x%08x", value));
      if (!error && value !== STATUS_CLEARING && value !== STATUS_IDLE) begin
        fail($sformatf("STATUS reads 0x%08x after the release, expected 0x%08x or 0x%08x", value, STATUS_CLEARING,
                       STATUS_IDLE));
        break;
      end
    end
    if (done && !error && value == STATUS_IDLE) $display("exit: STATUS reads 0x%08x after %0d reads", value, polls);
    else fail($sformatf("STATUS never read 0x%08x in %0d reads", STATUS_IDLE, polls));
    $display("EXIT register file accesses with no transfer: %0d, writes %0d, to a mapped address %0d",
             stray_accesses, stray_writes, stray_mapped_writes);
    $display("EXIT pready pulses with no transfer: %0d", stray_ready_pulses);
    if (stray_accesses != 0) fail("the register file ran an access that no transfer asked for");

    // Read every register at its reset value
    expect_read(ADDR_CTRL, 32'h0, "CTRL");
    expect_read(ADDR_RATIO, 32'(RATIO_RESET), "RATIO");
    expect_read(ADDR_CHAIN_LIMIT, 32'(CHAIN_LIMIT_RESET), "CHAIN_LIMIT");
    expect_read(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT");
    for (int t = 0; t < 4; t++) begin
      for (int w = 0; w < 3; w++) begin
        expect_read(ADDR_BITPOS + 12'(16 * t + 4 * w), bitpos_reset(t, w), $sformatf("BITPOS %0d word %0d", t, w));
      end
    end

    // Enable the engine
    before_enable = 0;
    apb_transfer(1, ADDR_CTRL, 32'h1, value, error, done);
    if (done && error) fail("the enable write ended with pslverr");
    $display("exit: engine enabled at %0t", $realtime);

    // Query, insert and query one descriptor
    desc = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    id = 10'($urandom_range(1, 1023));
    miss_tag = 16'($urandom());
    insert_tag = {6'($urandom()), id};
    hit_tag = 16'($urandom());
    expected[0] = make_record(miss_tag, 10'd0, NO_DISTANCE, NO_DISTANCE, 1'b0, 1'b0);
    expected[1] = make_record(hit_tag, id, 0, NO_DISTANCE, 1'b1, 1'b0);
    before_queries = 0;
    $display("exit: query, insert of ID %0d, query of the same descriptor", id);
    send(desc, miss_tag, 0);
    send(desc, insert_tag, 1);
    send(desc, hit_tag, 0);
    for (int cycle = 0; cycle < RECORD_WAIT && records.size() < 2; cycle++) @(negedge clk);
    repeat (20) @(negedge clk);

    // Check the records
    if (early_records != 0) fail($sformatf("%0d records left before the first query", early_records));
    if (records.size() != 2) fail($sformatf("%0d records after the queries, expected 2", records.size()));
    for (int r = 0; r < 2 && r < records.size(); r++) begin
      if (records[r] !== expected[r]) begin
        fail($sformatf("record %0d is 0x%012x, expected 0x%012x", r, records[r], expected[r]));
      end else begin
        $display("exit: record %0d is 0x%012x (tag 0x%04x, ID %0d, distances %0d and %0d, accepted %0d)", r,
                 records[r], records[r][45:30], records[r][29:20], records[r][19:11], records[r][10:2],
                 records[r][1]);
      end
    end
    expect_read(ADDR_STATUS, STATUS_ENABLED_IDLE, "STATUS");

    if (errors == 0) begin
      $display("EXIT PASS");
    end else begin
      $display("exit: %0d errors", errors);
      $display("EXIT FAIL");
    end
    $finish;
  end

endmodule
