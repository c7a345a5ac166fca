// Receive sequence check

module link_ack #(
  parameter int SEQ_W = 8
) (
  input  logic             clk,
  input  logic             reset,

  input  logic             frame_done,
  input  logic             frame_crc_ok,
  input  logic             frame_stored,
  input  logic [SEQ_W-1:0] frame_seq,
  input  logic             frame_bad,
  output logic             frame_accept,

  // requests to the local framer
  output logic [SEQ_W-1:0] expected_gray,
  output logic [3:0]       ack_gray,
  output logic [3:0]       nak_gray,

  output logic             duplicate,
  output logic             later,
  output logic             no_room
);

  localparam logic [SEQ_W-1:0] HALF = SEQ_W'(1 << (SEQ_W - 1));

  logic [SEQ_W-1:0] expected_q;
  logic [3:0]       ack_count_q;
  logic [3:0]       nak_count_q;
  logic             nak_pending_q;
  logic [SEQ_W-1:0] distance;
  logic             good;
  logic             in_order;
  logic             schedule_nak;
  logic             schedule_ack;

  assign distance     = frame_seq - expected_q;
  assign good         = !reset && frame_done && frame_crc_ok;
  assign in_order     = good && distance == '0;
  assign frame_accept = in_order && frame_stored;
  assign later        = good && distance != '0 && distance < HALF;
  assign duplicate    = good && distance >= HALF;
  assign no_room      = in_order && !frame_stored;

  // A bad, early or unstorable frame asks for a replay once
  assign schedule_nak = !reset && (frame_bad || no_room || later) && !nak_pending_q;
  assign schedule_ack = frame_accept || duplicate;

  always_ff @(posedge clk) begin
    if (reset) begin
      expected_q    <= '0;
      nak_pending_q <= 1'b0;
      ack_count_q   <= '0;
      nak_count_q   <= '0;
    end else begin
      if (frame_accept) begin
        expected_q    <= expected_q + 1'b1;
        nak_pending_q <= 1'b0;
      end else if (schedule_nak) begin
        nak_pending_q <= 1'b1;
      end
      if (schedule_ack)
        ack_count_q <= ack_count_q + 1'b1;
      if (schedule_nak)
        nak_count_q <= nak_count_q + 1'b1;
    end
  end

  // Gray codes for the crossing to clk_tx
  always_ff @(posedge clk) begin
    if (reset) begin
      expected_gray <= '0;
      ack_gray      <= '0;
      nak_gray      <= '0;
    end else begin
      expected_gray <= (expected_q + SEQ_W'(frame_accept)) ^ ((expected_q + SEQ_W'(frame_accept)) >> 1);
      ack_gray      <= (ack_count_q + 4'(schedule_ack)) ^ ((ack_count_q + 4'(schedule_ack)) >> 1);
      nak_gray      <= (nak_count_q + 4'(schedule_nak)) ^ ((nak_count_q + 4'(schedule_nak)) >> 1);
    end
  end

endmodule
