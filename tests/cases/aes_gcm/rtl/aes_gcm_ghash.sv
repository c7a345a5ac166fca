// GHASH multiplier, DIGIT bits a cycle

module aes_gcm_ghash #(
  parameter int DIGIT = 16
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         hash_key_load,
  input  logic [127:0] hash_key,
  input  logic         clear,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_block,
  output logic         busy,
  output logic [127:0] hash
);

  localparam int STEPS   = 128 / DIGIT;
  localparam int COUNT_W = STEPS > 1 ? $clog2(STEPS) : 1;

  // GCM's bit 0 is bit 127 here, so its right shift is a right shift too
  localparam logic [127:0] REDUCTION = {8'he1, 120'h0};

  if (128 % DIGIT != 0) begin : g_check
    $error("DIGIT must divide 128");
  end

  logic [127:0]       hash_key_q;
  logic [127:0]       operand_q;
  logic [127:0]       power_q;
  logic [127:0]       sum_q;
  logic [COUNT_W-1:0] count_q;
  logic               busy_q;

  logic [127:0]       sum_next;
  logic [127:0]       power_next;

  // Take DIGIT bits of the operand, first bit first
  always_comb begin
    sum_next   = sum_q;
    power_next = power_q;
    for (int j = 0; j < DIGIT; j++) begin
      sum_next   = sum_next ^ (power_next & {128{operand_q[127-j]}});
      power_next = {1'b0, power_next[127:1]} ^ (power_next[0] ? REDUCTION : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (hash_key_load)
      hash_key_q <= hash_key;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy_q  <= 1'b0;
      count_q <= '0;
    end else if (in_valid && in_ready) begin
      busy_q  <= 1'b1;
      count_q <= '0;
    end else if (busy_q) begin
      count_q <= count_q + 1'b1;
      if (count_q == COUNT_W'(STEPS - 1))
        busy_q <= 1'b0;
    end
  end

  // Multiply the sum of the block and the hash by H
  always_ff @(posedge clk) begin
    if (clear) begin
      sum_q <= '0;
    end else if (in_valid && in_ready) begin
      operand_q <= sum_q ^ in_block;
      power_q   <= hash_key_q;
      sum_q     <= '0;
    end else if (busy_q) begin
      operand_q <= operand_q << DIGIT;
      power_q   <= power_next;
      sum_q     <= sum_next;
    end
  end

  assign in_ready = !busy_q;
  assign busy     = busy_q;
  assign hash     = sum_q;

endmodule
