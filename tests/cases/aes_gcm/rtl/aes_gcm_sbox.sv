// AES S-box in a composite field

module aes_gcm_sbox (
  input  logic [7:0] in_byte,
  output logic [7:0] out_byte
);

  // The inverse is taken in GF((2^4)^2) with GF(16) on x^4 + x + 1 and
  // Y^2 + Y + 8. tb/sbox_basis.py derives the two basis changes (the second
  // one holds the affine map) and checks all 256 values against the table.
  // Row i of each matrix gives the input bits that make output bit i.
  localparam logic [63:0] TO_COMPOSITE = {
    8'ha0, 8'hac, 8'hd2, 8'h70, 8'h18, 8'hfc, 8'h04, 8'ha1
  };
  localparam logic [63:0] FROM_COMPOSITE = {
    8'h06, 8'hd0, 8'hee, 8'h3b, 8'h25, 8'h69, 8'h3f, 8'h45
  };
  localparam logic [3:0] LAMBDA          = 4'h8;
  localparam logic [7:0] AFFINE_CONSTANT = 8'h63;

  function automatic logic [3:0] nibble_multiply(logic [3:0] a, logic [3:0] b);
    logic [3:0] product;
    logic [3:0] shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < 4; i++) begin
      if (b[i])
        product ^= shifted;
      shifted = {shifted[2:0], 1'b0} ^ (shifted[3] ? 4'b0011 : 4'b0000);
    end
    return product;
  endfunction

  function automatic logic [3:0] nibble_inverse(logic [3:0] a);
    case (a)
      4'h0: return 4'h0;  4'h1: return 4'h1;  4'h2: return 4'h9;  4'h3: return 4'he;
      4'h4: return 4'hd;  4'h5: return 4'hb;  4'h6: return 4'h7;  4'h7: return 4'h6;
      4'h8: return 4'hf;  4'h9: return 4'h2;  4'ha: return 4'hc;  4'hb: return 4'h5;
      4'hc: return 4'ha;  4'hd: return 4'h4;  4'he: return 4'h3;  default: return 4'h8;
    endcase
  endfunction

  logic [7:0] composite;
  logic [3:0] high, low, norm, norm_inverse;
  logic [7:0] inverse;

  // Change to the composite basis
  always_comb
    for (int i = 0; i < 8; i++)
      composite[i] = ^(in_byte & TO_COMPOSITE[8*i +: 8]);

  // Invert
  assign high         = composite[7:4];
  assign low          = composite[3:0];
  assign norm         = nibble_multiply(nibble_multiply(high, high), LAMBDA)
                        ^ nibble_multiply(high, low) ^ nibble_multiply(low, low);
  assign norm_inverse = nibble_inverse(norm);
  assign inverse      = {nibble_multiply(high, norm_inverse), nibble_multiply(high ^ low, norm_inverse)};

  // Change back and apply the affine map
  always_comb
    for (int i = 0; i < 8; i++)
      out_byte[i] = ^(inverse & FROM_COMPOSITE[8*i +: 8]) ^ AFFINE_CONSTANT[i];

endmodule
