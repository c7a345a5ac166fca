// AES-GCM engine

module aes_gcm_top #(
  parameter int KEY_BITS    = 256,
  parameter int STAGES      = 2,
  parameter int DIGIT       = 16,
  parameter int SCAN_CHAINS = 7
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           key_clk,
  input  logic                           key_rst_n,
  input  logic                           test_mode,
  input  logic                           scan_en,
  input  logic [SCAN_CHAINS-1:0]         scan_in,
  output logic [SCAN_CHAINS-1:0]         scan_out,

  // message input
  input  logic                           in_valid,
  output logic                           in_ready,
  input  logic [127:0]                   in_data,

  // message output
  output logic                           out_valid,
  input  logic                           out_ready,
  output logic [127:0]                   out_data,
  output logic                           out_tag,

  output logic                           keyed,

  // key port
  input  logic                           key_valid,
  output logic                           key_ready,
  input  logic [$clog2(KEY_BITS/32)-1:0] key_index,
  input  logic [31:0]                    key_data,
  input  logic                           key_last
);

  localparam int ROUNDS = KEY_BITS == 256 ? 14 : 10;

  localparam logic [1:0] KIND_TEXT = 2'd0;
  localparam logic [1:0] KIND_J0   = 2'd1;
  localparam logic [1:0] KIND_H    = 2'd2;

  if (KEY_BITS != 128 && KEY_BITS != 256) begin : g_check
    $error("KEY_BITS must be 128 or 256");
  end

  typedef enum logic [3:0] {
    NO_KEY, EXPAND, HASH_SEND, HASH_WAIT, IDLE, AAD, TEXT, DRAIN, LENGTH, TAG
  } state_t;

  assign scan_out = '0;

  // Reset synchronizers
  logic core_reset, key_reset, link_core_reset, link_key_reset;

  aes_gcm_reset_sync u_core_reset (.clk(clk),     .reset_in_n(rst_n),     .test_mode(test_mode), .reset_out(core_reset));
  aes_gcm_reset_sync u_key_reset  (.clk(key_clk), .reset_in_n(key_rst_n), .test_mode(test_mode), .reset_out(key_reset));

  // Hand-over reset: the core reads the crossing, so it leads
  aes_gcm_crossing_reset u_link_reset (
    .clk_lead     (clk),
    .clk_follow   (key_clk),
    .reset_in_n   (rst_n && key_rst_n),
    .test_mode    (test_mode),
    .lead_reset   (link_core_reset),
    .follow_reset (link_key_reset)
  );

  // Key port
  logic [KEY_BITS-1:0] key_value;
  logic                request, request_sync;
  logic                acknowledge_q;

  aes_gcm_key_port #(.KEY_BITS(KEY_BITS)) u_key_port (
    .clk         (key_clk),
    .reset       (key_reset),
    .link_reset  (link_key_reset),
    .key_valid   (key_valid),
    .key_ready   (key_ready),
    .key_index   (key_index),
    .key_data    (key_data),
    .key_last    (key_last),
    .key_value   (key_value),
    .request     (request),
    .acknowledge (acknowledge_q)
  );

  aes_gcm_sync u_request_sync (.clk(clk), .async_in(request), .sync_out(request_sync));

  // Take an offered key only between messages
  state_t state_q;
  logic   key_offered, take;

  // The hand-over reset asserts one edge after the core reset, so the core must
  // not take a key in that edge either.
  assign key_offered = !core_reset && !link_core_reset && request_sync != acknowledge_q;
  assign take        = key_offered && (state_q == NO_KEY || state_q == IDLE);

  always_ff @(posedge clk) begin
    if (link_core_reset)
      acknowledge_q <= 1'b0;
    else if (take)
      acknowledge_q <= !acknowledge_q;
  end

  // Key expansion
  logic         schedule_busy, key_push;
  logic [127:0] round_key;

  aes_gcm_key_schedule #(.KEY_BITS(KEY_BITS), .ROUNDS(ROUNDS)) u_schedule (
    .clk       (clk),
    .reset     (core_reset),
    .start     (take),
    .key       (key_value),
    .busy      (schedule_busy),
    .push      (key_push),
    .round_key (round_key)
  );

  // Cipher
  logic         cipher_in_valid, cipher_in_ready;
  logic [127:0] cipher_in_block, cipher_in_text;
  logic [4:0]   cipher_in_bytes;
  logic [1:0]   cipher_in_kind;
  logic         cipher_out_valid, cipher_out_ready;
  logic [127:0] keystream, cipher_out_text;
  logic [4:0]   cipher_out_bytes;
  logic [1:0]   cipher_out_kind;

  aes_gcm_cipher #(.ROUNDS(ROUNDS), .STAGES(STAGES)) u_cipher (
    .clk           (clk),
    .reset         (core_reset),
    .key_push      (key_push),
    .key_in        (round_key),
    .in_valid      (cipher_in_valid),
    .in_ready      (cipher_in_ready),
    .in_block      (cipher_in_block),
    .in_text       (cipher_in_text),
    .in_bytes      (cipher_in_bytes),
    .in_kind       (cipher_in_kind),
    .out_valid     (cipher_out_valid),
    .out_ready     (cipher_out_ready),
    .out_keystream (keystream),
    .out_text      (cipher_out_text),
    .out_bytes     (cipher_out_bytes),
    .out_kind      (cipher_out_kind)
  );

  // GHASH
  logic         hash_in_valid, hash_in_ready, hash_busy, hash_clear;
  logic [127:0] hash_in_block, hash;

  aes_gcm_ghash #(.DIGIT(DIGIT)) u_ghash (
    .clk           (clk),
    .reset         (core_reset),
    .hash_key_load (cipher_out_valid && cipher_out_kind == KIND_H),
    .hash_key      (keystream),
    .clear         (hash_clear),
    .in_valid      (hash_in_valid),
    .in_ready      (hash_in_ready),
    .in_block      (hash_in_block),
    .busy          (hash_busy),
    .hash          (hash)
  );

  // Output buffer
  logic         buffer_in_valid, buffer_in_ready, buffer_out_valid;
  logic [128:0] buffer_in_data, buffer_out_data;

  aes_gcm_buffer #(.WIDTH(129)) u_out_buffer (
    .clk       (clk),
    .reset     (core_reset),
    .in_valid  (buffer_in_valid),
    .in_ready  (buffer_in_ready),
    .in_data   (buffer_in_data),
    .out_valid (buffer_out_valid),
    .out_ready (out_ready),
    .out_data  (buffer_out_data)
  );

  assign out_valid = buffer_out_valid && !core_reset;
  assign out_data  = buffer_out_data[127:0];
  assign out_tag   = buffer_out_data[128];

  // Message state
  logic [95:0]  iv_q;
  logic [31:0]  counter_q;
  logic [15:0]  aad_bytes_q, text_bytes_q;
  logic [15:0]  aad_left_q, text_left_q;
  logic [2:0]   outstanding_q;
  logic [127:0] tag_mask_q;
  logic         tag_mask_valid_q;

  logic         header_take, aad_take, text_take, ciphertext_move, tag_push;
  logic [4:0]   aad_block_bytes, text_block_bytes;
  logic [127:0] ciphertext;

  function automatic logic [127:0] byte_mask(logic [4:0] bytes);
    return ~({128{1'b1}} >> (8 * bytes));
  endfunction

  function automatic logic [4:0] block_bytes(logic [15:0] left);
    return left >= 16'd16 ? 5'd16 : left[4:0];
  endfunction

  assign aad_block_bytes  = block_bytes(aad_left_q);
  assign text_block_bytes = block_bytes(text_left_q);

  always_comb begin
    case (state_q)
      IDLE:    in_ready = !key_offered && cipher_in_ready;
      AAD:     in_ready = hash_in_ready;
      TEXT:    in_ready = cipher_in_ready;
      default: in_ready = 1'b0;
    endcase
    if (core_reset)
      in_ready = 1'b0;
  end

  assign header_take = state_q == IDLE && in_valid && in_ready;
  assign aad_take    = state_q == AAD  && in_valid && in_ready;
  assign text_take   = state_q == TEXT && in_valid && in_ready;

  // Feed the cipher
  always_comb begin
    cipher_in_valid = 1'b0;
    cipher_in_block = {iv_q, counter_q};
    cipher_in_text  = in_data & byte_mask(text_block_bytes);
    cipher_in_bytes = text_block_bytes;
    cipher_in_kind  = KIND_TEXT;
    case (state_q)
      HASH_SEND: begin
        cipher_in_valid = 1'b1;
        cipher_in_block = '0;
        cipher_in_kind  = KIND_H;
      end
      IDLE: begin
        cipher_in_valid = in_valid && !key_offered;
        cipher_in_block = {in_data[127:32], 32'd1};
        cipher_in_kind  = KIND_J0;
      end
      TEXT:
        cipher_in_valid = in_valid;
      default: ;
    endcase
  end

  // Route the keystream
  assign ciphertext       = (cipher_out_text ^ keystream) & byte_mask(cipher_out_bytes);
  assign ciphertext_move  = cipher_out_valid && cipher_out_kind == KIND_TEXT && buffer_in_ready && hash_in_ready;
  assign cipher_out_ready = cipher_out_kind != KIND_TEXT || (buffer_in_ready && hash_in_ready);
  assign tag_push         = state_q == TAG && !hash_busy && tag_mask_valid_q && buffer_in_ready;

  assign buffer_in_valid = ciphertext_move || tag_push;
  assign buffer_in_data  = tag_push ? {1'b1, hash ^ tag_mask_q} : {1'b0, ciphertext};

  // Feed GHASH with the AAD, the ciphertext and the lengths in turn
  always_comb begin
    hash_in_valid = 1'b0;
    hash_in_block = ciphertext;
    case (state_q)
      AAD: begin
        hash_in_valid = in_valid;
        hash_in_block = in_data & byte_mask(aad_block_bytes);
      end
      LENGTH: begin
        hash_in_valid = 1'b1;
        hash_in_block = {45'h0, aad_bytes_q, 3'h0, 45'h0, text_bytes_q, 3'h0};
      end
      default:
        hash_in_valid = ciphertext_move;
    endcase
  end

  assign hash_clear = header_take;

  // Step through the message
  always_ff @(posedge clk) begin
    if (core_reset) begin
      state_q <= NO_KEY;
    end else begin
      case (state_q)
        NO_KEY, IDLE:
          if (take)
            state_q <= EXPAND;
          else if (header_take && in_data[31:16] != 0)
            state_q <= AAD;
          else if (header_take && in_data[15:0] != 0)
            state_q <= TEXT;
          else if (header_take)
            state_q <= LENGTH;
        EXPAND:
          if (!schedule_busy)
            state_q <= HASH_SEND;
        HASH_SEND:
          if (cipher_in_ready)
            state_q <= HASH_WAIT;
        HASH_WAIT:
          if (cipher_out_valid && cipher_out_kind == KIND_H)
            state_q <= IDLE;
        AAD:
          if (aad_take && aad_left_q <= 16'd16 && text_left_q != 0)
            state_q <= TEXT;
          else if (aad_take && aad_left_q <= 16'd16)
            state_q <= LENGTH;
        TEXT:
          if (text_take && text_left_q <= 16'd16)
            state_q <= DRAIN;
        DRAIN:
          if (outstanding_q == 0)
            state_q <= LENGTH;
        LENGTH:
          if (hash_in_ready)
            state_q <= TAG;
        TAG:
          if (tag_push)
            state_q <= IDLE;
        default:
          state_q <= NO_KEY;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (header_take) begin
      iv_q         <= in_data[127:32];
      counter_q    <= 32'd2;
      aad_bytes_q  <= in_data[31:16];
      text_bytes_q <= in_data[15:0];
      aad_left_q   <= in_data[31:16];
      text_left_q  <= in_data[15:0];
    end else begin
      if (aad_take)
        aad_left_q <= aad_left_q - 16'd16;
      if (text_take) begin
        text_left_q <= text_left_q - 16'd16;
        counter_q   <= counter_q + 1'b1;
      end
    end
  end

  // Count the text blocks inside the cipher
  always_ff @(posedge clk) begin
    if (core_reset)
      outstanding_q <= '0;
    else
      outstanding_q <= outstanding_q + text_take - ciphertext_move;
  end

  // Keep E(K, J0) for the tag
  always_ff @(posedge clk) begin
    if (core_reset)
      tag_mask_valid_q <= 1'b0;
    else if (cipher_out_valid && cipher_out_kind == KIND_J0)
      tag_mask_valid_q <= 1'b1;
    else if (tag_push)
      tag_mask_valid_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (cipher_out_valid && cipher_out_kind == KIND_J0)
      tag_mask_q <= keystream;
  end

  assign keyed = !core_reset && state_q >= IDLE;

endmodule
