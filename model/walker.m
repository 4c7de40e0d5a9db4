-- Partition walker pipeline, cycle by cycle

-- Port arbitration is left free, so every priority is explored

const
  SLOTS: 1;
  POOL: 3;
  REQUESTS: 6;
  FLIGHT: 3;
  CHAIN_LIMIT: 3;
  MAX_AGE: 20;
  -- pool rule: 0 as planned, 1 forward the pending pool write, 2 hold pool reads behind it
  POOL_RULE: 2;

type
  id_t: 0..REQUESTS;
  count_t: 0..SLOTS;
  index_t: 0..POOL-1;
  pointer_t: 0..POOL;
  slot_t: 0..SLOTS-1;
  entry_t: 0..FLIGHT-1;
  fill_t: 0..FLIGHT;

  word_t: record
    ids: array [slot_t] of id_t;
    count: count_t;
    linked: boolean;
    link: index_t;
  end;

  phase_t: enum { waiting, bucket_read, pool_request, pool_read, write_pending };
  kind_t: enum { insert, query };

  request_t: record
    kind: kind_t;
    id: id_t;
    phase: phase_t;
    read_word: word_t;
    address: index_t;
    links: 0..CHAIN_LIMIT;
    seen: array [id_t] of 0..2;
    expected: array [id_t] of boolean;
    bucket_word: word_t;
    pool_word: word_t;
    allocates: boolean;
    entry: index_t;
    age: 0..MAX_AGE;
  end;

var
  bucket: word_t;
  pool: array [index_t] of word_t;
  pointer: pointer_t;
  flight: array [entry_t] of request_t;
  used: fill_t;
  sent: 0..REQUESTS;
  arrived: boolean;
  reference: array [id_t] of boolean;
  reference_count: 0..REQUESTS;

-- Clear one word
procedure clear_word(var w: word_t);
begin
  for s: slot_t do w.ids[s] := 0; endfor;
  w.count := 0;
  w.linked := false;
  w.link := 0;
end;

-- Clear one flight entry
procedure clear_entry(var r: request_t);
begin
  r.kind := query;
  r.id := 0;
  r.phase := waiting;
  clear_word(r.read_word);
  clear_word(r.bucket_word);
  clear_word(r.pool_word);
  r.address := 0;
  r.links := 0;
  for i: id_t do r.seen[i] := 0; r.expected[i] := false; endfor;
  r.allocates := false;
  r.entry := 0;
  r.age := 0;
end;

-- Collect a word's IDs into a query's result
procedure collect(var r: request_t; w: word_t);
begin
  for s: slot_t do
    if s < w.count then
      assert w.ids[s] != 0 "empty slot inside the count";
      if r.seen[w.ids[s]] < 2 then
        r.seen[w.ids[s]] := r.seen[w.ids[s]] + 1;
      endif;
    endif;
  endfor;
end;

-- Compare a finished query with the in-order reference
procedure finish_query(r: request_t);
begin
  for i: id_t do
    if i != 0 then
      assert r.seen[i] <= 1 "an ID returned twice";
      assert (r.seen[i] = 1) = r.expected[i] "query result differs from the in-order reference";
    endif;
  endfor;
end;

-- Remove finished entries, keeping the order
procedure compact();
var k: fill_t;
var copy: array [entry_t] of request_t;
begin
  k := 0;
  for e: entry_t do clear_entry(copy[e]); endfor;
  for e: entry_t do
    if e < used & flight[e].id != 0 then
      copy[k] := flight[e];
      k := k + 1;
    endif;
  endfor;
  flight := copy;
  used := k;
end;

startstate
begin
  clear_word(bucket);
  for p: index_t do clear_word(pool[p]); endfor;
  pointer := 0;
  for e: entry_t do clear_entry(flight[e]); endfor;
  used := 0;
  sent := 0;
  arrived := false;
  for i: id_t do reference[i] := false; endfor;
  reference_count := 0;
end;

-- Accept a request, at most one a cycle
ruleset k: kind_t do
  rule "accept"
    !arrived & used < FLIGHT & sent < REQUESTS
  ==>
  begin
    sent := sent + 1;
    arrived := true;
    clear_entry(flight[used]);
    flight[used].kind := k;
    flight[used].id := sent;
    flight[used].phase := waiting;
    if k = insert then
      if reference_count < SLOTS + POOL * SLOTS then
        reference[sent] := true;
        reference_count := reference_count + 1;
      endif;
    else
      flight[used].expected := reference;
    endif;
    used := used + 1;
  end;
endruleset;

