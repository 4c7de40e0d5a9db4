// Bucket and overflow walker

module lsh_walker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        head_valid,
  input  logic [8:0]  head_key,
  input  logic [9:0]  head_id,
  input  logic        head_insert,
  output logic        head_pop,
  input  logic [2:0]  chain_limit,
  input  logic        clear_start,
  output logic        bucket_enable,
  output logic        bucket_write,
  output logic [8:0]  bucket_addr,
  output logic [63:0] bucket_wdata,
  input  logic [63:0] bucket_rdata,
  output logic        pool_enable,
  output logic        pool_write,
  output logic [8:0]  pool_addr,
  output logic [63:0] pool_wdata,
  input  logic [63:0] pool_rdata,
  output logic        beat_valid,
  output logic [9:0]  beat_id0,
  output logic [9:0]  beat_id1,
  output logic [1:0]  beat_count,
  output logic        beat_last,
  output logic        beat_truncated,
  input  logic        beat_ready,
  output logic        clearing,
  output logic        clearing_next,
  output logic        pool_full,
  output logic        drop,
  output logic        busy
);

  // Table word: four IDs in [39:0], count [42:40], link valid [43], link [52:44]
  localparam int WORD_BITS = 53;

  logic [WORD_BITS-1:0] bucket_data_q;
  logic [WORD_BITS-1:0] pool_data_q;

  logic       clearing_q;
  logic [8:0] clear_addr_q;

  logic       access_valid_q;
  logic       access_insert_q;
  logic [8:0] access_key_q;
  logic [9:0] access_id_q;

  logic       owner_valid_q;
  logic       owner_insert_q;
  logic [8:0] owner_key_q;
  logic [9:0] owner_id_q;

  logic                 forward_valid_q;
  logic [WORD_BITS-1:0] forward_word_q;

  logic                 pending_valid_q;
  logic                 pending_allocate_q;
  logic [8:0]           pending_key_q;
  logic [WORD_BITS-1:0] pending_word_q;
  logic [8:0]           pending_pool_addr_q;
  logic [WORD_BITS-1:0] pending_pool_word_q;

  logic [9:0] pool_pointer_q;
  logic       drop_q;

  logic       second_valid_q;
  logic [9:0] second_id0_q;
  logic [9:0] second_id1_q;
  logic [1:0] second_count_q;
  logic       second_last_q;
  logic       second_truncated_q;
  logic       pool_access_q;
  logic       pool_landed_q;
  logic [2:0] links_q;

  logic       beat_valid_q;
  logic [9:0] beat_id0_q;
  logic [9:0] beat_id1_q;
  logic [1:0] beat_count_q;
  logic       beat_last_q;
  logic       beat_truncated_q;

  logic [WORD_BITS-1:0] bucket_view;
  logic [2:0]           bucket_count;
  logic                 bucket_full;
  logic                 insert_landed;
  logic                 query_waiting;
  logic                 allocate;
  logic                 drop_now;
  logic                 insert_commit;
  logic [WORD_BITS-1:0] appended_word;
  logic [WORD_BITS-1:0] overflow_word;
  logic [WORD_BITS-1:0] inserted_word;
  logic                 new_match;
  logic                 pending_match;

  logic                 beat_free;
  logic                 walk_idle;
  logic                 pool_blocked;
  logic                 second_go;
  logic                 pool_go;
  logic                 bucket_go;
  logic                 word_go;
  logic [WORD_BITS-1:0] word;
  logic [2:0]           links_done;
  logic [2:0]           word_count;
  logic                 link_valid;
  logic [8:0]           link;
  logic                 follow;
  logic                 has_second;
  logic                 pool_read;

  logic owner_leave;
  logic slot_free;
  logic port_free;
  logic query_read;
  logic drain;
  logic pool_drain;

  // Register the macro outputs
  // Nothing may sit in front of these flops, because the macros' clock to
  // output takes most of the cycle at the slow corner.
  always_ff @(posedge clk) begin
    bucket_data_q <= bucket_rdata[WORD_BITS-1:0];
    pool_data_q <= pool_rdata[WORD_BITS-1:0];
  end

  // Clear every bucket after reset and on request
  assign clearing_next = clear_start | (clearing_q & (clear_addr_q != 9'd511));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing_q <= 1'b1;
      clear_addr_q <= '0;
    end else begin
      clearing_q <= clearing_next;
      if (clear_start) begin
        clear_addr_q <= '0;
      end else if (clearing_q) begin
        clear_addr_q <= clear_addr_q + 9'd1;
      end
    end
  end

  // Resolve the word of the bucket owner
  assign bucket_view = forward_valid_q ? forward_word_q : bucket_data_q;
  assign bucket_count = bucket_view[42:40];
  assign bucket_full = bucket_count == 3'd4;

  assign insert_landed = owner_valid_q & owner_insert_q;
  assign query_waiting = owner_valid_q & ~owner_insert_q;

  // Decide the insert
  assign allocate = insert_landed & bucket_full & ~pool_pointer_q[9];
  assign drop_now = insert_landed & bucket_full & pool_pointer_q[9];
  assign insert_commit = insert_landed & ~drop_now;

  always_comb begin
    appended_word = bucket_view;
    appended_word[42:40] = bucket_count + 3'd1;
    for (int s = 0; s < 4; s++) begin
      if (bucket_count == 3'(s)) begin
        appended_word[10*s +: 10] = owner_id_q;
      end
    end
  end

  // Keep the word as it was when the pool is exhausted
  assign overflow_word = {pool_pointer_q[8:0], 1'b1, 3'd1, 30'd0, owner_id_q};
  assign inserted_word = !bucket_full ? appended_word : (pool_pointer_q[9] ? bucket_view : overflow_word);

  // Forward writes that the landing read missed
  // A read sees neither the write pending in its own access cycle nor a
  // write decided while it is in the macro, so the newer of the two is
  // carried with the word instead.
  assign new_match = insert_landed & (owner_key_q == access_key_q);
  assign pending_match = pending_valid_q & (pending_key_q == access_key_q);

  // Walk the candidates
  assign beat_free = ~beat_valid_q | beat_ready;
  assign walk_idle = ~second_valid_q & ~pool_access_q & ~pool_landed_q;

  // Hold every word step while an overflow entry waits to be written, so
  // that no pool read overtakes it or competes for the port.
  assign pool_blocked = pending_valid_q & pending_allocate_q;

  assign second_go = beat_free & second_valid_q;
  assign pool_go = beat_free & pool_landed_q & ~second_valid_q & ~pool_blocked;
  assign bucket_go = beat_free & query_waiting & walk_idle & ~pool_blocked;
  assign word_go = pool_go | bucket_go;

  assign word = pool_landed_q ? pool_data_q : bucket_view;
  assign links_done = pool_landed_q ? links_q : 3'd0;
  assign word_count = word[42:40];
  assign link_valid = word[43];
  assign link = word[52:44];
  assign follow = link_valid & (links_done < chain_limit);
  assign has_second = word_count > 3'd2;
  assign pool_read = word_go & follow;

  // Start the next bucket read
  // The read may go when its word will land in a free data register and the
  // port is not owed to a write. A query read goes ahead of a pending write,
  // except in the cycle in which an insert lands and needs the pending register.
  assign owner_leave = insert_landed | bucket_go;
  assign slot_free = access_valid_q ? access_insert_q : (~owner_valid_q | owner_leave);
  assign port_free = head_insert ? ~pending_valid_q : ~(pending_valid_q & insert_landed);
  assign head_pop = head_valid & ~clearing_q & slot_free & port_free;
  assign query_read = head_pop & ~head_insert;
  assign drain = pending_valid_q & ~query_read;
  assign pool_drain = drain & pending_allocate_q;

  // Drive the bucket port
  assign bucket_enable = clearing_q | head_pop | drain;
  assign bucket_write = clearing_q | drain;
  assign bucket_addr = clearing_q ? clear_addr_q : (head_pop ? head_key : pending_key_q);
  assign bucket_wdata = clearing_q ? 64'd0 : {11'd0, pending_word_q};

  // Drive the pool port
  assign pool_enable = pool_read | pool_drain;
  assign pool_write = pool_drain;
  assign pool_addr = pool_blocked ? pending_pool_addr_q : link;
  assign pool_wdata = {11'd0, pending_pool_word_q};

  // Move requests through the bucket read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid_q <= 1'b0;
      access_insert_q <= 1'b0;
      owner_valid_q <= 1'b0;
      owner_insert_q <= 1'b0;
      forward_valid_q <= 1'b0;
    end else begin
      access_valid_q <= head_pop;
      if (head_pop) begin
        access_insert_q <= head_insert;
      end
      owner_valid_q <= access_valid_q | (owner_valid_q & ~owner_leave);
      if (access_valid_q) begin
        owner_insert_q <= access_insert_q;
        forward_valid_q <= new_match | pending_match;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop) begin
      access_key_q <= head_key;
      access_id_q <= head_id;
    end
    if (access_valid_q) begin
      owner_key_q <= access_key_q;
      owner_id_q <= access_id_q;
      forward_word_q <= new_match ? inserted_word : pending_word_q;
    end
  end

  // Hold the insert's writes until the ports are free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid_q <= 1'b0;
      pending_allocate_q <= 1'b0;
      pool_pointer_q <= '0;
      drop_q <= 1'b0;
    end else begin
      pending_valid_q <= insert_commit | (pending_valid_q & ~drain);
      if (insert_landed) begin
        pending_allocate_q <= allocate;
      end
      if (clear_start) begin
        pool_pointer_q <= '0;
      end else if (allocate) begin
        pool_pointer_q <= pool_pointer_q + 10'd1;
      end
      drop_q <= drop_now;
    end
  end

  // Load the write on every landed insert, because any older write leaves in
  // that same cycle and a dropped insert never sets the valid flag.
  always_ff @(posedge clk) begin
    if (insert_landed) begin
      pending_key_q <= owner_key_q;
      pending_word_q <= inserted_word;
      pending_pool_addr_q <= pool_pointer_q[8:0];
      pending_pool_word_q <= bucket_view;
    end
  end

  // Step through the words of a query
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_valid_q <= 1'b0;
      second_last_q <= 1'b0;
      second_truncated_q <= 1'b0;
      pool_access_q <= 1'b0;
      pool_landed_q <= 1'b0;
      links_q <= '0;
    end else begin
      if (word_go) begin
        second_valid_q <= has_second;
        second_last_q <= ~follow;
        second_truncated_q <= link_valid & ~follow;
      end else if (second_go) begin
        second_valid_q <= 1'b0;
      end
      pool_access_q <= pool_read;
      pool_landed_q <= pool_access_q | (pool_landed_q & ~pool_go);
      if (pool_read) begin
        links_q <= links_done + 3'd1;
      end
    end
  end

  // Pass the upper slots unmasked, because slots above the count always hold zero
  always_ff @(posedge clk) begin
    if (word_go) begin
      second_id0_q <= word[29:20];
      second_id1_q <= word[39:30];
      second_count_q <= (word_count == 3'd4) ? 2'd2 : 2'd1;
    end
  end

  // Load the beat register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      beat_last_q <= 1'b0;
      beat_truncated_q <= 1'b0;
    end else begin
      beat_valid_q <= second_go | word_go | (beat_valid_q & ~beat_ready);
      if (second_go) begin
        beat_last_q <= second_last_q;
        beat_truncated_q <= second_truncated_q;
      end else if (word_go) begin
        beat_last_q <= ~has_second & ~follow;
        beat_truncated_q <= ~has_second & link_valid & ~follow;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (second_go) begin
      beat_id0_q <= second_id0_q;
      beat_id1_q <= second_id1_q;
      beat_count_q <= second_count_q;
    end else if (word_go) begin
      beat_id0_q <= word[9:0];
      beat_id1_q <= word[19:10];
      beat_count_q <= (word_count > 3'd1) ? 2'd2 : word_count[1:0];
    end
  end

  assign beat_valid = beat_valid_q;
  assign beat_id0 = beat_id0_q;
  assign beat_id1 = beat_id1_q;
  assign beat_count = beat_count_q;
  assign beat_last = beat_last_q;
  assign beat_truncated = beat_truncated_q;

  // Report any request still held
  assign busy = access_valid_q | owner_valid_q | pending_valid_q | second_valid_q | pool_access_q | pool_landed_q | beat_valid_q;

  assign clearing = clearing_q;
  assign pool_full = pool_pointer_q[9];
  assign drop = drop_q;

endmodule
