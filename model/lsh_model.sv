// Exedra-LSH reference model

`timescale 1ns/1ps

package lsh_model_pkg;

  localparam int TABLES = 4;
  localparam int KEY_BITS = 9;
  localparam int BUCKETS = 512;
  localparam int POOL_ENTRIES = 512;
  localparam int SLOTS = 4;
  localparam int MAP_IDS = 1024;
  localparam int NO_DISTANCE = 511;
  localparam int RATIO_RESET = 204;
  localparam int CHAIN_LIMIT_RESET = 2;

  // Register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_RATIO = 12'h008;
  localparam logic [11:0] ADDR_CHAIN_LIMIT = 12'h00C;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h010;
  localparam logic [11:0] ADDR_BITPOS = 12'h100;

  // Idle knowledge passed in by the testbench
  typedef enum int {
    ENGINE_IDLE,
    ENGINE_BUSY,
    ENGINE_UNKNOWN
  } engine_state_t;

  // Outcome of a write as predicted
  typedef enum int {
    WRITE_ACCEPTED,
    WRITE_REFUSED,
    WRITE_EITHER
  } write_outcome_t;

  // Record fields
  function automatic logic [45:0] make_record(logic [15:0] tag, logic [9:0] best_id, int best_distance,
                                              int second_distance, bit accepted, bit truncated);
    logic [45:0] record;
    record[45:30] = tag;
    record[29:20] = best_id;
    record[19:11] = 9'(best_distance);
    record[10:2] = 9'(second_distance);
    record[1] = accepted;
    record[0] = truncated;
    return record;
  endfunction

  function automatic string record_text(logic [45:0] record);
    return $sformatf("tag %04h best %0d at %0d second %0d accepted %0d truncated %0d",
                     record[45:30], record[29:20], record[19:11], record[10:2], record[1], record[0]);
  endfunction

  // Bucket and pool word fields
  function automatic int word_count(logic [63:0] word);
    return int'(word[42:40]);
  endfunction

  function automatic logic [9:0] word_slot(logic [63:0] word, int slot);
    return word[10*slot+:10];
  endfunction

  function automatic bit word_link_valid(logic [63:0] word);
    return word[43];
  endfunction

  function automatic int word_link(logic [63:0] word);
    return int'(word[52:44]);
  endfunction

  class lsh_model;

    // Configuration registers
    bit enable;
    bit clear_owed;
    logic [7:0] ratio;
    logic [2:0] chain_limit;
    logic [7:0] bitpos[TABLES][KEY_BITS];

    // Tables and store
    logic [63:0] bucket[TABLES][BUCKETS];
    logic [63:0] pool[TABLES][POOL_ENTRIES];
    int pool_next[TABLES];
    logic [255:0] store[MAP_IDS];
    int drop_count;

    // Records owed, oldest first
    logic [45:0] expected[$];

    // Statistics
    int inserts_seen;
    int queries_seen;
    int drops_seen;
    int truncated_seen;
    int found_seen;
    int accepted_seen;

    function new();
      for (int id = 0; id < MAP_IDS; id++) store[id] = '0;
      core_reset();
    endfunction

    // Reset of the core domain
    function void core_reset();
      enable = 0;
      clear_owed = 0;
      ratio = 8'(RATIO_RESET);
      chain_limit = 3'(CHAIN_LIMIT_RESET);
      for (int t = 0; t < TABLES; t++)
        for (int k = 0; k < KEY_BITS; k++) bitpos[t][k] = 8'((64 * t + 7 * k) % 256);
      expected.delete();
      clear_tables();
    endfunction

    // Table clear, as after reset or an enable with a clear owed
    function void clear_tables();
      for (int t = 0; t < TABLES; t++) begin
        for (int b = 0; b < BUCKETS; b++) bucket[t][b] = '0;
        pool_next[t] = 0;
      end
      drop_count = 0;
    endfunction

    function logic [8:0] key_of(int t, logic [255:0] desc);
      logic [8:0] key;
      for (int k = 0; k < KEY_BITS; k++) key[k] = desc[bitpos[t][k]];
      return key;
    endfunction

    // Force a descriptor into a chosen bucket of one table
    function logic [255:0] with_key(logic [255:0] desc, int t, logic [8:0] key);
      for (int k = 0; k < KEY_BITS; k++) desc[bitpos[t][k]] = key[k];
      return desc;
    endfunction

    function bit is_key_position(int position);
      for (int t = 0; t < TABLES; t++)
        for (int k = 0; k < KEY_BITS; k++)
          if (int'(bitpos[t][k]) == position) return 1;
      return 0;
    endfunction

    function bit pool_full(int t);
      return pool_next[t] == POOL_ENTRIES;
    endfunction

    // Insert into every table, then the store
    function void insert(logic [9:0] id, logic [255:0] desc);
      inserts_seen++;
      for (int t = 0; t < TABLES; t++) begin
        logic [8:0] key;
        logic [63:0] word;
        int count;
        key = key_of(t, desc);
        word = bucket[t][key];
        count = word_count(word);
        if (count < SLOTS) begin
          word[10*count+:10] = id;
          word[42:40] = 3'(count + 1);
          bucket[t][key] = word;
        end else if (pool_next[t] < POOL_ENTRIES) begin
          pool[t][pool_next[t]] = word;
          word = '0;
          word[9:0] = id;
          word[42:40] = 3'd1;
          word[43] = 1'b1;
          word[52:44] = 9'(pool_next[t]);
          bucket[t][key] = word;
          pool_next[t]++;
        end else begin
          drops_seen++;
          if (drop_count < 16'hFFFF) drop_count++;
        end
      end
      store[id] = desc;
    endfunction

    // Walk one table: bucket first, then at most chain_limit links
    function void walk(int t, logic [255:0] desc, ref int ids[$], ref bit truncated, ref int links);
      logic [63:0] word;
      word = bucket[t][key_of(t, desc)];
      links = 0;
      for (int s = 0; s < word_count(word); s++) ids.push_back(int'(word_slot(word, s)));
      while (word_link_valid(word)) begin
        if (links == int'(chain_limit)) begin
          truncated = 1;
          break;
        end
        word = pool[t][word_link(word)];
        for (int s = 0; s < word_count(word); s++) ids.push_back(int'(word_slot(word, s)));
        links++;
      end
    endfunction

    // Candidates of a query: all IDs returned, and the unique ones in first-seen order
    function void candidates(logic [255:0] desc, ref int all_ids[$], ref int unique_ids[$], ref bit truncated,
                             ref int most_links);
      bit seen[int];
      seen.delete();
      all_ids.delete();
      unique_ids.delete();
      truncated = 0;
      most_links = 0;
      for (int t = 0; t < TABLES; t++) begin
        int links;
        walk(t, desc, all_ids, truncated, links);
        if (links > most_links) most_links = links;
      end
      foreach (all_ids[i]) begin
        if (!seen.exists(all_ids[i])) begin
          seen[all_ids[i]] = 1;
          unique_ids.push_back(all_ids[i]);
        end
      end
    endfunction

    // Length of the longest chain a query meets, ignoring the chain limit
    function int chain_length(logic [255:0] desc);
      int longest;
      longest = 0;
      for (int t = 0; t < TABLES; t++) begin
        logic [63:0] word;
        int links;
        word = bucket[t][key_of(t, desc)];
        links = 0;
        while (word_link_valid(word) && links <= POOL_ENTRIES) begin
          word = pool[t][word_link(word)];
          links++;
        end
        if (links > longest) longest = links;
      end
      return longest;
    endfunction

    // Load of a query on the merge and the two banks
    function void query_load(logic [255:0] desc, output int total, output int bank0, output int bank1,
                             output int longest_chain);
      int all_ids[$];
      int unique_ids[$];
      bit truncated;
      int most_links;
      candidates(desc, all_ids, unique_ids, truncated, most_links);
      total = all_ids.size();
      bank0 = 0;
      bank1 = 0;
      foreach (unique_ids[i]) begin
        if (unique_ids[i] % 2 == 0) bank0++;
        else bank1++;
      end
      longest_chain = chain_length(desc);
    endfunction

    function int distance(logic [255:0] desc, int id);
      return $countones(desc ^ store[id]);
    endfunction

    // Record a query must produce against the present tables and store
    function logic [45:0] predict(logic [255:0] desc, logic [15:0] tag);
      int all_ids[$];
      int unique_ids[$];
      bit truncated;
      int most_links;
      bit found;
      int best_distance;
      int best_id;
      int second_distance;
      bit accepted;
      int second_for_test;

      candidates(desc, all_ids, unique_ids, truncated, most_links);

      // Choose best and second over the unique IDs
      found = 0;
      best_distance = NO_DISTANCE;
      best_id = 0;
      second_distance = NO_DISTANCE;
      foreach (unique_ids[i]) begin
        int d;
        int id;
        id = unique_ids[i];
        d = distance(desc, id);
        if (!found || d < best_distance || (d == best_distance && id < best_id)) begin
          if (found && best_distance < second_distance) second_distance = best_distance;
          best_distance = d;
          best_id = id;
          found = 1;
        end else if (d < second_distance) begin
          second_distance = d;
        end
      end

      // A missing second counts as 256 in the ratio test only
      second_for_test = (second_distance == NO_DISTANCE) ? 256 : second_distance;
      accepted = found && (best_distance * 256 < int'(ratio) * second_for_test);
      return make_record(tag, 10'(best_id), best_distance, second_distance, accepted, truncated);
    endfunction

    // Request accepted at the query port
    function void accept(logic [255:0] desc, logic [15:0] tag, bit is_insert);
      if (is_insert) begin
        insert(tag[9:0], desc);
      end else begin
        logic [45:0] record;
        record = predict(desc, tag);
        queries_seen++;
        if (record[0]) truncated_seen++;
        if (record[19:11] != 9'(NO_DISTANCE)) found_seen++;
        if (record[1]) accepted_seen++;
        expected.push_back(record);
      end
    endfunction

    // Register writes
    function bit config_address(logic [11:0] addr);
      if (addr == ADDR_RATIO || addr == ADDR_CHAIN_LIMIT) return 1;
      return bitpos_address(addr);
    endfunction

    function bit bitpos_address(logic [11:0] addr);
      return addr >= ADDR_BITPOS && addr < ADDR_BITPOS + 12'h040 && addr[3:2] != 2'd3 && addr[1:0] == 2'd0;
    endfunction

    function write_outcome_t predict_write(logic [11:0] addr, logic [31:0] data, engine_state_t state);
      write_outcome_t free_outcome;
      free_outcome = enable ? WRITE_REFUSED :
                     (state == ENGINE_IDLE) ? WRITE_ACCEPTED :
                     (state == ENGINE_BUSY) ? WRITE_REFUSED : WRITE_EITHER;
      if (addr == ADDR_CTRL) begin
        if (data[1] || (!enable && data[0])) return free_outcome;
        return WRITE_ACCEPTED;
      end
      if (config_address(addr)) return free_outcome;
      return WRITE_REFUSED;
    endfunction

    // Apply a write that the design accepted; returns 1 when it starts a table clear
    function bit apply_write(logic [11:0] addr, logic [31:0] data);
      bit starts_clear;
      starts_clear = 0;
      if (addr == ADDR_CTRL) begin
        if (data[1]) clear_owed = 1;
        if (!enable && data[0] && clear_owed) begin
          clear_tables();
          clear_owed = 0;
          starts_clear = 1;
        end
        enable = data[0];
      end else if (addr == ADDR_RATIO) begin
        ratio = data[7:0];
      end else if (addr == ADDR_CHAIN_LIMIT) begin
        chain_limit = data[2:0];
      end else if (bitpos_address(addr)) begin
        int t;
        int w;
        t = int'(addr[5:4]);
        w = int'(addr[3:2]);
        for (int b = 0; b < 4; b++)
          if (4 * w + b < KEY_BITS) bitpos[t][4*w+b] = data[8*b+:8];
        clear_owed = 1;
      end
      return starts_clear;
    endfunction

    // Register reads; mask marks the bits that the model can vouch for
    function void predict_read(logic [11:0] addr, engine_state_t state, output logic [31:0] data,
                               output logic [31:0] mask, output bit error);
      data = '0;
      mask = '1;
      error = 0;
      if (addr == ADDR_CTRL) begin
        data[0] = enable;
      end else if (addr == ADDR_STATUS) begin
        bit any_full;
        any_full = 0;
        for (int t = 0; t < TABLES; t++) begin
          data[4+t] = pool_full(t);
          any_full |= pool_full(t);
        end
        data[0] = enable;
        data[1] = state == ENGINE_IDLE;
        data[3] = any_full;
        data[8] = clear_owed;
        // Idle and clearing depend on timing, which the caller settles
        mask[1] = 0;
        mask[2] = 0;
        if (state != ENGINE_IDLE) begin
          mask[3] = 0;
          mask[7:4] = '0;
        end
      end else if (addr == ADDR_RATIO) begin
        data[7:0] = ratio;
      end else if (addr == ADDR_CHAIN_LIMIT) begin
        data[2:0] = chain_limit;
      end else if (addr == ADDR_DROP_COUNT) begin
        data[15:0] = 16'(drop_count);
        if (state != ENGINE_IDLE) mask = '0;
      end else if (bitpos_address(addr)) begin
        int t;
        int w;
        t = int'(addr[5:4]);
        w = int'(addr[3:2]);
        for (int b = 0; b < 4; b++)
          if (4 * w + b < KEY_BITS) data[8*b+:8] = bitpos[t][4*w+b];
      end else begin
        error = 1;
      end
    endfunction

  endclass

endpackage
