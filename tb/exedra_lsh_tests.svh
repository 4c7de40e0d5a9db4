// Exedra-LSH testbench scenarios

  function automatic request_t free_request();
    logic [255:0] desc;
    int pick;
    pick = random_below(100);
    if (chance(traffic_insert_percent)) begin
      if (pick < 35) desc = flip_free_bits(traffic_bases[random_below(8)], random_below(60));
      else desc = random_desc();
      return stimulus.insert(random_below(traffic_id_range), desc);
    end
    if (pick < 30) desc = flip_free_bits(traffic_bases[random_below(8)], random_below(60));
    else if (pick < 60) desc = flip_bits(model.store[random_below(traffic_id_range)], random_below(24));
    else if (pick < 70) desc = model.store[random_below(traffic_id_range)];
    else desc = random_desc();
    return stimulus.query(desc);
  endfunction

  task automatic start_free_traffic(input int count, input int insert_percent, input int id_range);
    traffic_free = 1;
    traffic_insert_percent = insert_percent;
    traffic_id_range = id_range;
    for (int b = 0; b < 8; b++) traffic_bases[b] = random_desc();
    workload_left = count;
  endtask

  // Wait for the records of accepted queries only
  task automatic drain_records(input int patience = 20000);
    while (model.expected.size() > 0) begin
      @(negedge clk);
      if (cycle - last_progress_cycle > patience) begin
        fail($sformatf("records stuck: %0d outstanding", model.expected.size()));
        model.expected.delete();
        return;
      end
    end
  endtask

  // Wait until acceptance has stopped for a while
  task automatic wait_stalled(input int quiet_cycles);
    longint since;
    since = cycle;
    while (cycle - last_progress_cycle < quiet_cycles) begin
      @(negedge clk);
      if (cycle - since > 20 * quiet_cycles) begin
        fail("requests kept flowing with match_ready held low");
        return;
      end
    end
  endtask

  task automatic read_all_registers();
    read_reg(ADDR_CTRL);
    read_reg(ADDR_STATUS);
    read_reg(ADDR_RATIO);
    read_reg(ADDR_CHAIN_LIMIT);
    read_reg(ADDR_DROP_COUNT);
    for (int t = 0; t < TABLES; t++)
      for (int w = 0; w < 3; w++) read_reg(ADDR_BITPOS + 12'(16 * t + 4 * w));
  endtask

  function automatic void random_positions(output logic [7:0] positions[TABLES][KEY_BITS], input bit overlap);
    for (int t = 0; t < TABLES; t++)
      for (int k = 0; k < KEY_BITS; k++) positions[t][k] = 8'(random32());
    if (overlap) begin
      // Share positions between tables and repeat one inside a table
      for (int k = 0; k < 5; k++) positions[2][k] = positions[0][k];
      positions[3][8] = positions[3][0];
      positions[1][4] = positions[1][3];
    end
  endfunction

  // Core reset of minimum or given length, optionally with the APB reset
  task automatic core_reset_pulse(input real length_ns, input bit with_apb);
    rst_n = 0;
    if (with_apb) presetn = 0;
    workload_left = 0;
    request_queue.delete();
    query_valid = 0;
    #(length_ns);
    rst_n = 1;
    if (with_apb) presetn = 1;
  endtask

  // Access in the first pclk cycle after a reset ends, alternating read and write
  task automatic first_access(input int kind);
    logic [31:0] data;
    bit error;
    if (kind % 2 == 0) reg_access(0, ADDR_CHAIN_LIMIT, '0, 1, data, error);
    else reg_access(1, ADDR_CHAIN_LIMIT, 32'(random_below(8)), 1, data, error);
  endtask

  // Sustained workload
  task automatic test_workload();
    real interval[4];
    real figure;
    realtime window_start;
    realtime window_end;
    int latency_longest;

    enable_engine();
    $display("BENCH workload: filling the map with %0d descriptors", MAP_IDS);
    for (int id = 0; id < MAP_IDS; id++) send_insert(id, random_desc());
    wait_sent();

    // Latency on an idle pipeline, acceptance to match_valid
    latency_longest = 0;
    for (int i = 0; i < 8; i++) begin
      drain();
      clock_cycles(40);
      send_query(flip_bits(model.store[random_below(MAP_IDS)], random_below(20)));
      drain();
      if (last_latency > latency_longest) latency_longest = last_latency;
    end
    $display("FIGURE record_latency_cycles %0d", latency_longest);

    // Phases: typical queries alone and with one insert in four, then both again at the top of the rate condition
    for (int phase = 0; phase < 4; phase++) begin
      workload_serial = 0;
      workload_insert_every = phase % 2 == 0 ? 0 : 4;
      workload_least_candidates = phase >= 2 ? 15 : 0;
      workload_candidates = 0;
      workload_queries = 0;
      measure_skip = 64;
      measure_count = 0;
      measuring = 1;
      workload_left = phase % 2 == 0 ? 640 : 860;
      case (phase)
        0: $display("BENCH workload: phase 0, %0d queries back to back", workload_left);
        1: $display("BENCH workload: phase 1, %0d requests back to back, one insert in four", workload_left);
        2: $display("BENCH workload: phase 2, %0d queries with 15 or 16 candidates", workload_left);
        default: $display("BENCH workload: phase 3, %0d requests, one insert in four, queries with 15 or 16 candidates",
                          workload_left);
      endcase
      while (workload_left > 0 || query_valid) begin
        @(negedge clk);
        if (measure_count == 1 && phase == 0) window_start = $realtime;
      end
      measuring = 0;
      if (measure_count < 2) begin
        fail("workload measured too few queries");
        interval[phase] = 0.0;
      end else begin
        interval[phase] = real'(measure_last_cycle - measure_first_cycle) / real'(measure_count - 1);
      end
      $display("BENCH workload: phase %0d mean interval %0.3f cycles over %0d queries, %0.1f candidates a query",
               phase, interval[phase], measure_count, real'(workload_candidates) / real'(workload_queries));
      window_end = $realtime;
      drain();
    end

    // Report the slowest phase
    workload_least_candidates = 0;
    figure = interval[0];
    if (interval[1] > figure) figure = interval[1];
    if (interval[2] > figure) figure = interval[2];
    if (interval[3] > figure) figure = interval[3];
    $display("FIGURE query_interval_light_cycles %0.3f", interval[0]);
    $display("FIGURE query_interval_light_mixed_cycles %0.3f", interval[1]);
    $display("FIGURE query_interval_full_cycles %0.3f", interval[2]);
    $display("FIGURE query_interval_full_mixed_cycles %0.3f", interval[3]);
    $display("FIGURE query_interval_cycles %0.3f", figure);
    $display("FIGURE workload_from_ns %0.0f", window_start);
    $display("FIGURE workload_to_ns %0.0f", window_end);
    if (figure > 8.0) $display("BENCH note: query interval above 8 cycles");
    check_quiet();
  endtask

  // Measuring window over the queries accepted after a warm-up
  function automatic void open_window(int warm_up);
    measure_skip = warm_up;
    measure_count = 0;
    measuring = 1;
  endfunction

  function automatic bit close_window(output real interval);
    measuring = 0;
    interval = 0.0;
    if (measure_count < 2) return 0;
    interval = real'(measure_last_cycle - measure_first_cycle) / real'(measure_count - 1);
    return 1;
  endfunction

  // Merge-bound stream whose bank load moves to the end of each query
  // Every query meets 15 candidates with one repeat, seven unique in each bank and no link, so the merge
  // is the busiest unit. The first half of the stream pairs an even ID with an odd one in each merge
  // cycle. The second half sends the even IDs last, so each query's last read waits in bank 0's queue
  // and its record, and with it the store slot that admits a later query, comes later after the merge.
  task automatic file_rate_layout(input int candidates, output logic [255:0] queries[2]);
    int layout[2][TABLES][4] = '{
      '{'{0, 1, 2, 3}, '{4, 5, 6, 7}, '{8, 9, 10, 11}, '{0, 12, 13, -1}},
      '{'{101, 103, 105, 107}, '{109, 111, 113, 100}, '{102, 104, 106, 108}, '{101, 110, 112, -1}}
    };
    keys_t query_keys[2];
    bit filed[int];

    // Fill the last slot of stream 3 for the full load of 16 candidates
    // The merge then has no slack, so only make rate-full and the full-load test use this variant.
    if (candidates == 16) begin
      layout[0][3][3] = 14;
      layout[1][3][3] = 114;
    end

    query_keys[0] = random_keys();
    query_keys[1] = random_keys();
    for (int t = 0; t < TABLES; t++)
      if (query_keys[1][t] == query_keys[0][t]) query_keys[1][t] = ~query_keys[0][t];

    // File each ID in the tables that list it, in list order
    $display("BENCH rate: filing two queries' candidates, %0d each", candidates);
    for (int q = 0; q < 2; q++)
      for (int t = 0; t < TABLES; t++)
        for (int s = 0; s < 4; s++) begin
          int id;
          keys_t keys;
          id = layout[q][t][s];
          if (id < 0 || filed.exists(id)) continue;
          for (int u = 0; u < TABLES; u++) begin
            keys[u] = 9'(query_keys[0][u] + 9'd64 + 9'(id));
            while (keys[u] == query_keys[0][u] || keys[u] == query_keys[1][u]) keys[u] = keys[u] + 9'd1;
            foreach (layout[q][u][i])
              if (layout[q][u][i] == id) keys[u] = query_keys[q][u];
          end
          send_insert(id, desc_with_keys(random_desc(), keys));
          filed[id] = 1;
        end
    drain();

    // Check the load that each query puts on the merge and the banks
    for (int q = 0; q < 2; q++) begin
      int total;
      int bank0;
      int bank1;
      int longest;
      queries[q] = desc_with_keys(random_desc(), query_keys[q]);
      model.query_load(queries[q], total, bank0, bank1, longest);
      if (total != candidates || bank0 != candidates - 8 || bank1 != 7 || longest != 0)
        fail($sformatf("query %0d meets %0d candidates, %0d and %0d unique in the banks, %0d links", q, total,
                       bank0, bank1, longest));
    end
  endtask

  task automatic test_rate();
    logic [255:0] queries[2];
    real interval;
    int candidates = 15;

    void'($value$plusargs("rate_candidates=%d", candidates));
    enable_engine();
    file_rate_layout(candidates, queries);

    // Stream 48 of each back to back and measure all but the first 12
    $display("BENCH rate: 48 queries with the banks alternating, then 48 with bank 0 last");
    open_window(12);
    for (int q = 0; q < 2; q++)
      repeat (48) send_query(flip_free_bits(queries[q], random_below(40)));
    wait_sent();
    if (!close_window(interval)) begin
      fail("rate measured too few queries");
    end else begin
      $display("BENCH rate: mean interval %0.3f cycles over %0d queries, cycles %0d to %0d", interval,
               measure_count, measure_first_cycle, measure_last_cycle);
      if (interval > 8.0) fail($sformatf("mean interval %0.3f cycles, above 8", interval));
    end
    check_quiet();
  endtask

  // Full load: 16 candidates a query, at most eight unique in each bank, at most two links
  typedef int layout_t[TABLES][12];

  typedef struct {
    logic [255:0] query;
    int bank0;
    int bank1;
    int links;
  } load_t;

  // Build a layout from one bank pattern per table, in walk order
  // E and O take the layout's next even or odd ID from base, and R repeats the first ID of table 0.
  function automatic layout_t pattern_layout(string pattern[TABLES], int base);
    layout_t layout;
    int even_id;
    int odd_id;
    even_id = base;
    odd_id = base + 1;
    for (int t = 0; t < TABLES; t++) begin
      for (int s = 0; s < 12; s++) layout[t][s] = -1;
      for (int s = 0; s < pattern[t].len(); s++) begin
        case (pattern[t][s])
          "E": begin
            layout[t][s] = even_id;
            even_id += 2;
          end
          "O": begin
            layout[t][s] = odd_id;
            odd_id += 2;
          end
          default: layout[t][s] = layout[0][0];
        endcase
      end
    end
    return layout;
  endfunction

  function automatic int list_length(layout_t layout, int t);
    int length;
    length = 0;
    while (length < 12 && layout[t][length] >= 0) length++;
    return length;
  endfunction

  function automatic string layout_text(layout_t layout);
    string text;
    text = "";
    for (int t = 0; t < TABLES; t++) begin
      if (t > 0) text = {text, ", "};
      text = {text, $sformatf("table %0d:", t)};
      if (list_length(layout, t) == 0) text = {text, " none"};
      for (int s = 0; s < list_length(layout, t); s++) text = {text, $sformatf(" %0d", layout[t][s])};
    end
    return text;
  endfunction

  // Unique IDs of each bank and the longest walk that a layout states
  function automatic void layout_load(layout_t layout, ref load_t load);
    bit seen[int];
    load.bank0 = 0;
    load.bank1 = 0;
    load.links = 0;
    for (int t = 0; t < TABLES; t++) begin
      int length;
      length = list_length(layout, t);
      if (length > 4 && (length - 1) / 4 > load.links) load.links = (length - 1) / 4;
      for (int s = 0; s < length; s++)
        if (!seen.exists(layout[t][s])) begin
          seen[layout[t][s]] = 1;
          if (layout[t][s] % 2 == 0) load.bank0++;
          else load.bank1++;
        end
    end
  endfunction

  // File the IDs of several layouts, each under its own query buckets
  // A bucket keeps its newest IDs and moves a full word to the pool, so each list is filed from its last
  // group of four back to its first. An ID that two tables list is filed once, when both have reached it.
  task automatic file_layouts(input layout_t layouts[$], output load_t loads[$]);
    bit used[TABLES][BUCKETS];
    keys_t query_keys[$];
    keys_t id_keys[int];
    bit [TABLES-1:0] id_tables[int];
    int order[TABLES][$];
    bit left;
    bit progress;

    // Draw query buckets that no other layout uses
    for (int t = 0; t < TABLES; t++)
      for (int k = 0; k < BUCKETS; k++) used[t][k] = 0;
    foreach (layouts[q]) begin
      keys_t keys;
      keys = random_keys();
      for (int t = 0; t < TABLES; t++) begin
        while (used[t][keys[t]]) keys[t] = 9'(random_below(BUCKETS));
        used[t][keys[t]] = 1;
      end
      query_keys.push_back(keys);
    end

    // Put each listed ID in its query bucket, in filing order
    foreach (layouts[q])
      for (int t = 0; t < TABLES; t++) begin
        int length;
        int groups;
        int first;
        length = list_length(layouts[q], t);
        groups = (length + 3) / 4;
        first = length - 4 * (groups - 1);
        for (int g = groups - 1; g >= 0; g--) begin
          int from;
          int to;
          from = (g == 0) ? 0 : first + 4 * (g - 1);
          to = (g == 0) ? first : from + 4;
          for (int s = from; s < to; s++) begin
            int id;
            keys_t keys;
            id = layouts[q][t][s];
            if (!id_tables.exists(id)) begin
              id_tables[id] = '0;
              id_keys[id] = '0;
            end
            id_tables[id][t] = 1;
            keys = id_keys[id];
            keys[t] = query_keys[q][t];
            id_keys[id] = keys;
            order[t].push_back(id);
          end
        end
      end

    // Send each ID to a bucket that no query reads in the other tables
    // The keys are written whole, because Verilator 5.046 cannot build a partial write into an element.
    foreach (id_tables[id]) begin
      keys_t keys;
      keys = id_keys[id];
      for (int t = 0; t < TABLES; t++)
        if (!id_tables[id][t]) begin
          keys[t] = 9'(random_below(BUCKETS));
          while (used[t][keys[t]]) keys[t] = keys[t] + 9'd1;
        end
      id_keys[id] = keys;
    end

    // Insert an ID once it heads the order of every table that lists it
    do begin
      left = 0;
      progress = 0;
      for (int t = 0; t < TABLES; t++) begin
        int id;
        bit ready;
        if (order[t].size() == 0) continue;
        left = 1;
        id = order[t][0];
        ready = 1;
        for (int u = 0; u < TABLES; u++)
          if (id_tables[id][u] && (order[u].size() == 0 || order[u][0] != id)) ready = 0;
        if (!ready) continue;
        for (int u = 0; u < TABLES; u++)
          if (id_tables[id][u]) void'(order[u].pop_front());
        send_insert(id, desc_with_keys(random_desc(), id_keys[id]));
        progress = 1;
      end
      if (left && !progress) fail("layouts list a repeated ID in an order that cannot be filed");
    end while (left && progress);
    drain();

    // Check that the model walks every query exactly as its layout lists
    loads.delete();
    foreach (layouts[q]) begin
      load_t load;
      int all_ids[$];
      int unique_ids[$];
      int listed[$];
      bit truncated;
      int most_links;
      bit same;
      load.query = desc_with_keys(random_desc(), query_keys[q]);
      layout_load(layouts[q], load);
      model.candidates(load.query, all_ids, unique_ids, truncated, most_links);
      for (int t = 0; t < TABLES; t++)
        for (int s = 0; s < list_length(layouts[q], t); s++) listed.push_back(layouts[q][t][s]);
      same = all_ids.size() == listed.size();
      foreach (listed[i])
        if (same && all_ids[i] != listed[i]) same = 0;
      if (!same || truncated || most_links != load.links)
        fail($sformatf("layout %0d walks as %p with %0d links, listed as %s", q, all_ids, most_links,
                       layout_text(layouts[q])));
      loads.push_back(load);
    end
  endtask

  // Fail a query that does not put exactly its stated full load on the merge, banks and walkers
  function automatic void check_full_load(int stream, logic [255:0] desc, load_t load);
    int total;
    int bank0;
    int bank1;
    int longest;
    model.query_load(desc, total, bank0, bank1, longest);
    if (total != 16 || bank0 > 8 || bank1 > 8 || longest > 2 || bank0 != load.bank0 || bank1 != load.bank1 ||
        longest != load.links)
      fail($sformatf("stream %0d: query meets %0d candidates, %0d and %0d unique in the banks, %0d links; stated 16, %0d, %0d and %0d",
                     stream, total, bank0, bank1, longest, load.bank0, load.bank1, load.links));
  endfunction

  // Send one query of the given load for each pick, back to back, and measure all but the first 12
  task automatic measure_full_stream(input int stream, input load_t loads[$], input int picks[$],
                                     output real interval);
    int start;
    int reported;

    open_window(12);
    foreach (picks[i]) begin
      logic [255:0] desc;
      desc = flip_free_bits(loads[picks[i]].query, random_below(40));
      check_full_load(stream, desc, loads[picks[i]]);
      send_query(desc);
    end

    // Report progress every 256 accepted queries
    start = accepted_queries;
    reported = 0;
    while ((request_queue.size() > 0 || query_valid) && cycle - last_progress_cycle < 1000) begin
      @(negedge clk);
      if (accepted_queries - start >= reported + 256) begin
        reported += 256;
        $display("BENCH full_load: stream %0d, %0d of %0d queries accepted", stream, reported, picks.size());
      end
    end
    wait_sent();

    if (!close_window(interval)) fail($sformatf("stream %0d measured too few queries", stream));
    $display("BENCH full_load: stream %0d window cycles %0d to %0d, %0d queries, mean interval %0.3f cycles", stream,
             measure_first_cycle, measure_last_cycle, measure_count, interval);
    drain();
  endtask

  // Clear the tables and allow two links
  task automatic fresh_tables();
    go_idle();
    write_reg(ADDR_CHAIN_LIMIT, 32'h2);
    write_reg(ADDR_CTRL, 32'h3);
  endtask

  task automatic test_full_load();
    string entry_pattern[TABLES] = '{"EOEOEOEOEOEO", "OE", "OE", ""};
    string two_link_pattern[TABLES] = '{"OOOOOOEEEEEE", "OE", "OE", ""};
    string mixed_patterns[9][TABLES] = '{
      '{"EOEO", "OEOE", "EOEO", "OEOE"},
      '{"OOOO", "OOOO", "EEEE", "EEEE"},
      '{"EEEE", "EEEE", "OOOO", "OOOO"},
      '{"OOOOOOEEEEEE", "OE", "OE", ""},
      '{"EEEEEEOOOOOO", "EO", "EO", ""},
      '{"EOEOEOEOEOEO", "OE", "OE", ""},
      '{"OOOOEEEE", "RO", "EEE", "OOE"},
      '{"EEEEE", "EEEOO", "OOOOOO", ""},
      '{"EEEEEOOOO", "OOOOEEE", "", ""}
    };
    string split_pattern[TABLES] = '{"OOOO", "OOOO", "EEEE", "EEEE"};
    layout_t layouts[$];
    load_t loads[$];
    logic [255:0] rate_queries[2];
    int picks[$];
    real interval[4];
    real figure;
    int current;

    configure(-1, 2);

    // Stream 1: the rate test at 16 candidates
    $display("BENCH full_load: stream 1, the rate test's layout at 16 candidates");
    file_rate_layout(16, rate_queries);
    for (int q = 0; q < 2; q++) begin
      load_t load;
      load.query = rate_queries[q];
      load.bank0 = 8;
      load.bank1 = 7;
      load.links = 0;
      loads.push_back(load);
      repeat (48) picks.push_back(q);
    end
    measure_full_stream(1, loads, picks, interval[0]);

    // Stream 2: two links in table 0, entered from the same tables with the banks alternating
    $display("BENCH full_load: stream 2, 48 queries with the banks alternating, then 48 with bank 0 last over two links");
    fresh_tables();
    layouts.push_back(pattern_layout(entry_pattern, 256));
    layouts.push_back(pattern_layout(two_link_pattern, 288));
    foreach (layouts[q]) $display("BENCH full_load: stream 2 layout %0d, %s", q, layout_text(layouts[q]));
    file_layouts(layouts, loads);
    picks.delete();
    for (int q = 0; q < 2; q++) repeat (48) picks.push_back(q);
    measure_full_stream(2, loads, picks, interval[1]);

    // Stream 3: a new layout after every run of 1 to 20 queries
    $display("BENCH full_load: stream 3, 1024 queries over %0d layouts", $size(mixed_patterns));
    fresh_tables();
    layouts.delete();
    foreach (mixed_patterns[q]) begin
      layouts.push_back(pattern_layout(mixed_patterns[q], 384 + 32 * q));
      $display("BENCH full_load: stream 3 layout %0d, %s", q, layout_text(layouts[q]));
    end
    file_layouts(layouts, loads);
    picks.delete();
    current = random_below(layouts.size());
    while (picks.size() < 1024) begin
      repeat (1 + random_below(20))
        if (picks.size() < 1024) picks.push_back(current);
      current = (current + 1 + random_below(layouts.size() - 1)) % layouts.size();
    end
    measure_full_stream(3, loads, picks, interval[2]);

    // Stream 4: two links with the banks alternating, then the odd IDs in the first two tables
    // The second half brings each query's eight even IDs in its last four merge cycles, so its results come
    // at the end of the store's hold. A shorter hold frees the first half's slots earlier and shows here as
    // a step in acceptance.
    $display("BENCH full_load: stream 4, 48 queries with the banks alternating over two links, then 48 with the odd IDs first");
    fresh_tables();
    layouts.delete();
    layouts.push_back(pattern_layout(entry_pattern, 672));
    layouts.push_back(pattern_layout(split_pattern, 704));
    foreach (layouts[q]) $display("BENCH full_load: stream 4 layout %0d, %s", q, layout_text(layouts[q]));
    file_layouts(layouts, loads);
    picks.delete();
    for (int q = 0; q < 2; q++) repeat (48) picks.push_back(q);
    measure_full_stream(4, loads, picks, interval[3]);

    // Report the slowest stream
    figure = interval[0];
    foreach (interval[i])
      if (interval[i] > figure) figure = interval[i];
    $display("FIGURE query_interval_full_load_cycles %0.3f", figure);
    if (figure > 8.0) fail($sformatf("mean interval %0.3f cycles at the full load, above 8", figure));
    check_quiet();
  endtask

  // Requests meeting on one bucket
  task automatic ordering_cases(input int base);
    keys_t keys;
    keys_t keys_long;
    keys_t keys_full;
    keys_t keys_full2;
    keys_t keys_other;
    keys_t storm[3];
    logic [8:0] key0;
    logic [255:0] desc;
    logic [255:0] query;
    int id;
    int again;
    id = base;

    $display("BENCH ordering: back-to-back inserts into one bucket of table 0");
    key0 = 9'(random32());
    for (int i = 0; i < 3; i++) send_insert(id++, model.with_key(random_desc(), 0, key0));
    send_query(model.with_key(random_desc(), 0, key0));
    send_insert(id++, model.with_key(random_desc(), 0, key0));
    send_query(model.with_key(random_desc(), 0, key0));
    for (int i = 0; i < 6; i++) send_insert(id++, model.with_key(random_desc(), 0, key0));
    send_query(model.with_key(random_desc(), 0, key0));
    for (int i = 0; i < 5; i++) begin
      send_insert(id++, model.with_key(random_desc(), 0, key0));
      send_query(model.with_key(random_desc(), 0, key0));
    end
    drain();

    $display("BENCH ordering: the same in all four tables at once");
    keys = random_keys();
    for (int i = 0; i < 3; i++) send_insert(id++, desc_with_keys(random_desc(), keys));
    send_query(desc_with_keys(random_desc(), keys));
    for (int i = 0; i < 7; i++) send_insert(id++, desc_with_keys(random_desc(), keys));
    send_query(desc_with_keys(random_desc(), keys));
    for (int i = 0; i < 5; i++) begin
      send_insert(id++, desc_with_keys(random_desc(), keys));
      send_query(desc_with_keys(random_desc(), keys));
    end
    drain();

    $display("BENCH ordering: the same ID twice in a row");
    keys = random_keys();
    again = id++;
    send_insert(again, desc_with_keys(random_desc(), keys));
    send_insert(again, desc_with_keys(random_desc(), keys));
    send_query(desc_with_keys(random_desc(), keys));
    send_insert(id++, desc_with_keys(random_desc(), keys));
    send_insert(again, desc_with_keys(random_desc(), keys));
    send_insert(id++, desc_with_keys(random_desc(), keys));
    send_query(desc_with_keys(random_desc(), keys));
    drain();

    $display("BENCH ordering: insert into a full bucket behind a two-link query, then a query of it");
    keys_long = random_keys();
    keys_full = random_keys();
    keys_full2 = random_keys();
    for (int i = 0; i < 12; i++) send_insert(id++, desc_with_keys(random_desc(), keys_long));
    for (int i = 0; i < 4; i++) send_insert(id++, desc_with_keys(random_desc(), keys_full));
    for (int i = 0; i < 4; i++) send_insert(id++, desc_with_keys(random_desc(), keys_full2));
    drain();
    send_query(desc_with_keys(random_desc(), keys_long));
    send_insert(id++, desc_with_keys(random_desc(), keys_full));
    send_query(desc_with_keys(random_desc(), keys_full));
    drain();

    $display("BENCH ordering: two allocations behind a two-link query");
    for (int i = 0; i < 3; i++) send_insert(id++, desc_with_keys(random_desc(), keys_full));
    drain();
    send_query(desc_with_keys(random_desc(), keys_long));
    send_insert(id++, desc_with_keys(random_desc(), keys_full));
    send_insert(id++, desc_with_keys(random_desc(), keys_full2));
    send_query(desc_with_keys(random_desc(), keys_full));
    send_query(desc_with_keys(random_desc(), keys_full2));
    send_query(desc_with_keys(random_desc(), keys_long));
    drain();

    $display("BENCH ordering: requests crowding three buckets");
    for (int s = 0; s < 3; s++) storm[s] = random_keys();
    for (int i = 0; i < 240; i++) begin
      int s;
      s = random_below(3);
      if (chance(50)) send_insert(base + random_below(200), desc_with_keys(random_desc(), storm[s]));
      else send_query(desc_with_keys(random_desc(), storm[s]));
    end
    drain();

    $display("BENCH ordering: re-insert of an ID between queries that find it");
    keys = random_keys();
    again = id++;
    desc = desc_with_keys(random_desc(), keys);
    query = flip_free_bits(desc, 10);
    send_insert(again, desc);
    drain();
    send_query(query);
    send_insert(again, random_desc());
    send_query(query);
    send_insert(again, flip_free_bits(query, 3));
    send_query(query);
    send_insert(again, desc_with_keys(random_desc(), keys));
    send_query(query);
    send_query(query);
    drain();

    $display("BENCH ordering: the same IDs in consecutive queries");
    repeat (6) send_query(query);
    keys = random_keys();
    keys_other = random_keys();
    for (int i = 0; i < 6; i++) begin
      desc = model.with_key(random_desc(), 0, keys[0]);
      desc = model.with_key(desc, 1, keys_other[1]);
      send_insert(id++, desc);
    end
    drain();
    for (int i = 0; i < 8; i++) begin
      send_query(desc_with_keys(random_desc(), keys));
      send_query(desc_with_keys(random_desc(), keys_other));
    end
    drain();
  endtask

  task automatic test_ordering();
    keys_t keys;
    int id;

    configure(-1, 7);
    for (int pass = 0; pass < 2; pass++) begin
      match_ready_percent = pass == 0 ? 100 : 50;
      $display("BENCH ordering: pass %0d with match_ready high %0d%% of cycles", pass, match_ready_percent);
      ordering_cases(400 * pass);
    end
    match_ready_percent = 100;

    // A chain limit of 0 shows a link, so both copies of a repeated ID must be in the bucket
    $display("BENCH ordering: chain limit 0, repeated ID fills the bucket");
    configure(-1, 0);
    id = 900;
    keys = random_keys();
    send_insert(id, desc_with_keys(random_desc(), keys));
    send_insert(id, desc_with_keys(random_desc(), keys));
    send_insert(id + 1, desc_with_keys(random_desc(), keys));
    send_query(desc_with_keys(random_desc(), keys));
    send_insert(id + 2, desc_with_keys(random_desc(), keys));
    send_query(desc_with_keys(random_desc(), keys));
    send_insert(id + 3, desc_with_keys(random_desc(), keys));
    send_query(desc_with_keys(random_desc(), keys));
    drain();
    check_quiet();
  endtask

  // One bank far busier than the other
  task automatic add_cluster_member(input int id, input logic [255:0] query, input int t, input int flips);
    logic [255:0] desc;
    desc = flip_bits(query, flips);
    desc = model.with_key(desc, t, model.key_of(t, query));
    send_insert(id, desc);
  endtask

  task automatic test_bank_skew();
    int even_count[12] = '{24, 1, 20, 0, 12, 0, 30, 2, 8, 8, 16, 3};
    int odd_count[12] = '{1, 24, 0, 20, 12, 0, 2, 30, 8, 9, 3, 16};
    logic [255:0] queries[$];
    logic [255:0] desc;
    keys_t keys;
    int even_id;
    int odd_id;

    enable_engine();
    $display("BENCH bank_skew: building 12 clusters of uneven bank load");
    even_id = 0;
    odd_id = 1;
    for (int c = 0; c < 12; c++) begin
      logic [255:0] query;
      query = random_desc();
      for (int i = 0; i < even_count[c]; i++) begin
        add_cluster_member(even_id, query, i % 4, random_below(130));
        even_id += 2;
      end
      for (int i = 0; i < odd_count[c]; i++) begin
        add_cluster_member(odd_id, query, (i + 1) % 4, random_below(130));
        odd_id += 2;
      end
      queries.push_back(query);
    end

    $display("BENCH bank_skew: ties across and within banks");
    for (int c = 0; c < 4; c++) begin
      logic [255:0] query;
      keys = random_keys();
      desc = desc_with_keys(random_desc(), keys);
      query = flip_free_bits(desc, 5 + c);
      case (c)
        0: begin
          send_insert(even_id, desc);
          send_insert(odd_id, desc);
        end
        1: begin
          send_insert(even_id, desc);
          send_insert(even_id + 2, desc);
        end
        2: begin
          send_insert(odd_id + 2, desc);
          send_insert(odd_id, desc);
        end
        default: begin
          send_insert(odd_id, desc);
          send_insert(even_id, flip_free_bits(query, 5 + c));
          send_insert(even_id + 2, flip_free_bits(query, 9));
        end
      endcase
      even_id += 4;
      odd_id += 4;
      queries.push_back(query);
    end
    drain();

    for (int pass = 0; pass < 2; pass++) begin
      match_ready_percent = pass == 0 ? 100 : 60;
      $display("BENCH bank_skew: pass %0d, clusters in order then at random", pass);
      for (int round = 0; round < 3; round++)
        foreach (queries[c]) send_query(queries[c]);
      for (int i = 0; i < 60; i++) begin
        if (chance(15)) send_query(random_desc());
        else send_query(queries[random_below(queries.size())]);
      end
      drain();
    end
    match_ready_percent = 100;

    // Table 0 offers the ID alone and table 1 offers it behind another ID, so the merge meets it in its
    // first pick slot beside a different ID and again a cycle later; every ID and store row is covered
    $display("BENCH bank_skew: every ID repeated across both pick slots of the merge");
    for (int group = 0; group < 4; group++) begin
      keys_t keys;
      keys_t partner_keys;
      go_idle();
      write_reg(ADDR_CTRL, 32'h3);
      for (int n = 0; n < 256; n++) begin
        partner_keys = {TABLES{9'h1FF}};
        partner_keys[1] = 9'((n * 5 + 3 * group) % 511);
        send_insert((256 * group + n + 512) % MAP_IDS, desc_with_keys(random_desc(), partner_keys));
      end
      for (int n = 0; n < 256; n++) begin
        keys[0] = 9'((n * 2 + group) % 511);
        keys[1] = 9'((n * 5 + 3 * group) % 511);
        keys[2] = 9'((n * 11 + 7) % 511);
        keys[3] = 9'((n * 13 + group) % 511);
        send_insert(256 * group + n, desc_with_keys(random_desc(), keys));
      end
      drain();

      // Send each query alone, then all back to back
      // Alone, the merge meets each ID first in its first pick slot. Back to back, each query starts in
      // the last merge cycle of the one before, so the merge meets the ID first in its second pick slot.
      for (int n = 0; n < 256; n++) begin
        send_query(flip_free_bits(model.store[256 * group + n], 1 + random_below(6)));
        wait_sent();
        clock_cycles(6);
      end
      for (int n = 0; n < 256; n++) send_query(flip_free_bits(model.store[256 * group + n], 1 + random_below(6)));
      drain();
    end
    check_quiet();
  endtask

  // Ratio test boundaries
  bit key_used[TABLES][BUCKETS];

  function automatic bit keys_free(keys_t keys);
    for (int t = 0; t < TABLES; t++)
      if (key_used[t][keys[t]]) return 0;
    return 1;
  endfunction

  function automatic void claim_keys(keys_t keys);
    for (int t = 0; t < TABLES; t++) key_used[t][keys[t]] = 1;
  endfunction

  // A query whose buckets, and their complements, hold nothing yet
  function automatic logic [255:0] fresh_query();
    keys_t keys;
    keys_t inverse;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      keys = random_keys();
      for (int t = 0; t < TABLES; t++) inverse[t] = ~keys[t];
      if (keys_free(keys) && keys_free(inverse)) begin
        claim_keys(keys);
        claim_keys(inverse);
        return desc_with_keys(random_desc(), keys);
      end
    end
    fail("no free buckets left for a ratio query");
    return random_desc();
  endfunction

  // Store a descriptor at an exact distance from the query, filed under the query's buckets
  task automatic insert_at_distance(input int id, input logic [255:0] query, input int distance);
    int free_count;
    logic [255:0] desc;
    keys_t keys;
    free_count = 0;
    for (int p = 0; p < 256; p++)
      if (!model.is_key_position(p)) free_count++;
    if (distance <= free_count) begin
      send_insert(id, flip_free_bits(query, distance));
      return;
    end

    // Beyond the free bits: file under the query, then re-insert a far descriptor elsewhere
    send_insert(id, query);
    for (int attempt = 0; attempt < 1000; attempt++) begin
      desc = ~query;
      if (distance < 256) desc = flip_bits(desc, 256 - distance);
      for (int t = 0; t < TABLES; t++) keys[t] = model.key_of(t, desc);
      if (distance == 256 || keys_free(keys)) break;
    end
    claim_keys(keys);
    send_insert(id, desc);
  endtask

  task automatic test_ratio();
    int distances[23] = '{0, 1, 2, 63, 64, 65, 99, 100, 101, 126, 127, 128, 129, 130, 199, 200, 203, 204, 205,
                          253, 254, 255, 256};
    int pair_best[12] = '{100, 99, 51, 50, 255, 254, 0, 0, 0, 1, 128, 1};
    int pair_second[12] = '{200, 200, 64, 64, 256, 256, 0, 0, 1, 1, 128, 2};
    int ratios[15] = '{204, 0, 1, 2, 64, 65, 100, 101, 127, 128, 129, 200, 205, 254, 255};
    logic [255:0] queries[$];
    int id;

    enable_engine();
    $display("BENCH ratio: single candidates at %0d distances, %0d pairs", 23, 12);
    id = 0;
    foreach (distances[i]) begin
      logic [255:0] query;
      query = fresh_query();
      insert_at_distance(id, query, distances[i]);
      id++;
      queries.push_back(query);
    end
    foreach (pair_best[i]) begin
      logic [255:0] query;
      int best_id;
      int second_id;
      query = fresh_query();
      best_id = 2 * id + (i % 4 == 1 ? 1 : 0);
      second_id = 2 * id + 2 + (i % 2);
      insert_at_distance(best_id, query, pair_best[i]);
      insert_at_distance(second_id, query, pair_second[i]);
      id += 2;
      queries.push_back(query);
    end
    queries.push_back(fresh_query());
    drain();

    // Confirm the scenario before relying on it
    foreach (queries[i]) begin
      int total;
      int bank0;
      int bank1;
      int longest;
      model.query_load(queries[i], total, bank0, bank1, longest);
      if (bank0 + bank1 != (i < 23 ? 1 : (i < 35 ? 2 : 0)))
        $display("BENCH note: ratio query %0d meets %0d candidates", i, bank0 + bank1);
    end

    foreach (ratios[r]) begin
      $display("BENCH ratio: ratio %0d", ratios[r]);
      configure(ratios[r], -1);
      read_reg(ADDR_RATIO);
      foreach (queries[i]) send_query(queries[i]);
      drain();
    end
    check_quiet();
  endtask

  // Configuration rules
  task automatic test_config();
    logic [7:0] positions[TABLES][KEY_BITS];
    logic [11:0] unmapped[10] = '{12'h014, 12'h020, 12'h0FC, 12'h10C, 12'h13C, 12'h140, 12'hFFC, 12'h001, 12'h00A, 12'h102};
    int found_before;

    $display("BENCH config: reset values");
    read_all_registers();

    $display("BENCH config: unmapped and read-only addresses");
    foreach (unmapped[i]) begin
      read_reg(unmapped[i]);
      write_reg(unmapped[i], random32());
    end
    write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
    write_reg(ADDR_DROP_COUNT, 32'h0000_FFFF);
    read_all_registers();

    $display("BENCH config: writes while disabled and idle, unused bits set");
    write_reg(ADDR_RATIO, random32());
    write_reg(ADDR_CHAIN_LIMIT, random32());
    write_reg(ADDR_BITPOS + 12'h008, random32());
    write_reg(ADDR_CTRL, random32() & 32'hFFFF_FFFC);
    random_positions(positions, 0);
    write_positions(positions);
    read_all_registers();

    $display("BENCH config: enable straight after a position change, with a query waiting");
    send_query(random_desc());
    clock_cycles(3);
    enable_engine();
    read_reg(ADDR_STATUS);
    read_reg(ADDR_STATUS);
    drain();

    $display("BENCH config: writes while enabled are refused");
    write_reg(ADDR_RATIO, 32'(random_below(256)));
    write_reg(ADDR_CHAIN_LIMIT, 32'(random_below(8)));
    write_reg(ADDR_BITPOS + 12'h014, random32());
    write_reg(ADDR_CTRL, 32'h3);
    write_reg(ADDR_CTRL, 32'h2);
    write_reg(ADDR_CTRL, 32'h1);
    read_all_registers();

    $display("BENCH config: fill the tables, then move every position");
    for (int i = 0; i < 600; i++) send_insert(random_below(MAP_IDS), random_desc());
    for (int i = 0; i < 60; i++) send_query(flip_bits(model.store[random_below(MAP_IDS)], random_below(20)));
    drain();
    go_idle();
    random_positions(positions, 1);
    write_positions(positions);
    read_reg(ADDR_STATUS);
    found_before = model.found_seen;
    for (int i = 0; i < 60; i++) begin
      if (chance(50)) send_query(model.store[random_below(MAP_IDS)]);
      else send_query(random_desc());
    end
    clock_cycles(2);
    enable_engine();
    drain();
    if (model.found_seen != found_before) fail("model found entries right after a table clear");
    for (int i = 0; i < 200; i++) send_insert(random_below(MAP_IDS), random_desc());
    for (int i = 0; i < 60; i++) send_query(flip_bits(model.store[random_below(MAP_IDS)], random_below(20)));
    drain();

    $display("BENCH config: clear command, then enable");
    go_idle();
    write_reg(ADDR_CTRL, 32'h2);
    read_reg(ADDR_STATUS);
    write_reg(ADDR_CTRL, 32'h1);
    read_reg(ADDR_STATUS);
    for (int i = 0; i < 30; i++) send_query(model.store[random_below(MAP_IDS)]);
    drain();
    for (int i = 0; i < 100; i++) send_insert(random_below(MAP_IDS), random_desc());
    drain();
    $display("BENCH config: clear and enable in one write");
    go_idle();
    write_reg(ADDR_CTRL, 32'h3);
    for (int i = 0; i < 30; i++) send_query(model.store[random_below(MAP_IDS)]);
    drain();

    $display("BENCH config: clear and enable refused while queries wait behind inserts");
    for (int i = 0; i < 100; i++) send_insert(random_below(MAP_IDS), random_desc());
    drain();
    match_ready_hold_low = 1;
    for (int i = 0; i < 6; i++) send_insert(random_below(MAP_IDS), random_desc());
    for (int i = 0; i < 24; i++) send_query(model.store[random_below(MAP_IDS)]);
    wait_stalled(200);
    write_reg(ADDR_CTRL, 32'h0);
    if (model.expected.size() <= RECORD_QUEUE_DEPTH)
      fail($sformatf("only %0d queries held, so busy refusals cannot be checked", model.expected.size()));
    write_reg(ADDR_CTRL, 32'h2);
    write_reg(ADDR_CTRL, 32'h1);
    write_reg(ADDR_CTRL, 32'h3);
    write_reg(ADDR_RATIO, 32'(random_below(256)));
    write_reg(ADDR_BITPOS, random32());
    read_reg(ADDR_STATUS);
    read_all_registers();
    match_ready_hold_low = 0;
    drain_records();
    go_idle();
    write_reg(ADDR_CTRL, 32'h3);
    drain();

    $display("BENCH config: disable in mid-traffic, then enable with no clear owed");
    gap_percent = 30;
    gap_longest = 4;
    start_free_traffic(400, 30, MAP_IDS);
    clock_cycles(300);
    write_reg(ADDR_CTRL, 32'h0);
    clock_cycles(200);
    read_reg(ADDR_STATUS);
    go_idle();
    write_reg(ADDR_CTRL, 32'h1);
    drain();
    gap_percent = 0;
    traffic_free = 0;
    check_quiet();
  endtask

  // Core reset alone and with the APB reset
  task automatic check_tables_empty();
    $display("BENCH   enable at once, query waiting: the tables must start empty");
    send_query(model.store[random_below(MAP_IDS)]);
    write_reg(ADDR_CTRL, 32'h1);
    drain();
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    bit error;
    int kinds;

    $display("BENCH core_reset: resets from random traffic");
    for (int round = 0; round < 6; round++) begin
      int kind;
      kind = round % 3;
      enable_engine();
      match_ready_percent = 40 + random_below(61);
      gap_percent = random_below(50);
      gap_longest = 3;
      start_free_traffic(100000, 10 + random_below(50), 256);
      clock_cycles(300 + random_below(1200));
      @(negedge pclk);
      #(random_below(int'(pclk_period_ns)));
      case (kind)
        0: $display("BENCH core_reset: round %0d, rst_n alone at minimum length", round);
        1: $display("BENCH core_reset: round %0d, both resets at minimum length", round);
        default: $display("BENCH core_reset: round %0d, rst_n alone with APB accesses inside", round);
      endcase
      if (kind == 2) begin
        fork
          core_reset_pulse(600.0, 0);
          begin
            repeat (4) @(negedge pclk);
            reg_read(ADDR_RATIO, data);
            reg_write(ADDR_RATIO, 32'(random_below(256)), error);
            reg_read(ADDR_STATUS, data);
            reg_write(ADDR_CTRL, 32'h1, error);
          end
        join
      end else begin
        core_reset_pulse(RESET_NS, kind == 1);
      end
      first_access(round);
      repeat (12) @(negedge pclk);
      read_all_registers();
      check_tables_empty();
      match_ready_percent = 100;
    end

    $display("BENCH core_reset: rst_n in each cycle of a transfer");
    kinds = 0;
    for (int offset = 0; offset < 18; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        logic [31:0] value;
        value = 32'(random_below(200));
        repeat (6) @(negedge pclk);
        write_reg(ADDR_RATIO, value);
        fork
          begin
            if (kind == 0) reg_write(ADDR_RATIO, 32'(value + 1), error);
            else reg_read(ADDR_RATIO, data);
          end
          begin
            @(negedge pclk);
            #(offset * pclk_period_ns / 2.0 + 3.0);
            core_reset_pulse(RESET_NS, 0);
            first_access(kinds++);
          end
        join
        repeat (10) @(negedge pclk);
        reg_read(ADDR_RATIO, data);
      end
    end
    repeat (10) @(negedge pclk);
    read_all_registers();
    check_tables_empty();
    check_quiet();
  endtask

  // APB reset alone
  task automatic apb_reset_pulse(input int kind);
    presetn = 0;
    #(RESET_NS);
    presetn = 1;
    first_access(kind);
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    bit error;
    int kinds;

    $display("BENCH apb_reset: presetn in each cycle of a transfer, engine idle");
    kinds = 0;
    for (int offset = 0; offset < 18; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        logic [31:0] value;
        value = 32'(random_below(256));
        fork
          begin
            if (kind == 0) reg_write(ADDR_RATIO, value, error);
            else reg_read(ADDR_RATIO, data);
          end
          begin
            @(negedge pclk);
            #(offset * pclk_period_ns / 2.0 + 3.0);
            apb_reset_pulse(kinds++);
          end
        join
        reg_read(ADDR_RATIO, data);
        reg_read(ADDR_CHAIN_LIMIT, data);
        if (uncertain_valid) fail("interrupted write left unsettled");
      end
    end

    $display("BENCH apb_reset: presetn in mid-traffic");
    enable_engine();
    gap_percent = 20;
    gap_longest = 3;
    match_ready_percent = 70;
    start_free_traffic(100000, 30, MAP_IDS);
    for (int round = 0; round < 16; round++) begin
      clock_cycles(100 + random_below(300));
      fork
        begin
          case (round % 4)
            0: reg_read(ADDR_STATUS, data);
            1: reg_write(ADDR_RATIO, random32(), error);
            2: reg_read(ADDR_RATIO, data);
            default: reg_write(ADDR_CTRL, 32'h1, error);
          endcase
        end
        begin
          @(negedge pclk);
          #(random_below(int'(6 * pclk_period_ns)) + 1.0);
          apb_reset_pulse(round);
        end
      join
      reg_read(ADDR_CTRL, data);
    end
    workload_left = 0;
    traffic_free = 0;
    match_ready_percent = 100;
    gap_percent = 0;
    drain();
    check_quiet();
  endtask

  // Enables that start an owed clear around the end of a running clear
  localparam int RESTART_FIRST_CYCLE = 500;
  localparam int RESTART_LAST_CYCLE = 520;
  localparam int RESTART_STEPS_PER_CYCLE = 4;
  localparam int RESTART_RISE_BOUND = 520;

  int restart_early = 0;
  int restart_late = 0;

  // Start the next transfer at a given time
  // The setup phase begins on a falling pclk edge, so one high phase is stretched to move that edge
  // off the pclk grid. A longer pclk cycle is legal on APB.
  task automatic start_next_transfer_at(input realtime start_at);
    repeat (2) @(negedge pclk);
    if ($realtime + pclk_period_ns > start_at) begin
      fail($sformatf("clear_restart: no room to start a transfer at %0.3f ns", start_at));
      return;
    end
    while ($realtime + 2.0 * pclk_period_ns <= start_at) @(negedge pclk);
    pclk_stretch_ns = start_at - $realtime - pclk_period_ns;
  endtask

  // Read STATUS and sample query_ready between clk edges while the read runs
  task automatic status_beside_ready(input logic [31:0] expected, input string when);
    logic [31:0] status;
    bit reading;
    bit ready_throughout;
    reading = 1;
    ready_throughout = 1;
    fork
      begin
        reg_read(ADDR_STATUS, status);
        reading = 0;
      end
      while (reading) begin
        @(negedge clk);
        if (reading && query_ready !== 1'b1) ready_throughout = 0;
      end
    join

    // Check the pair, then the value
    if (status[2] && ready_throughout)
      fail($sformatf("clear_restart: STATUS.clearing and query_ready both 1 %s", when));
    if (status !== expected)
      fail($sformatf("clear_restart: STATUS %08h %s, expected %08h", status, when, expected));
  endtask

  // Write an enable that starts an owed clear, and watch query_ready from the write's start until it rises
  task automatic watched_enable(input logic [31:0] word, input realtime start_at, input real offset_cycles);
    realtime low_until;
    realtime watch_until;
    realtime started;
    realtime ready_time;
    realtime early_time;
    realtime rise_time;
    bit error;

    start_next_transfer_at(start_at);
    low_until = start_at + CLEAR_CYCLES * clk_period_ns;
    watch_until = start_at + (CLEAR_CYCLES + 200) * clk_period_ns;
    started = 0.0;
    ready_time = 0.0;
    early_time = 0.0;
    rise_time = 0.0;
    fork
      begin
        reg_write(ADDR_CTRL, word, error);
        started = apb_done_start_time;
        ready_time = apb_done_end_time;
        status_beside_ready(32'h7, "in the new clear");
      end

      // Sample between clk edges, so that a one-cycle pulse is seen
      while (rise_time == 0.0 && $realtime < watch_until) begin
        @(negedge clk);
        if (query_ready === 1'b1) begin
          if ($realtime < low_until) begin
            if (early_time == 0.0) early_time = $realtime;
          end else begin
            rise_time = $realtime;
          end
        end
      end
    join

    // Check the start, the low window and the rise
    if (started - start_at > 0.01 || start_at - started > 0.01)
      fail($sformatf("clear_restart: CTRL = 0x%0h started at %0.3f ns, not at %0.3f ns", word, started, start_at));
    if (early_time != 0.0) begin
      restart_early++;
      fail($sformatf("clear_restart: CTRL = 0x%0h started %0.2f clk cycles after the running clear, query_ready high %0.1f cycles later, inside the clear it starts",
                     word, offset_cycles, (early_time - started) / clk_period_ns));
    end
    if (rise_time == 0.0) begin
      restart_late++;
      fail($sformatf("clear_restart: query_ready still low %0d clk cycles after CTRL = 0x%0h began",
                     CLEAR_CYCLES + 200, word));
    end else if (rise_time - clk_period_ns / 2.0 - ready_time > RESTART_RISE_BOUND * clk_period_ns) begin
      restart_late++;
      fail($sformatf("clear_restart: query_ready rose %0.1f clk cycles after the pready of CTRL = 0x%0h",
                     (rise_time - clk_period_ns / 2.0 - ready_time) / clk_period_ns, word));
    end
    status_beside_ready(32'h3, "after query_ready rose");
  endtask

  // Any bit-position word
  function automatic logic [11:0] random_position_address();
    return ADDR_BITPOS + 12'(16 * random_below(TABLES) + 4 * random_below(3));
  endfunction

  // Clear after a core reset, restarted by BITPOS and CTRL = 0x1, or by CTRL = 0x3
  task automatic restart_after_reset(input bit by_position, input real offset_cycles);
    realtime released;
    @(negedge clk);
    #(timing.below(1000) * clk_period_ns / 1000.0);
    core_reset_pulse(RESET_NS, 0);
    released = $realtime;
    repeat (12) @(negedge pclk);

    if (by_position) begin
      write_reg(random_position_address(), random32());
      status_beside_ready(32'h106, "with a clear owed");
      watched_enable(32'h1, released + offset_cycles * clk_period_ns, offset_cycles);
    end else begin
      status_beside_ready(32'h6, "in the clear after reset");
      watched_enable(32'h3, released + offset_cycles * clk_period_ns, offset_cycles);
    end
  endtask

  // Clear started by CTRL = 0x3, then disabled, a clear owed again and the enable
  task automatic restart_after_command(input bit by_position, input real offset_cycles);
    realtime commanded;
    write_reg(ADDR_CTRL, 32'h0);

    // Leave the bus idle before CTRL = 0x3, so that its request does not wait for the last acknowledge to fall
    repeat (5) @(negedge pclk);
    write_reg(ADDR_CTRL, 32'h3);
    commanded = apb_done_start_time;
    write_reg(ADDR_CTRL, 32'h0);
    if (by_position) write_reg(random_position_address(), random32());
    else write_reg(ADDR_CTRL, 32'h2);
    status_beside_ready(32'h106, "with a clear owed");
    watched_enable(32'h1, commanded + offset_cycles * clk_period_ns, offset_cycles);
  endtask

  // Sweep the enable's start in quarter cycles for one kind of running clear
  task automatic restart_sweep(input int kind, input string name);
    int early_before;
    int late_before;
    int enables;
    early_before = restart_early;
    late_before = restart_late;
    enables = 0;
    $display("BENCH clear_restart: %s, enable %0d to %0d clk cycles after the clear's start, in quarter cycles",
             name, RESTART_FIRST_CYCLE, RESTART_LAST_CYCLE);
    for (int step = 0; step <= (RESTART_LAST_CYCLE - RESTART_FIRST_CYCLE) * RESTART_STEPS_PER_CYCLE; step++) begin
      real offset_cycles;
      offset_cycles = RESTART_FIRST_CYCLE + real'(step) / RESTART_STEPS_PER_CYCLE;
      case (kind)
        0: restart_after_reset(1, offset_cycles);
        1: restart_after_reset(0, offset_cycles);
        default: restart_after_command(step % 2 == 1, offset_cycles);
      endcase
      enables++;
    end

    // Fill and query the cleared tables
    for (int i = 0; i < 16; i++) send_insert(random_below(MAP_IDS), random_desc());
    for (int i = 0; i < 16; i++) send_query(model.store[random_below(MAP_IDS)]);
    drain();
    go_idle();
    $display("BENCH clear_restart: %s, %0d enables, %0d with query_ready high inside the new clear, %0d risen late",
             name, enables, restart_early - early_before, restart_late - late_before);
  endtask

  task automatic test_clear_restart();
    restart_sweep(0, "clear after rst_n, BITPOS then CTRL = 0x1");
    restart_sweep(1, "clear after rst_n, CTRL = 0x3 as the enable");
    restart_sweep(2, "clear by CTRL = 0x3, then CTRL = 0x0, CTRL = 0x2 or BITPOS, CTRL = 0x1");
    check_quiet();
  endtask

  // Pool flags of the model, bit t for table t
  function automatic logic [3:0] model_pool_flags();
    logic [3:0] flags;
    for (int t = 0; t < TABLES; t++) flags[t] = model.pool_full(t);
    return flags;
  endfunction

  // Read STATUS just after a burst whose last insert takes the last pool entry of table t.
  // A partition files its last insert a few cycles after the top has finished with it, so a
  // STATUS that already shows idle must also show that pool full.
  task automatic status_at_last_entry(input keys_t keys_fill, input int t, input int lead, input int delay);
    keys_t keys;
    logic [31:0] status;
    int accepted_before;

    // Fill fresh buckets, then the full bucket of table t alone
    for (int i = 0; i < lead; i++) begin
      for (int u = 0; u < TABLES; u++) keys[u] = keys_fill[u] + 9'(1 + 20 * t + i);
      send_insert(random_below(MAP_IDS), desc_with_keys(random_desc(), keys));
    end
    for (int u = 0; u < TABLES; u++) keys[u] = keys_fill[u] + 9'(100 + t);
    keys[t] = keys_fill[t];
    send_insert(random_below(MAP_IDS), desc_with_keys(random_desc(), keys));
    wait_sent();
    clock_cycles(delay);

    // Compare only when no request arrived during the read
    accepted_before = accepted_requests;
    reg_read(ADDR_STATUS, status);
    if (status[1] && accepted_requests == accepted_before && status[7:4] !== model_pool_flags())
      fail($sformatf("STATUS %03h shows idle before the pool of table %0d is full", status, t));
    drain();
  endtask

  // Pool exhaustion and chain limits
  task automatic test_pool_full();
    logic [7:0] positions[TABLES][KEY_BITS];
    logic [8:0] key_fill;
    logic [8:0] key_three;
    logic [8:0] key_none;
    int fill_count;
    int sent;

    configure(-1, 7);
    key_fill = 9'(random32());
    key_three = key_fill ^ 9'h155;
    key_none = key_fill ^ 9'h0AA;

    $display("BENCH pool_full: buckets with three links and with none in table 0");
    for (int i = 0; i < 16; i++) send_insert(1000 - i, model.with_key(random_desc(), 0, key_three));
    for (int i = 0; i < 4; i++) send_insert(980 - i, model.with_key(random_desc(), 0, key_none));
    drain();

    fill_count = 4 + 4 * (POOL_ENTRIES - model.pool_next[0]);
    $display("BENCH pool_full: %0d inserts into one bucket of table 0, then 12 more", fill_count);
    sent = 0;
    while (sent < fill_count + 12) begin
      send_insert(sent % MAP_IDS, model.with_key(random_desc(), 0, key_fill));
      sent++;
      if (sent % 256 == 0 || sent == fill_count + 1) begin
        send_query(model.with_key(random_desc(), 0, key_fill));
        wait_sent();
      end
    end
    send_query(model.with_key(random_desc(), 0, key_fill));
    drain();
    if (!model.pool_full(0)) fail("scenario left the pool of table 0 short of full");
    go_idle();
    read_reg(ADDR_STATUS);
    read_reg(ADDR_DROP_COUNT);

    for (int limit = 0; limit < 8; limit++) begin
      $display("BENCH pool_full: chain limit %0d", limit);
      configure(-1, limit);
      send_query(model.with_key(random_desc(), 0, key_fill));
      send_query(model.with_key(random_desc(), 0, key_three));
      send_query(model.with_key(random_desc(), 0, key_none));
      send_query(random_desc());
      send_insert(random_below(MAP_IDS), model.with_key(random_desc(), 0, key_fill));
      send_query(model.with_key(random_desc(), 0, key_three));
      drain();
    end

    $display("BENCH pool_full: clear, then allocate again from the start");
    go_idle();
    write_reg(ADDR_CHAIN_LIMIT, 32'h7);
    write_reg(ADDR_CTRL, 32'h3);
    read_reg(ADDR_STATUS);
    for (int i = 0; i < 10; i++) send_insert(i, model.with_key(random_desc(), 0, key_fill));
    send_query(model.with_key(random_desc(), 0, key_fill));
    drain();
    check_quiet();

    // Sweep the STATUS read across each table's last pool allocation, over two fills
    for (int fill = 0; fill < 2; fill++) begin
      keys_t keys_fill;
      $display("BENCH pool_full: fill %0d, STATUS read as each table takes its last pool entry", fill);
      go_idle();
      write_reg(ADDR_CTRL, 32'h3);
      keys_fill = random_keys();
      for (int i = 0; i < 4 + 4 * (POOL_ENTRIES - 1); i++)
        send_insert(random_below(MAP_IDS), desc_with_keys(random_desc(), keys_fill));
      drain();
      for (int t = 0; t < TABLES; t++) begin
        if (fill == 0) status_at_last_entry(keys_fill, t, 2 + 3 * t, t);
        else status_at_last_entry(keys_fill, t, 1 + 4 * t, 1 + t);
      end
      if (model_pool_flags() != 4'hF) fail("scenario left a pool short of full");
    end
    check_quiet();

    // Four tables on one key drop together, so DROP_COUNT takes four counts in one cycle
    $display("BENCH pool_full: all tables on the positions of table 0, fill every pool");
    for (int t = 0; t < TABLES; t++)
      for (int k = 0; k < KEY_BITS; k++) positions[t][k] = model.bitpos[0][k];
    write_positions(positions);
    enable_engine();
    for (int i = 0; i < 4 + 4 * POOL_ENTRIES + 100; i++)
      send_insert(i % MAP_IDS, model.with_key(random_desc(), 0, key_fill));
    drain();
    go_idle();
    read_reg(ADDR_STATUS);
    read_reg(ADDR_DROP_COUNT);

    $display("BENCH pool_full: DROP_COUNT to saturation");
    enable_engine();
    for (int i = 0; i < 16384; i++) send_insert(i % MAP_IDS, model.with_key(random_desc(), 0, key_fill));
    send_query(model.with_key(random_desc(), 0, key_fill));
    drain();
    if (model.drop_count != 16'hFFFF) fail("scenario left DROP_COUNT short of saturation");
    check_quiet();
  endtask

  // Queries accepted from an idle engine before a stalled match port stops the query port: four in the
  // record queue, one each in the combine and pair stages, seven in the request store, one in ingress
  localparam int STALL_DEPTH = RECORD_QUEUE_DEPTH + 2 + 7 + 1;

  // Queries held past the request store
  // Four fill the record queue and the rest wait in the combine and pair stages. Five leave the pair
  // stage empty, so that the combine stage alone keeps the engine busy. The queries find their own IDs
  // at a few bits' distance, so each passes the ratio test at the reset ratio and fails it at a ratio
  // of 0. A RATIO write that wrongly lands while they wait shows in their records as well as in pslverr.
  task automatic idle_with_selection_held(input int id_range, input int held);
    logic [31:0] status;
    logic [31:0] ratio_before;
    logic [31:0] ratio_after;
    bit error;
    int owed;

    $display("BENCH backpressure: %0d queries held in the selection, then disable, STATUS and a RATIO write", held);
    match_ready_hold_low = 1;
    for (int i = 0; i < held; i++) send_query(flip_free_bits(model.store[random_below(id_range)], 1 + random_below(8)));
    wait_sent();
    wait_stalled(200);
    owed = model.expected.size();
    if (owed != held) fail($sformatf("%0d records owed after %0d queries", owed, held));
    foreach (model.expected[i])
      if (!model.expected[i][1]) fail($sformatf("held query %0d fails the ratio test at the reset ratio", i));

    // Disable, then look at idle and the configuration rule
    write_reg(ADDR_CTRL, 32'h0);
    reg_read(ADDR_STATUS, status);
    $display("BENCH backpressure: STATUS %08h with %0d records owed", status, model.expected.size());
    if (status[1]) fail($sformatf("STATUS %08h shows idle with %0d records owed", status, model.expected.size()));
    reg_read(ADDR_RATIO, ratio_before);
    reg_write(ADDR_RATIO, 32'h0, error);
    reg_read(ADDR_RATIO, ratio_after);
    $display("BENCH backpressure: RATIO write of 0 gave pslverr %0d, RATIO %08h before and %08h after", error,
             ratio_before, ratio_after);
    if (!error) fail("RATIO write accepted while records are owed");
    if (ratio_after !== ratio_before) fail($sformatf("RATIO moved from %08h to %08h", ratio_before, ratio_after));

    // Release the records, which must carry the reset ratio's verdict
    match_ready_hold_low = 0;
    drain_records();
    $display("BENCH backpressure: %0d records checked after the release", owed);
    go_idle();
  endtask

  // Count accepted queries from an idle engine with the match port stalled
  task automatic stall_depth(input int id_range);
    int accepted_before;
    int accepted;

    $display("BENCH backpressure: query_valid held high from an idle engine with match_ready low");
    match_ready_hold_low = 1;
    accepted_before = accepted_queries;
    repeat (STALL_DEPTH + 6) send_query(flip_bits(model.store[random_below(id_range)], random_below(20)));
    wait_stalled(300);
    accepted = accepted_queries - accepted_before;
    $display("BENCH backpressure: %0d queries accepted before query_ready stayed low, %0d still offered", accepted,
             request_queue.size() + int'(query_valid));
    if (!query_valid) fail("query_valid fell during the stall count");
    if (accepted != STALL_DEPTH)
      fail($sformatf("%0d queries accepted with match_ready low, expected %0d", accepted, STALL_DEPTH));
    match_ready_hold_low = 0;
    drain();
  endtask

  // Back-pressure on the match port
  task automatic test_backpressure();
    logic [31:0] data;
    bit error;
    int patterns[4] = '{12, 90, 10, 50};

    enable_engine();
    for (int i = 0; i < 300; i++) send_insert(i, random_desc());
    drain();

    idle_with_selection_held(300, 6);
    enable_engine();
    idle_with_selection_held(300, 5);
    enable_engine();
    stall_depth(300);

    $display("BENCH backpressure: match_ready held low for 3000 cycles");
    match_ready_hold_low = 1;
    start_free_traffic(300, 20, 300);
    clock_cycles(3000);
    if (model.expected.size() == 0) fail("no query held during the stall");
    if (model.expected.size() > 32)
      fail($sformatf("%0d queries accepted with match_ready low", model.expected.size()));
    $display("BENCH backpressure: %0d queries held; APB accesses during the stall", model.expected.size());
    reg_read(ADDR_STATUS, data);
    reg_read(ADDR_RATIO, data);
    reg_write(ADDR_RATIO, random32(), error);
    reg_write(ADDR_CTRL, 32'h0, error);
    reg_write(ADDR_CTRL, 32'h1, error);
    reg_read(ADDR_STATUS, data);
    clock_cycles(500);
    match_ready_hold_low = 0;
    drain_records();
    go_idle();
    enable_engine();
    drain();

    foreach (patterns[p]) begin
      $display("BENCH backpressure: match_ready high %0d%% of cycles", patterns[p]);
      match_ready_percent = patterns[p];
      gap_percent = 20;
      gap_longest = 2;
      start_free_traffic(300, 20, 300);
      if (p == 3) begin
        while (workload_left > 0) begin
          match_ready_hold_low = 1;
          clock_cycles(random_below(60));
          match_ready_hold_low = 0;
          clock_cycles(random_below(60));
        end
      end
      drain();
    end
    match_ready_percent = 100;
    gap_percent = 0;
    traffic_free = 0;
    check_quiet();
  endtask

  // One round of everything at random
  task automatic random_round(input int round);
    logic [7:0] positions[TABLES][KEY_BITS];
    logic [31:0] data;
    int event_kind;

    go_idle();
    if (chance(60)) begin
      random_positions(positions, chance(50));
      write_positions(positions);
    end
    if (chance(70)) write_reg(ADDR_RATIO, 32'(random_below(256)));
    if (chance(70)) write_reg(ADDR_CHAIN_LIMIT, 32'(random_below(8)));
    if (chance(20)) write_reg(ADDR_CTRL, 32'h2);
    enable_engine();
    match_ready_percent = 30 + random_below(71);
    gap_percent = random_below(60);
    gap_longest = 1 + random_below(4);
    start_free_traffic(300 + random_below(300), 10 + random_below(50), 64 << random_below(5));
    clock_cycles(200 + random_below(800));

    event_kind = random_below(5);
    case (event_kind)
      0: begin
        $display("BENCH random: rst_n pulse");
        @(negedge pclk);
        #(random_below(20));
        core_reset_pulse(RESET_NS + random_below(200), 0);
        first_access(round);
        repeat (12) @(negedge pclk);
        enable_engine();
        start_free_traffic(200, 30, 512);
      end
      1: begin
        $display("BENCH random: presetn pulse");
        fork
          reg_read(ADDR_RATIO, data);
          begin
            @(negedge pclk);
            #(random_below(int'(4 * pclk_period_ns)));
            apb_reset_pulse(round);
          end
        join
      end
      2: begin
        $display("BENCH random: disable and enable");
        write_reg(ADDR_CTRL, 32'h0);
        clock_cycles(random_below(200));
        go_idle();
        enable_engine();
      end
      default: begin
        reg_read(ADDR_STATUS, data);
      end
    endcase
    wait_sent();
    drain();
  endtask

  // Eight rounds drawn from the run's seed, then eight drawn from the next seed
  task automatic test_random();
    for (int offset = 0; offset < 2; offset++) begin
      if (offset == 1) seed_generators(seed + 1);
      for (int round = 0; round < 8; round++) begin
        $display("BENCH random: seed %0d, round %0d", seed + offset, round);
        random_round(round);
      end
    end
    match_ready_percent = 100;
    gap_percent = 0;
    traffic_free = 0;
    check_quiet();
  endtask
