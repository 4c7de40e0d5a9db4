// Hash-table partition

module lsh_table #(
  parameter int QUERY_DEPTH = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         req_valid,
  input  logic [255:0] req_desc,
  input  logic [9:0]   req_id,
  input  logic         req_insert,
  output logic         req_ready,
  output logic         cand_valid,
  output logic [9:0]   cand_id0,
  output logic [9:0]   cand_id1,
  output logic [1:0]   cand_count,
  output logic         cand_last,
  output logic         cand_truncated,
  input  logic         cand_ready,
  input  logic [71:0]  cfg_bitpos,
  input  logic [2:0]   cfg_chain_limit,
  input  logic         cfg_clear,
  output logic         stat_pool_full,
  output logic         stat_drop,
  output logic         stat_clearing,
  output logic         stat_idle
);

  logic [71:0]  bitpos_q;
  logic [2:0]   chain_limit_q;
  logic         clear_q;

  logic         clearing_next;
  logic         head_valid;
  logic [255:0] head_desc;
  logic [9:0]   head_id;
  logic         head_insert;
  logic         head_pop;
  logic [8:0]   head_key;

  logic         bucket_enable;
  logic         bucket_write;
  logic [8:0]   bucket_addr;
  logic [63:0]  bucket_wdata;
  logic [63:0]  bucket_rdata;
  logic         pool_enable;
  logic         pool_write;
  logic [8:0]   pool_addr;
  logic [63:0]  pool_wdata;
  logic [63:0]  pool_rdata;

  logic         beat_valid;
  logic [9:0]   beat_id0;
  logic [9:0]   beat_id1;
  logic [1:0]   beat_count;
  logic         beat_last;
  logic         beat_truncated;
  logic         beat_ready;
  logic         walker_busy;

  // Register the configuration at the pin edge
  always_ff @(posedge clk) begin
    bitpos_q <= cfg_bitpos;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_limit_q <= '0;
      clear_q <= 1'b0;
    end else begin
      chain_limit_q <= cfg_chain_limit;
      clear_q <= cfg_clear;
    end
  end

  // Buffer whole requests
  lsh_request_buffer #(
    .DEPTH (QUERY_DEPTH)
  ) u_request_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .clearing_next (clearing_next),
    .req_valid     (req_valid),
    .req_desc      (req_desc),
    .req_id        (req_id),
    .req_insert    (req_insert),
    .req_ready     (req_ready),
    .head_valid    (head_valid),
    .head_desc     (head_desc),
    .head_id       (head_id),
    .head_insert   (head_insert),
    .head_pop      (head_pop)
  );

  // Form the key at the head
  lsh_key_select u_key_select (
    .desc   (head_desc),
    .bitpos (bitpos_q),
    .key    (head_key)
  );

  // Walk the bucket and its chain
  lsh_walker u_walker (
    .clk            (clk),
    .rst_n          (rst_n),
    .head_valid     (head_valid),
    .head_key       (head_key),
    .head_id        (head_id),
    .head_insert    (head_insert),
    .head_pop       (head_pop),
    .chain_limit    (chain_limit_q),
    .clear_start    (clear_q),
    .bucket_enable  (bucket_enable),
    .bucket_write   (bucket_write),
    .bucket_addr    (bucket_addr),
    .bucket_wdata   (bucket_wdata),
    .bucket_rdata   (bucket_rdata),
    .pool_enable    (pool_enable),
    .pool_write     (pool_write),
    .pool_addr      (pool_addr),
    .pool_wdata     (pool_wdata),
    .pool_rdata     (pool_rdata),
    .beat_valid     (beat_valid),
    .beat_id0       (beat_id0),
    .beat_id1       (beat_id1),
    .beat_count     (beat_count),
    .beat_last      (beat_last),
    .beat_truncated (beat_truncated),
    .beat_ready     (beat_ready),
    .clearing       (stat_clearing),
    .clearing_next  (clearing_next),
    .pool_full      (stat_pool_full),
    .drop           (stat_drop),
    .busy           (walker_busy)
  );

  // Place the bucket table and the overflow pool
  sram_512x64 u_bucket_ram (
    .clk    (clk),
    .enable (bucket_enable),
    .write  (bucket_write),
    .addr   (bucket_addr),
    .wdata  (bucket_wdata),
    .rdata  (bucket_rdata)
  );

  sram_512x64 u_pool_ram (
    .clk    (clk),
    .enable (pool_enable),
    .write  (pool_write),
    .addr   (pool_addr),
    .wdata  (pool_wdata),
    .rdata  (pool_rdata)
  );

  // Send candidate beats from the pin-edge register
  lsh_cand_output u_cand_output (
    .clk            (clk),
    .rst_n          (rst_n),
    .beat_valid     (beat_valid),
    .beat_id0       (beat_id0),
    .beat_id1       (beat_id1),
    .beat_count     (beat_count),
    .beat_last      (beat_last),
    .beat_truncated (beat_truncated),
    .beat_ready     (beat_ready),
    .cand_valid     (cand_valid),
    .cand_id0       (cand_id0),
    .cand_id1       (cand_id1),
    .cand_count     (cand_count),
    .cand_last      (cand_last),
    .cand_truncated (cand_truncated),
    .cand_ready     (cand_ready)
  );

  // Flag an empty partition
  // An arriving request clears the flag on its own edge, so the top never
  // sees an idle partition while it hands over a request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_idle <= 1'b1;
    end else begin
      stat_idle <= ~head_valid & ~walker_busy & ~(req_valid & req_ready);
    end
  end

  // Tie off scan until the flow stitches the chains
  assign scan_out = '0;

endmodule
