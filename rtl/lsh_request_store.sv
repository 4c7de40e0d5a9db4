// Request store

module lsh_request_store #(
  parameter int DEPTH = 8,
  parameter int SLOT_W = 3,
  parameter int HOLD = 13
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     write,
  input  logic [255:0]             write_desc,
  input  logic [15:0]              write_tag,
  output logic                     room,
  output logic                     room_next,
  output logic                     empty,

  input  logic [1:0][(1<<SLOT_W)-1:0] store_rd_select,
  output logic [1:0][255:0]        store_rd_desc,
  input  logic [SLOT_W-1:0]        select_slot,
  output logic [15:0]              select_tag,

  input  logic [1:0]               insert_done,
  input  logic [1:0][SLOT_W-1:0]   insert_done_slot,
  input  logic                     query_merged,
  input  logic [SLOT_W-1:0]        query_merged_slot,
  input  logic                     result_taken,
  input  logic [SLOT_W-1:0]        result_taken_slot
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [255:0]       desc_entry [DEPTH];
  logic [15:0]        tag_entry [DEPTH];
  logic [DEPTH-1:0]   taken_q;
  logic [DEPTH-1:0]   held_q;
  logic [HOLD-1:0]    hold_valid_q;
  logic [HOLD-1:0][SLOT_W-1:0] hold_slot_q;
  logic [SLOT_W-1:0]  write_ptr_q;
  logic [SLOT_W-1:0]  free_ptr_q;
  logic [COUNT_W-1:0] used_q;
  logic [COUNT_W-1:0] used_next;
  logic               release_head;
  logic [DEPTH-1:0]   entry_write;
  logic [DEPTH-1:0]   entry_taken;
  logic [DEPTH-1:0]   entry_held;
  logic               desc_write_q;
  logic [SLOT_W-1:0]  desc_slot_q;

  // Step a slot pointer around the ring
  function automatic logic [SLOT_W-1:0] step(input logic [SLOT_W-1:0] ptr);
    return (ptr == SLOT_W'(DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  // Write the descriptor one cycle after its entry
  // The descriptor comes from the broadcast register, which holds the request in the cycle after
  // the write, so that only that register's wires cross the middle of the central band.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_write_q <= 1'b0;
    end else begin
      desc_write_q <= write;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      desc_slot_q <= write_ptr_q;
    end
  end

  // Gate each entry's clock on its write
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic         gated_clk;
    logic         desc_gated_clk;
    logic [255:0] desc_q;
    logic [15:0]  tag_q;

    assign entry_write[e] = write & (write_ptr_q == SLOT_W'(e));

    clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write[e]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    clock_gate u_desc_gate (
      .clk       (clk),
      .enable    (desc_write_q & (desc_slot_q == SLOT_W'(e))),
      .scan_en   (scan_en),
      .gated_clk (desc_gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      tag_q <= write_tag;
    end

    always_ff @(posedge desc_gated_clk) begin
      desc_q <= write_desc;
    end

    assign desc_entry[e] = desc_q;
    assign tag_entry[e] = tag_q;
  end

  // Delay each query's merge by the hold time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid_q <= '0;
    end else begin
      hold_valid_q <= {hold_valid_q[HOLD-2:0], query_merged};
    end
  end

  always_ff @(posedge clk) begin
    hold_slot_q <= {hold_slot_q[HOLD-2:0], query_merged_slot};
  end

  // Collect completions from both banks, the selection and the hold
  // An insert has no hold, so its bank write ends both.
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      entry_taken[e] = (insert_done[0] & (insert_done_slot[0] == SLOT_W'(e)))
                     | (insert_done[1] & (insert_done_slot[1] == SLOT_W'(e)))
                     | (result_taken & (result_taken_slot == SLOT_W'(e)));
      entry_held[e] = (insert_done[0] & (insert_done_slot[0] == SLOT_W'(e)))
                    | (insert_done[1] & (insert_done_slot[1] == SLOT_W'(e)))
                    | (hold_valid_q[HOLD-1] & (hold_slot_q[HOLD-1] == SLOT_W'(e)));
    end
  end

  // Free the oldest entry once its results are taken and its hold is over
  assign release_head = taken_q[free_ptr_q] & held_q[free_ptr_q];

  // Keep both per entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_q <= '0;
      held_q <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (release_head && free_ptr_q == SLOT_W'(e)) begin
          taken_q[e] <= 1'b0;
          held_q[e] <= 1'b0;
        end else begin
          if (entry_taken[e]) begin
            taken_q[e] <= 1'b1;
          end
          if (entry_held[e]) begin
            held_q[e] <= 1'b1;
          end
        end
      end
    end
  end

  // Move the write and free pointers
  assign used_next = used_q + COUNT_W'(write) - COUNT_W'(release_head);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      free_ptr_q <= '0;
      used_q <= '0;
    end else begin
      if (write) begin
        write_ptr_q <= step(write_ptr_q);
      end
      if (release_head) begin
        free_ptr_q <= step(free_ptr_q);
      end
      used_q <= used_next;
    end
  end

  // Report room
  assign room = used_q != COUNT_W'(DEPTH);
  assign room_next = used_next != COUNT_W'(DEPTH);
  assign empty = used_q == '0;

  // Read the descriptors by their select lines
  for (genvar b = 0; b < 2; b++) begin : g_read
    logic [255:0] desc;

    always_comb begin
      desc = '0;
      for (int e = 0; e < DEPTH; e++) begin
        if (store_rd_select[b][e]) begin
          desc = desc | desc_entry[e];
        end
      end
    end

    assign store_rd_desc[b] = desc;
  end

  // Read the tag for the record
  assign select_tag = tag_entry[select_slot];

endmodule
