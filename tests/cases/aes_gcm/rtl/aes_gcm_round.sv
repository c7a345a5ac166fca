// AES encryption round

module aes_gcm_round (
  input  logic [127:0] state,
  input  logic [127:0] round_key,
  input  logic         final_round,
  output logic [127:0] result
);

  logic [7:0]   substituted [16];
  logic [7:0]   shifted [16];
  logic [127:0] mixed;
  logic [127:0] unmixed;

  function automatic logic [7:0] xtime(logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  // Substitute bytes
  // Byte n of the block sits at bits 127-8n down, and column c holds bytes 4c to 4c+3.
  for (genvar n = 0; n < 16; n++) begin : g_sbox
    aes_gcm_sbox u_sbox (.in_byte(state[127-8*n -: 8]), .out_byte(substituted[n]));
  end

  // Shift rows
  for (genvar c = 0; c < 4; c++) begin : g_shift
    for (genvar r = 0; r < 4; r++) begin : g_row
      assign shifted[4*c+r] = substituted[4*((c+r)%4)+r];
    end
  end

  // Mix columns
  for (genvar c = 0; c < 4; c++) begin : g_mix
    logic [7:0] b0, b1, b2, b3;
    assign b0 = shifted[4*c];
    assign b1 = shifted[4*c+1];
    assign b2 = shifted[4*c+2];
    assign b3 = shifted[4*c+3];
    assign mixed[127-32*c -: 32] = {
      xtime(b0 ^ b1) ^ b1 ^ b2 ^ b3,
      xtime(b1 ^ b2) ^ b2 ^ b3 ^ b0,
      xtime(b2 ^ b3) ^ b3 ^ b0 ^ b1,
      xtime(b3 ^ b0) ^ b0 ^ b1 ^ b2
    };
  end

  for (genvar n = 0; n < 16; n++) begin : g_unmixed
    assign unmixed[127-8*n -: 8] = shifted[n];
  end

  // Add the round key
  assign result = (final_round ? unmixed : mixed) ^ round_key;

endmodule
