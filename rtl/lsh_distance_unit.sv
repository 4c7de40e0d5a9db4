// Hamming distance unit

module lsh_distance_unit #(
  parameter int SLOT_W = 3
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Bank queue head
  input  logic              bank_valid,
  output logic              bank_ready,
  input  logic              bank_write,
  input  logic [8:0]        bank_row,
  input  logic [9:0]        bank_id,
  input  logic [SLOT_W-1:0] bank_slot,

  // Count queue head
  input  logic              count_valid,
  output logic              count_ready,
  input  logic [9:0]        count_value,
  input  logic [SLOT_W-1:0] count_slot,
  input  logic              count_truncated,

  // Request store read port, one select line a slot
  output logic [(1<<SLOT_W)-1:0] store_rd_select,
  input  logic [255:0]      store_rd_desc,

  // Insert completion
  output logic              insert_done,
  output logic [SLOT_W-1:0] insert_done_slot,

  // Partial result, one per query in query order
  output logic              result_valid,
  input  logic              result_ready,
  output logic [SLOT_W-1:0] result_slot,
  output logic [8:0]        result_best_distance,
  output logic [9:0]        result_best_id,
  output logic [8:0]        result_second_distance,
  output logic              result_truncated
);

  localparam logic [8:0] NO_DISTANCE = 9'd511;
  localparam int SLOTS = 1 << SLOT_W;

  logic                running;

  logic                issue_valid;
  logic                issue_write;
  logic [8:0]          issue_row;
  logic [9:0]          issue_id;
  logic [SLOT_W-1:0]   issue_slot;
  logic [SLOTS-1:0]    issue_select;

  logic [3:0][63:0]    read_word;

  logic                access_read;
  logic                access_write;
  logic [9:0]          access_id;
  logic [SLOT_W-1:0]   access_slot;
  logic [255:0]        access_query;
  logic                access_clk;

  logic                compare_valid;
  logic [9:0]          compare_id;
  logic [SLOT_W-1:0]   compare_slot;
  logic [255:0]        stored_word;
  logic [255:0]        query_word;
  logic                compare_clk;

  logic                distance_valid;
  logic [8:0]          distance;
  logic [9:0]          distance_id;
  logic [SLOT_W-1:0]   distance_slot;

  logic [8:0]          partial_best_distance [SLOTS];
  logic [9:0]          partial_best_id [SLOTS];
  logic [8:0]          partial_second_distance [SLOTS];
  logic [9:0]          partial_read_count [SLOTS];

  logic [8:0]          current_best_distance;
  logic [9:0]          current_best_id;
  logic [8:0]          current_second_distance;
  logic                new_is_best;
  logic                new_is_second;
  logic [8:0]          merged_best_distance;
  logic [9:0]          merged_best_id;
  logic [8:0]          merged_second_distance;

  logic                pending_valid;
  logic [9:0]          pending_count;
  logic [SLOT_W-1:0]   pending_slot;
  logic                pending_truncated;
  logic                result_taken;

  // Leave reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // Pop the bank queue whenever it has an entry, because nothing after the pop can stall
  assign bank_ready = running;

  // Take the bank queue head
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= bank_valid & bank_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_valid & bank_ready) begin
      issue_write <= bank_write;
      issue_row <= bank_row;
      issue_id <= bank_id;
      issue_slot <= bank_slot;
      issue_select <= SLOTS'(1) << bank_slot;
    end
  end

  // Fetch the insert's or the query's descriptor
  // The slot goes out decoded, so that the store's read multiplexer starts from flops.
  assign store_rd_select = issue_select;

  // Access the bank
  sram_512x64 u_ram0 (
    .clk    (clk),
    .enable (issue_valid),
    .write  (issue_write),
    .addr   (issue_row),
    .wdata  (store_rd_desc[63:0]),
    .rdata  (read_word[0])
  );

  sram_512x64 u_ram1 (
    .clk    (clk),
    .enable (issue_valid),
    .write  (issue_write),
    .addr   (issue_row),
    .wdata  (store_rd_desc[127:64]),
    .rdata  (read_word[1])
  );

  sram_512x64 u_ram2 (
    .clk    (clk),
    .enable (issue_valid),
    .write  (issue_write),
    .addr   (issue_row),
    .wdata  (store_rd_desc[191:128]),
    .rdata  (read_word[2])
  );

  sram_512x64 u_ram3 (
    .clk    (clk),
    .enable (issue_valid),
    .write  (issue_write),
    .addr   (issue_row),
    .wdata  (store_rd_desc[255:192]),
    .rdata  (read_word[3])
  );

  // Track the access cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_read <= 1'b0;
      access_write <= 1'b0;
    end else begin
      access_read <= issue_valid & ~issue_write;
      access_write <= issue_valid & issue_write;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      access_id <= issue_id;
      access_slot <= issue_slot;
    end
  end

  clock_gate u_gate_access (
    .clk       (clk),
    .enable    (issue_valid & ~issue_write),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_query <= store_rd_desc;
  end

  // Report the finished write
  assign insert_done = access_write;
  assign insert_done_slot = access_slot;

  // Track the compare cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= access_read;
    end
  end

  clock_gate u_gate_compare (
    .clk       (clk),
    .enable    (access_read),
    .scan_en   (scan_en),
    .gated_clk (compare_clk)
  );

  // Take the macro outputs straight into flops, because the macros' clock-to-output leaves no
  // time for logic in the access cycle.
  always_ff @(posedge compare_clk) begin
    stored_word <= read_word;
    query_word <= access_query;
    compare_id <= access_id;
    compare_slot <= access_slot;
  end

  // Count differing bits
  lsh_popcount #(
    .TAG_W (SLOT_W + 10)
  ) u_popcount (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (compare_valid),
    .in_bits   (stored_word ^ query_word),
    .in_tag    ({compare_slot, compare_id}),
    .out_valid (distance_valid),
    .out_count (distance),
    .out_tag   ({distance_slot, distance_id})
  );

  // Rank the new distance against its own query's partial result
  assign current_best_distance = partial_best_distance[distance_slot];
  assign current_best_id = partial_best_id[distance_slot];
  assign current_second_distance = partial_second_distance[distance_slot];

  assign new_is_best = (distance < current_best_distance)
                     | ((distance == current_best_distance) & (distance_id < current_best_id));
  assign new_is_second = ~new_is_best & (distance < current_second_distance);

  assign merged_best_distance = new_is_best ? distance : current_best_distance;
  assign merged_best_id = new_is_best ? distance_id : current_best_id;
  assign merged_second_distance = new_is_best ? current_best_distance
                                : new_is_second ? distance
                                : current_second_distance;

  // Keep a partial result for every request store slot. A later query's reads can arrive
  // before an earlier query's count, and each read updates only the entry of its own slot.
  for (genvar i = 0; i < SLOTS; i++) begin : g_partial
    logic       update;
    logic       clear;
    logic       occupied;
    logic       entry_clk;
    logic [8:0] best_distance;
    logic [9:0] best_id;
    logic [8:0] second_distance;
    logic [9:0] read_count;

    assign update = distance_valid & (distance_slot == i);
    assign clear = result_taken & (pending_slot == i);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        occupied <= 1'b0;
      end else if (update) begin
        occupied <= 1'b1;
      end else if (clear) begin
        occupied <= 1'b0;
      end
    end

    clock_gate u_gate_entry (
      .clk       (clk),
      .enable    (update),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      best_distance <= merged_best_distance;
      best_id <= merged_best_id;
      second_distance <= merged_second_distance;
      read_count <= partial_read_count[i] + 10'd1;
    end

    // Read an unoccupied entry as an empty result
    assign partial_best_distance[i] = occupied ? best_distance : NO_DISTANCE;
    assign partial_best_id[i] = occupied ? best_id : 10'd0;
    assign partial_second_distance[i] = occupied ? second_distance : NO_DISTANCE;
    assign partial_read_count[i] = occupied ? read_count : 10'd0;
  end

  // Hold the count queue head. Take the next one only from an empty holder, which keeps
  // count_ready on flops for its long route back to the merge.
  assign count_ready = running & ~pending_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (count_valid & count_ready) begin
      pending_valid <= 1'b1;
    end else if (result_taken) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (count_valid & count_ready) begin
      pending_count <= count_value;
      pending_slot <= count_slot;
      pending_truncated <= count_truncated;
    end
  end

  // Offer the oldest query once all its reads are counted
  assign result_valid = pending_valid & (partial_read_count[pending_slot] == pending_count);
  assign result_taken = result_valid & result_ready;

  assign result_slot = pending_slot;
  assign result_best_distance = partial_best_distance[pending_slot];
  assign result_best_id = partial_best_id[pending_slot];
  assign result_second_distance = partial_second_distance[pending_slot];
  assign result_truncated = pending_truncated;

endmodule
