// Transmit path

module link_tx #(
  parameter int LANES       = 16,
  parameter int MAX_BEATS   = 16,
  parameter int FIFO_DEPTH  = 32,
  parameter int SEQ_W       = 8,
  parameter int COUNT_W     = 32,
  parameter int COUNTERS    = 8
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          fifo_reset,

  // crossing FIFO from the core
  output logic                          fifo_read,
  input  logic [LANES*8-1:0]            fifo_data,
  input  logic [$clog2(FIFO_DEPTH):0]   fifo_count,

  input  logic [7:0]                    align_interval,
  input  logic                          inject_enable,

  output logic [LANES*8-1:0]            tx_lane_data,
  output logic [LANES-1:0]              tx_lane_control,

  output logic [COUNTERS*COUNT_W-1:0]   counts
);

  localparam int L           = LANES * 8;
  localparam int QUEUE_DEPTH = 4;
  localparam int QW          = $clog2(QUEUE_DEPTH);

  logic          beat_valid;
  logic          beat_header;
  logic          beat_last;
  logic [L-1:0]  beat_data;
  logic [QW:0]   queue_count;
  logic [L-1:0]  lane_data;
  logic [LANES-1:0] lane_control;
  logic [L-1:0]  flip;
  logic          frame_start;
  logic          frame_end;
  logic          control_sent;
  logic          underrun;

  link_issue #(
    .LANES       (LANES),
    .MAX_BEATS   (MAX_BEATS),
    .DEPTH       (FIFO_DEPTH),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_issue (
    .clk         (clk),
    .reset       (reset || fifo_reset),
    .fifo_read   (fifo_read),
    .fifo_data   (fifo_data),
    .fifo_count  (fifo_count),
    .beat_valid  (beat_valid),
    .beat_header (beat_header),
    .beat_last   (beat_last),
    .beat_data   (beat_data),
    .queue_count (queue_count)
  );

  link_framer #(
    .LANES       (LANES),
    .QUEUE_DEPTH (QUEUE_DEPTH),
    .SEQ_W       (SEQ_W)
  ) u_framer (
    .clk            (clk),
    .reset          (reset),
    .beat_valid     (beat_valid),
    .beat_header    (beat_header),
    .beat_last      (beat_last),
    .beat_data      (beat_data),
    .queue_count    (queue_count),
    .queue_flush    (1'b0),
    .control_valid  (1'b0),
    .control_nak    (1'b0),
    .control_seq    ('0),
    .control_ready  (),
    .align_interval (align_interval),
    .lane_data      (lane_data),
    .lane_control   (lane_control),
    .frame_start    (frame_start),
    .frame_end      (frame_end),
    .control_sent   (control_sent),
    .underrun       (underrun)
  );

  // Error injection, kept out of scan
  link_inject #(.WIDTH(L)) u_dt_inject (
    .clk       (clk),
    .reset     (reset),
    .enable    (inject_enable),
    .data_beat (lane_control == '0),
    .flip      (flip)
  );

  // Lane registers
  always_ff @(posedge clk) begin
    if (reset) begin
      tx_lane_data    <= {LANES{8'h7C}};
      tx_lane_control <= '1;
    end else begin
      tx_lane_data    <= lane_data ^ flip;
      tx_lane_control <= lane_control;
    end
  end

  // Statistics
  logic [COUNTERS-1:0] events;

  assign events = COUNTERS'({underrun, 3'b000, control_sent, beat_valid && !beat_header, 1'b0, frame_end});

  for (genvar n = 0; n < COUNTERS; n++) begin : g_count
    link_counter #(.WIDTH(COUNT_W)) u_count (
      .clk       (clk),
      .reset     (reset),
      .increment (events[n]),
      .count     (counts[n*COUNT_W +: COUNT_W])
    );
  end

endmodule
