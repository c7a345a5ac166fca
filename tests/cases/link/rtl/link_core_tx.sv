// Core transmit port

module link_core_tx #(
  parameter int LANES     = 16,
  parameter int CHANNELS  = 8,
  parameter int MAX_BEATS = 16,
  parameter int DEPTH     = 32
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        fifo_reset,

  input  logic                        tx_valid,
  output logic                        tx_ready,
  input  logic [LANES*8-1:0]          tx_data,
  input  logic                        tx_last,
  input  logic [$clog2(CHANNELS)-1:0] tx_channel,

  input  logic [CHANNELS-1:0]         channel_enable,

  // crossing FIFO towards clk_tx
  output logic                        fifo_write,
  output logic [$clog2(DEPTH)-1:0]    fifo_slot,
  output logic [LANES*8-1:0]          fifo_data,
  output logic                        fifo_commit,
  output logic [$clog2(DEPTH):0]      fifo_commit_count,
  input  logic [$clog2(DEPTH):0]      fifo_free,

  output logic [CHANNELS-1:0]         frame_sent,
  output logic [CHANNELS-1:0]         beat_sent,
  output logic [CHANNELS-1:0]         frame_dropped
);

  localparam int CW = $clog2(CHANNELS);
  localparam int LW = $clog2(MAX_BEATS);
  localparam int AW = $clog2(DEPTH);

  logic [LW-1:0] beat_q;
  logic          packet_q;
  logic [CW-1:0] packet_channel_q;
  logic [CW-1:0] channel;
  logic          enabled;
  logic          frame_enable_q;
  logic          accept;
  logic          frame_end;
  logic          descriptor_q;
  logic          descriptor_eop_q;
  logic          descriptor_drop_q;
  logic [LW-1:0] descriptor_beats_q;
  logic [CW-1:0] descriptor_channel_q;

  // A packet keeps the channel of its first beat, and a frame the channel
  // enable of its first beat
  assign channel   = packet_q ? packet_channel_q : tx_channel;
  assign enabled   = beat_q == '0 ? channel_enable[channel] : frame_enable_q;
  assign tx_ready  = !reset && !fifo_reset && !descriptor_q && fifo_free > (AW+1)'(beat_q) + 1'b1;
  assign accept    = tx_valid && tx_ready;
  assign frame_end = tx_last || beat_q == LW'(MAX_BEATS - 1);

  // A transmit FIFO reset loses the frame being built, and the rest of the
  // packet goes out in new frames on the same channel
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_q           <= '0;
      packet_q         <= 1'b0;
      packet_channel_q <= '0;
      descriptor_q     <= 1'b0;
    end else if (fifo_reset) begin
      beat_q       <= '0;
      descriptor_q <= 1'b0;
    end else begin
      descriptor_q <= accept && frame_end;
      if (accept) begin
        beat_q           <= frame_end ? '0 : beat_q + 1'b1;
        packet_q         <= !tx_last;
        packet_channel_q <= channel;
        frame_enable_q   <= enabled;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && frame_end) begin
      descriptor_eop_q     <= tx_last;
      descriptor_drop_q    <= !enabled;
      descriptor_beats_q   <= beat_q;
      descriptor_channel_q <= channel;
    end
  end

  // Beats go after the slot kept for the descriptor
  always_comb begin
    fifo_write        = 1'b0;
    fifo_slot         = AW'(beat_q) + 1'b1;
    fifo_data         = tx_data;
    fifo_commit       = 1'b0;
    fifo_commit_count = (AW+1)'(descriptor_beats_q) + (AW+1)'(2);
    if (descriptor_q) begin
      fifo_write  = !descriptor_drop_q;
      fifo_commit = !descriptor_drop_q;
      fifo_slot   = '0;
      fifo_data   = '0;
      fifo_data[15:8] = {3'(descriptor_channel_q), descriptor_eop_q, 4'(descriptor_beats_q)};
    end else if (accept && enabled) begin
      fifo_write = 1'b1;
    end
  end

  // Per-channel events
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    assign frame_sent[c]    = descriptor_q && !descriptor_drop_q && descriptor_channel_q == c;
    assign frame_dropped[c] = descriptor_q && descriptor_drop_q && descriptor_channel_q == c;
    assign beat_sent[c]     = accept && enabled && channel == c;
  end

endmodule
