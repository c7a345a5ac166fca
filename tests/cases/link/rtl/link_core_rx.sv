// Core receive port

module link_core_rx #(
  parameter int LANES    = 16,
  parameter int CHANNELS = 8,
  parameter int DEPTH    = 16
) (
  input  logic                        reset,

  output logic                        rx_valid,
  input  logic                        rx_ready,
  output logic [LANES*8-1:0]          rx_data,
  output logic                        rx_last,
  output logic [$clog2(CHANNELS)-1:0] rx_channel,

  input  logic [CHANNELS-1:0]         channel_enable,

  // crossing FIFO from clk_rx
  output logic                        fifo_read,
  input  logic [LANES*8+5:0]          fifo_data,
  input  logic [$clog2(DEPTH):0]      fifo_count,

  output logic [CHANNELS-1:0]         frame_received,
  output logic [CHANNELS-1:0]         beat_received,
  output logic [CHANNELS-1:0]         frame_dropped
);

  localparam int L  = LANES * 8;
  localparam int CW = $clog2(CHANNELS);

  logic          present;
  logic [3:0]    channel;
  logic          eop;
  logic          last;
  logic          enabled;

  assign present = !reset && fifo_count != 0;
  assign {channel, eop, last} = fifo_data[L +: 6];
  assign enabled = 32'(channel) < CHANNELS && channel_enable[CW'(channel)];

  // Beats of a disabled channel are taken and dropped
  assign rx_valid   = present && enabled;
  assign rx_data    = fifo_data[L-1:0];
  assign rx_last    = last && eop;
  assign rx_channel = CW'(channel);
  assign fifo_read  = present && (!enabled || rx_ready);

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    assign frame_received[c] = fifo_read && enabled && last && channel == c;
    assign beat_received[c]  = fifo_read && enabled && channel == c;
    assign frame_dropped[c]  = fifo_read && !enabled && last && channel == c;
  end

endmodule
