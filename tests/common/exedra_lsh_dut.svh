// Top ports and instance

  // Start from the bench's reset, data and test-mode levels
  logic clk = 0;
  logic rst_n = RESET_START;
  logic query_valid = 0;
  logic [255:0] query_desc = {256{DATA_START}};
  logic [15:0] query_tag = {16{DATA_START}};
  logic query_insert = DATA_START;
  logic query_ready;
  logic match_valid;
  logic [45:0] match_record;
  logic match_ready = 1;
  logic pclk = 0;
  logic presetn = RESET_START;
  logic psel = 0;
  logic penable = 0;
  logic pwrite = DATA_START;
  logic [11:0] paddr = {12{DATA_START}};
  logic [31:0] pwdata = {32{DATA_START}};
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_en = TEST_MODE_START;
  logic test_mode = TEST_MODE_START;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  exedra_lsh dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .query_valid  (query_valid),
    .query_desc   (query_desc),
    .query_tag    (query_tag),
    .query_insert (query_insert),
    .query_ready  (query_ready),
    .match_valid  (match_valid),
    .match_record (match_record),
    .match_ready  (match_ready),
    .pclk         (pclk),
    .presetn      (presetn),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