-- Advance one clock edge with writes first or reads first
ruleset writes_first: boolean do
  rule "clock"
    used > 0
  ==>
  var bucket_busy: boolean;
  var pool_busy: boolean;
  var writer: fill_t;
  var reader: fill_t;
  var pool_reader: fill_t;
  var start: array [entry_t] of request_t;
  var forward: boolean;
  var done: array [entry_t] of boolean;
  begin
    start := flight;
    bucket_busy := false;
    pool_busy := false;
    for e: entry_t do done[e] := false; endfor;

    -- Find the oldest pending write and the oldest readers
    writer := FLIGHT;
    reader := FLIGHT;
    pool_reader := FLIGHT;
    for e: entry_t do
      if e < used then
        if writer = FLIGHT & start[e].phase = write_pending then writer := e; endif;
        if reader = FLIGHT & start[e].phase = waiting then reader := e; endif;
        if pool_reader = FLIGHT & start[e].phase = pool_request then pool_reader := e; endif;
      endif;
    endfor;

    -- Grant the write ahead of the reads
    if writes_first & writer != FLIGHT then
      bucket_busy := true;
      if start[writer].allocates then pool_busy := true; endif;
    endif;

    -- Grant the reads
    if reader != FLIGHT & !bucket_busy then
      flight[reader].read_word := bucket;
      flight[reader].phase := bucket_read;
      bucket_busy := true;
    endif;
    if POOL_RULE = 2 & pool_reader != FLIGHT then
      for o: entry_t do
        if o < used & start[o].phase = write_pending & start[o].allocates then
          pool_reader := FLIGHT;
        endif;
      endfor;
    endif;
    if pool_reader != FLIGHT & !pool_busy then
      flight[pool_reader].read_word := pool[start[pool_reader].address];
      flight[pool_reader].phase := pool_read;
      pool_busy := true;
    endif;

    -- Grant the write behind the reads
    if !writes_first & writer != FLIGHT then
      if !bucket_busy & (!start[writer].allocates | !pool_busy) then
        bucket_busy := true;
        if start[writer].allocates then pool_busy := true; endif;
      else
        writer := FLIGHT;
      endif;
    endif;

    -- Perform the granted write
    if writer != FLIGHT then
      bucket := start[writer].bucket_word;
      if start[writer].allocates then
        pool[start[writer].entry] := start[writer].pool_word;
      endif;
      done[writer] := true;
    endif;

    -- Register bucket words, forwarding the newest older pending write
    for e: entry_t do
      if e < used & start[e].phase = bucket_read then
        flight[e].read_word := start[e].read_word;
        for o: entry_t do
          if o < e & start[o].phase = write_pending then
            flight[e].read_word := start[o].bucket_word;
          endif;
        endfor;
        if start[e].kind = insert then
          flight[e].phase := write_pending;
          flight[e].bucket_word := flight[e].read_word;
          if flight[e].read_word.count < SLOTS then
            flight[e].bucket_word.ids[flight[e].read_word.count] := start[e].id;
            flight[e].bucket_word.count := flight[e].read_word.count + 1;
          elsif pointer < POOL then
            flight[e].allocates := true;
            flight[e].entry := pointer;
            flight[e].pool_word := flight[e].read_word;
            clear_word(flight[e].bucket_word);
            flight[e].bucket_word.ids[0] := start[e].id;
            flight[e].bucket_word.count := 1;
            flight[e].bucket_word.linked := true;
            flight[e].bucket_word.link := pointer;
            pointer := pointer + 1;
          else
            done[e] := true;
          endif;
        else
          collect(flight[e], flight[e].read_word);
          if flight[e].read_word.linked & start[e].links < CHAIN_LIMIT then
            flight[e].phase := pool_request;
            flight[e].address := flight[e].read_word.link;
          else
            finish_query(flight[e]);
            done[e] := true;
          endif;
        endif;
      endif;
    endfor;

    -- Register pool words
    for e: entry_t do
      if e < used & start[e].phase = pool_read then
        flight[e].read_word := start[e].read_word;
        if POOL_RULE = 1 then
          for o: entry_t do
            if o < e & start[o].phase = write_pending & start[o].allocates & start[o].entry = start[e].address then
              flight[e].read_word := start[o].pool_word;
            endif;
          endfor;
        endif;
        collect(flight[e], flight[e].read_word);
        flight[e].links := start[e].links + 1;
        if flight[e].read_word.linked & flight[e].links < CHAIN_LIMIT then
          flight[e].phase := pool_request;
          flight[e].address := flight[e].read_word.link;
        else
          finish_query(flight[e]);
          done[e] := true;
        endif;
      endif;
    endfor;

    -- Age the entries and retire the finished ones
    for e: entry_t do
      if e < used then
        if done[e] then
          clear_entry(flight[e]);
        else
          assert start[e].age < MAX_AGE "a request makes no progress";
          flight[e].age := start[e].age + 1;
        endif;
      endif;
    endfor;
    compact();
    arrived := false;
  end;
endruleset;

-- Idle cycles between requests
rule "idle"
  used = 0
==>
begin
  arrived := false;
end;

-- Count the IDs reachable from the bucket
function holds(i: id_t): 0..POOL + 1;
var n: 0..POOL + 1;
var w: word_t;
var hops: 0..POOL + 1;
begin
  n := 0;
  w := bucket;
  hops := 0;
  while true do
    for s: slot_t do
      if s < w.count & w.ids[s] = i & n <= POOL then n := n + 1; endif;
    endfor;
    if !w.linked | hops = POOL then return n; endif;
    w := pool[w.link];
    hops := hops + 1;
  endwhile;
  return n;
end;

-- Check ownership and data once the walker is idle
invariant "idle table holds every accepted insert once"
  used > 0 | forall i: id_t do i = 0 | holds(i) = (reference[i] ? 1 : 0) endforall;

invariant "allocated entries match the links"
  used > 0 | forall p: index_t do p >= pointer | exists q: index_t do q < pointer & pool[q].linked & pool[q].link = p endexists | bucket.linked & bucket.link = p endforall;
