// Key-load port and key hand-over

module aes_gcm_key_port #(
  parameter int KEY_BITS = 256
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        link_reset,

  input  logic                        key_valid,
  output logic                        key_ready,
  input  logic [$clog2(KEY_BITS/32)-1:0] key_index,
  input  logic [31:0]                 key_data,
  input  logic                        key_last,

  // hand-over to the core clock
  output logic [KEY_BITS-1:0]         key_value,
  output logic                        request,
  input  logic                        acknowledge
);

  localparam int WORDS = KEY_BITS / 32;

  logic [KEY_BITS-1:0] write_q;
  logic [KEY_BITS-1:0] key_q;
  logic                loaded_q;
  logic                sent_q;
  logic                request_q;
  logic                acknowledge_sync;
  logic                pending;
  logic                send_due;
  logic                accept;
  logic                clear_due_q;
  logic                clear;

  aes_gcm_sync u_acknowledge_sync (.clk(clk), .async_in(acknowledge), .sync_out(acknowledge_sync));

  assign pending   = request_q != acknowledge_sync;
  assign send_due  = loaded_q && !sent_q;
  assign key_ready = !reset && !link_reset && !pending && !send_due;
  assign accept    = key_valid && key_ready;

  // Clear the committed key only inside a hand-over reset
  // The core may still take an offered key until its own side of the
  // hand-over is in reset, and that side enters reset before this one, so a
  // key reset is held here until the hand-over reaches the key side.
  assign clear = link_reset && (reset || clear_due_q);

  always_ff @(posedge clk) begin
    if (reset)
      clear_due_q <= 1'b1;
    else if (link_reset || (accept && key_last))
      clear_due_q <= 1'b0;
  end

  // Write the key a word at a time, and copy it whole at the commit
  // Only the committed copy is offered, so words written after a commit never
  // reach the core, not even when a hand-over reset offers the copy again.
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic [31:0] word;

    assign word = key_index == w ? key_data : write_q[KEY_BITS-1-32*w -: 32];

    always_ff @(posedge clk) begin
      if (reset)
        write_q[KEY_BITS-1-32*w -: 32] <= '0;
      else if (accept)
        write_q[KEY_BITS-1-32*w -: 32] <= word;
    end

    always_ff @(posedge clk) begin
      if (clear)
        key_q[KEY_BITS-1-32*w -: 32] <= '0;
      else if (accept && key_last)
        key_q[KEY_BITS-1-32*w -: 32] <= word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      loaded_q <= 1'b0;
    else if (accept && key_last)
      loaded_q <= 1'b1;
  end

  // Offer the key after every commit and after every reset of the crossing
  always_ff @(posedge clk) begin
    if (link_reset) begin
      request_q <= 1'b0;
      sent_q    <= 1'b0;
    end else if (accept && key_last) begin
      sent_q    <= 1'b0;
    end else if (send_due && !pending) begin
      request_q <= !request_q;
      sent_q    <= 1'b1;
    end
  end

  assign key_value = key_q;
  assign request   = request_q;

endmodule
