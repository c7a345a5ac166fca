// AES key expansion, one word a cycle

module aes_gcm_key_schedule #(
  parameter int KEY_BITS = 256,
  parameter int ROUNDS   = 14
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                start,
  input  logic [KEY_BITS-1:0] key,
  output logic                busy,
  output logic                push,
  output logic [127:0]        round_key
);

  localparam int KEY_WORDS = KEY_BITS / 32;
  localparam int KEY_HALVES = KEY_BITS / 128;
  localparam int LAST_WORD = 4 * (ROUNDS + 1) - 1;

  logic [KEY_BITS-1:0] window_q;
  logic [5:0]          index_q;
  logic [1:0]          copied_q;
  logic [7:0]          rcon_q;
  logic                busy_q;

  logic [31:0] previous;
  logic [31:0] sub_in, sub_out;
  logic [31:0] temp;
  logic [31:0] word;
  logic        rotate_step, substitute_step;
  logic        copying;

  // Select the transform of the previous word
  assign previous        = window_q[31:0];
  assign rotate_step     = int'(index_q) % KEY_WORDS == 0;
  assign substitute_step = KEY_WORDS > 6 && int'(index_q) % KEY_WORDS == 4;
  assign sub_in          = rotate_step ? {previous[23:0], previous[31:24]} : previous;

  for (genvar b = 0; b < 4; b++) begin : g_sbox
    aes_gcm_sbox u_sbox (.in_byte(sub_in[8*b +: 8]), .out_byte(sub_out[8*b +: 8]));
  end

  always_comb begin
    if (rotate_step)
      temp = sub_out ^ {rcon_q, 24'h0};
    else if (substitute_step)
      temp = sub_out;
    else
      temp = previous;
  end

  assign word = window_q[KEY_BITS-1 -: 32] ^ temp;

  // Push the key's own round keys first, then every fourth new word
  assign copying   = busy_q && copied_q != 2'(KEY_HALVES);
  assign push      = copying || (busy_q && index_q[1:0] == 2'd3);
  assign round_key = copying ? window_q[KEY_BITS-1 - 128*copied_q -: 128] : {window_q[95:0], word};

  always_ff @(posedge clk) begin
    if (reset) begin
      busy_q   <= 1'b0;
      copied_q <= '0;
      index_q  <= '0;
    end else if (start) begin
      busy_q   <= 1'b1;
      copied_q <= '0;
      index_q  <= 6'(KEY_WORDS);
    end else if (copying) begin
      copied_q <= copied_q + 1'b1;
    end else if (busy_q) begin
      index_q <= index_q + 1'b1;
      if (index_q == 6'(LAST_WORD))
        busy_q <= 1'b0;
    end
  end

  // Slide the window by one word
  always_ff @(posedge clk) begin
    if (start) begin
      window_q <= key;
      rcon_q   <= 8'h01;
    end else if (busy_q && !copying) begin
      window_q <= {window_q[KEY_BITS-33:0], word};
      if (rotate_step)
        rcon_q <= {rcon_q[6:0], 1'b0} ^ (rcon_q[7] ? 8'h1b : 8'h00);
    end
  end

  assign busy = busy_q;

endmodule
