// Exedra-LSH testbench stimulus

`timescale 1ns/1ps

package lsh_bench_pkg;

  import lsh_model_pkg::*;

  typedef logic [TABLES-1:0][KEY_BITS-1:0] keys_t;

  typedef struct {
    logic [255:0] desc;
    logic [15:0] tag;
    bit is_insert;
  } request_t;

  // Seeded xorshift generator, so that every simulator repeats a seed
  class bench_random;

    logic [63:0] state;

    function new(logic [63:0] seed);
      state = (seed == 0) ? 64'h1 : seed;
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int below(int limit);
      return int'(next() % 32'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [255:0] desc();
      logic [255:0] value;
      for (int w = 0; w < 8; w++) value[32*w+:32] = next();
      return value;
    endfunction

    function keys_t keys();
      keys_t value;
      for (int t = 0; t < TABLES; t++) value[t] = 9'(next());
      return value;
    endfunction

    // Flip a number of distinct bits anywhere
    function logic [255:0] flip_bits(logic [255:0] value, int count);
      logic [255:0] mask;
      int placed;
      mask = '0;
      placed = 0;
      while (placed < count && placed < 256) begin
        int p;
        p = below(256);
        if (!mask[p]) begin
          mask[p] = 1;
          placed++;
        end
      end
      return value ^ mask;
    endfunction

    // Flip bits that no table uses for its key, so every bucket stays the same
    function logic [255:0] flip_free_bits(lsh_model model, logic [255:0] value, int count);
      int free_positions[$];
      for (int p = 0; p < 256; p++)
        if (!model.is_key_position(p)) free_positions.push_back(p);
      for (int i = 0; i < count && free_positions.size() > 0; i++) begin
        int pick;
        pick = below(free_positions.size());
        value[free_positions[pick]] = ~value[free_positions[pick]];
        free_positions.delete(pick);
      end
      return value;
    endfunction

    function logic [255:0] with_keys(lsh_model model, logic [255:0] value, keys_t keys);
      for (int t = 0; t < TABLES; t++) value = model.with_key(value, t, keys[t]);
      return value;
    endfunction

    function request_t query(logic [255:0] value);
      request_t request;
      request.desc = value;
      request.tag = 16'(next());
      request.is_insert = 0;
      return request;
    endfunction

    // Upper tag bits of an insert are ignored by the engine, so fill them
    function request_t insert(int id, logic [255:0] value);
      request_t request;
      request.desc = value;
      request.tag = {6'(next()), 10'(id)};
      request.is_insert = 1;
      return request;
    endfunction

  endclass

endpackage
