// Bucket key selection

module lsh_key_select (
  input  logic [255:0] desc,
  input  logic [71:0]  bitpos,
  output logic [8:0]   key
);

  // Pick one descriptor bit per key bit
  for (genvar k = 0; k < 9; k++) begin : g_bit
    assign key[k] = desc[bitpos[8*k +: 8]];
  end

endmodule
