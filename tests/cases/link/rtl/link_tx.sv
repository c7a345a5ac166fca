// Transmit path

module link_tx #(
  parameter int LANES       = 16,
  parameter int MAX_BEATS   = 16,
  parameter int WINDOW      = 16,
  parameter int FIFO_DEPTH  = 32,
  parameter int SEQ_W       = 8,
  parameter int COUNT_W     = 32,
  parameter int COUNTERS    = 8
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          link_reset,
  input  logic                          fifo_reset,

  // crossing FIFO from the core
  output logic                          fifo_read,
  input  logic [LANES*8-1:0]            fifo_data,
  input  logic [$clog2(FIFO_DEPTH):0]   fifo_count,

  // ACK and NAK frames received from the far end
  output logic                          control_read,
  input  logic [SEQ_W:0]                control_data,
  input  logic [2:0]                    control_count,

  // ACK and NAK requests of the local receiver
  input  logic [SEQ_W-1:0]              expected_gray,
  input  logic [3:0]                    ack_gray,
  input  logic [3:0]                    nak_gray,

  input  logic [15:0]                   timeout_period,
  input  logic [7:0]                    align_interval,
  input  logic                          inject_enable,

  output logic [LANES*8-1:0]            tx_lane_data,
  output logic [LANES-1:0]              tx_lane_control,

  output logic [COUNTERS*COUNT_W-1:0]   counts
);

  localparam int L           = LANES * 8;
  localparam int QUEUE_DEPTH = 2;
  localparam int QW          = $clog2(QUEUE_DEPTH);

  function automatic logic [SEQ_W-1:0] gray_to_binary(input logic [SEQ_W-1:0] value);
    logic [SEQ_W-1:0] result;
    result[SEQ_W-1] = value[SEQ_W-1];
    for (int i = SEQ_W - 2; i >= 0; i--)
      result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  logic             beat_valid;
  logic             beat_header;
  logic             beat_last;
  logic [L-1:0]     beat_data;
  logic [QW:0]      queue_count;
  logic             queue_pop;
  logic             queue_flush;
  logic             control_valid;
  logic             control_nak;
  logic             control_ready;
  logic [L-1:0]     lane_data;
  logic [LANES-1:0] lane_control;
  logic [L-1:0]     flip;
  logic             control_sent;
  logic             underrun;
  logic             new_frame;
  logic             replayed_frame;
  logic             ack_taken;
  logic             nak_taken;
  logic             timeout;
  logic             protocol_error;
  logic             restart_hold;

  link_replay #(
    .LANES       (LANES),
    .MAX_BEATS   (MAX_BEATS),
    .WINDOW      (WINDOW),
    .SEQ_W       (SEQ_W),
    .FIFO_DEPTH  (FIFO_DEPTH),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_replay (
    .clk             (clk),
    .reset           (link_reset),
    .fifo_reset      (fifo_reset),
    .fifo_read       (fifo_read),
    .fifo_data       (fifo_data),
    .fifo_count      (fifo_count),
    .control_present (control_count != 0),
    .control_nak     (control_data[SEQ_W]),
    .control_seq     (control_data[SEQ_W-1:0]),
    .control_take    (control_read),
    .timeout_period  (timeout_period),
    .beat_valid      (beat_valid),
    .beat_header     (beat_header),
    .beat_last       (beat_last),
    .beat_data       (beat_data),
    .queue_count     (queue_count),
    .queue_pop       (queue_pop),
    .queue_flush     (queue_flush),
    .new_frame       (new_frame),
    .replayed_frame  (replayed_frame),
    .ack_taken       (ack_taken),
    .nak_taken       (nak_taken),
    .timeout         (timeout),
    .protocol_error  (protocol_error),
    .restart_hold    (restart_hold)
  );

  // ACK and NAK requests from the receiver
  // The expected number can arrive one cycle after the request that goes
  // with it, so a request is acted on one cycle after it is seen.
  logic [SEQ_W-1:0] expected_sync;
  logic [3:0]       ack_sync;
  logic [3:0]       nak_sync;
  logic [3:0]       ack_sample_q;
  logic [3:0]       nak_sample_q;
  logic [3:0]       ack_seen_q;
  logic [3:0]       nak_seen_q;

  link_sync #(.WIDTH(SEQ_W + 8)) u_request_sync (
    .clk      (clk),
    .async_in ({expected_gray, ack_gray, nak_gray}),
    .sync_out ({expected_sync, ack_sync, nak_sync})
  );

  always_ff @(posedge clk) begin
    if (link_reset) begin
      ack_sample_q <= '0;
      nak_sample_q <= '0;
      ack_seen_q   <= '0;
      nak_seen_q   <= '0;
    end else begin
      ack_sample_q <= ack_sync;
      nak_sample_q <= nak_sync;
      if (control_ready) begin
        ack_seen_q <= ack_sample_q;
        nak_seen_q <= nak_sample_q;
      end
    end
  end

  assign control_valid = !link_reset && !restart_hold && (ack_sample_q != ack_seen_q || nak_sample_q != nak_seen_q);
  assign control_nak   = nak_sample_q != nak_seen_q;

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
    .queue_pop      (queue_pop),
    .queue_flush    (queue_flush),
    .control_valid  (control_valid),
    .control_nak    (control_nak),
    .control_seq    (gray_to_binary(expected_sync)),
    .control_ready  (control_ready),
    .align_interval (align_interval),
    .lane_data      (lane_data),
    .lane_control   (lane_control),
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

  assign events = COUNTERS'({protocol_error, timeout, nak_taken, ack_taken, control_sent,
                             underrun, replayed_frame, new_frame});

  for (genvar n = 0; n < COUNTERS; n++) begin : g_count
    link_counter #(.WIDTH(COUNT_W)) u_count (
      .clk       (clk),
      .reset     (reset),
      .increment (events[n]),
      .count     (counts[n*COUNT_W +: COUNT_W])
    );
  end

endmodule
