// AES round pipeline

module aes_gcm_cipher #(
  parameter int ROUNDS = 14,
  parameter int STAGES = 2
) (
  input  logic         clk,
  input  logic         reset,

  // round keys, rk0 first
  input  logic         key_push,
  input  logic [127:0] key_in,

  // counter blocks in
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_block,
  input  logic [127:0] in_text,
  input  logic [4:0]   in_bytes,
  input  logic [1:0]   in_kind,

  // keystream out
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_keystream,
  output logic [127:0] out_text,
  output logic [4:0]   out_bytes,
  output logic [1:0]   out_kind
);

  localparam int PER_STAGE = ROUNDS / STAGES;
  localparam int COUNT_W   = PER_STAGE > 1 ? $clog2(PER_STAGE) : 1;
  localparam logic [COUNT_W-1:0] LAST_COUNT = COUNT_W'(PER_STAGE - 1);

  if (ROUNDS % STAGES != 0) begin : g_check
    $error("STAGES must divide the number of rounds");
  end

  logic [127:0]             first_key_q;
  logic                     result_valid_q;

  wire  [STAGES-1:0]        valid;
  wire  [STAGES-1:0][127:0] state;
  wire  [STAGES-1:0][127:0] text;
  wire  [STAGES-1:0][4:0]   bytes;
  wire  [STAGES-1:0][1:0]   kind;
  wire  [STAGES-1:0][127:0] ring_head;
  wire  [STAGES-1:0][127:0] round_out;
  wire  [STAGES-1:0]        handoff;
  wire  [STAGES-1:0]        next_free;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic [127:0]       ring_q [PER_STAGE];
    logic               valid_q;
    logic [COUNT_W-1:0] count_q;
    logic [127:0]       state_q;
    logic [127:0]       text_q;
    logic [4:0]         bytes_q;
    logic [1:0]         kind_q;
    logic               last_round, advance, load;
    logic [127:0]       ring_tail;
    logic               final_round;

    assign valid[stage]     = valid_q;
    assign state[stage]     = state_q;
    assign text[stage]      = text_q;
    assign bytes[stage]     = bytes_q;
    assign kind[stage]      = kind_q;
    assign ring_head[stage] = ring_q[0];

    // Apply one round with the key at the head of the ring
    assign final_round = stage == STAGES - 1 && count_q == LAST_COUNT;

    aes_gcm_round u_round (
      .state       (state_q),
      .round_key   (ring_q[0]),
      .final_round (final_round),
      .result      (round_out[stage])
    );

    // Hand a block on after its last round in this stage
    if (stage == STAGES - 1) begin : g_exit
      assign next_free[stage] = !result_valid_q || out_ready;
      assign ring_tail        = key_in;
    end else begin : g_next
      assign next_free[stage] = !valid[stage+1] || handoff[stage+1];
      assign ring_tail        = ring_head[stage+1];
    end
    assign last_round     = valid_q && count_q == LAST_COUNT;
    assign handoff[stage] = last_round && next_free[stage];
    assign advance        = valid_q && (!last_round || next_free[stage]);

    // Take a block from the entry or from the stage before
    logic [127:0] load_state, load_text;
    logic [4:0]   load_bytes;
    logic [1:0]   load_kind;

    if (stage == 0) begin : g_entry
      assign load       = in_valid && in_ready;
      assign load_state = in_block ^ first_key_q;
      assign load_text  = in_text;
      assign load_bytes = in_bytes;
      assign load_kind  = in_kind;
    end else begin : g_load
      assign load       = handoff[stage-1];
      assign load_state = round_out[stage-1];
      assign load_text  = text[stage-1];
      assign load_bytes = bytes[stage-1];
      assign load_kind  = kind[stage-1];
    end

    // Track the block in this stage
    always_ff @(posedge clk) begin
      if (reset) begin
        valid_q <= 1'b0;
        count_q <= '0;
      end else if (load) begin
        valid_q <= 1'b1;
        count_q <= '0;
      end else if (handoff[stage]) begin
        valid_q <= 1'b0;
      end else if (advance) begin
        count_q <= count_q + 1'b1;
      end
    end

    // Step the state
    always_ff @(posedge clk) begin
      if (load) begin
        state_q <= load_state;
        text_q  <= load_text;
        bytes_q <= load_bytes;
        kind_q  <= load_kind;
      end else if (advance) begin
        state_q <= round_out[stage];
      end
    end

    // Rotate the ring once a round, so that it is back at its start when the block leaves
    always_ff @(posedge clk) begin
      if (key_push) begin
        for (int k = 0; k < PER_STAGE - 1; k++)
          ring_q[k] <= ring_q[k+1];
        ring_q[PER_STAGE-1] <= ring_tail;
      end else if (advance) begin
        for (int k = 0; k < PER_STAGE; k++)
          ring_q[k] <= ring_q[(k+1) % PER_STAGE];
      end
    end

  end

  // Shift the whitening key in ahead of the rings
  always_ff @(posedge clk) begin
    if (key_push)
      first_key_q <= ring_head[0];
  end

  assign in_ready = !valid[0] || handoff[0];

  // Hold the last round's output
  always_ff @(posedge clk) begin
    if (reset)
      result_valid_q <= 1'b0;
    else if (handoff[STAGES-1])
      result_valid_q <= 1'b1;
    else if (out_ready)
      result_valid_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (handoff[STAGES-1]) begin
      out_keystream <= round_out[STAGES-1];
      out_text      <= text[STAGES-1];
      out_bytes     <= bytes[STAGES-1];
      out_kind      <= kind[STAGES-1];
    end
  end

  assign out_valid = result_valid_q;

endmodule
