// Transmit framer

module link_framer #(
  parameter int LANES       = 16,
  parameter int QUEUE_DEPTH = 4,
  parameter int SEQ_W       = 8
) (
  input  logic                 clk,
  input  logic                 reset,

  // beats from the issue stage
  input  logic                 beat_valid,
  input  logic                 beat_header,
  input  logic                 beat_last,
  input  logic [LANES*8-1:0]   beat_data,
  output logic [$clog2(QUEUE_DEPTH):0] queue_count,
  output logic                 queue_pop,
  input  logic                 queue_flush,

  // ACK and NAK requests
  input  logic                 control_valid,
  input  logic                 control_nak,
  input  logic [SEQ_W-1:0]     control_seq,
  output logic                 control_ready,

  input  logic [7:0]           align_interval,

  // beat to the lanes
  output logic [LANES*8-1:0]   lane_data,
  output logic [LANES-1:0]     lane_control,
  output logic                 control_sent,
  output logic                 underrun
);

  localparam int L  = LANES * 8;
  localparam int QW = $clog2(QUEUE_DEPTH);

  // Frame check sequence: CRC-32 where a beat holds it, else CRC-16
  localparam int               FCS_W    = L >= 32 ? 32 : 16;
  localparam logic [FCS_W-1:0] FCS_POLY = FCS_W'(FCS_W == 32 ? 32'h04C1_1DB7 : 32'h0000_1021);

  localparam logic [7:0] SYM_COM = 8'hBC;
  localparam logic [7:0] SYM_STP = 8'hFB;
  localparam logic [7:0] SYM_SDP = 8'h5C;
  localparam logic [7:0] SYM_IDL = 8'h7C;

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    PAYLOAD,
    CHECK,
    CONTROL
  } state_t;

  state_t            state_q;
  logic [L+1:0]      queue_q [QUEUE_DEPTH];
  logic [QW-1:0]     head_q;
  logic [QW-1:0]     tail_q;
  logic [QW:0]       count_q;
  logic              pop;
  logic              head_header;
  logic              head_last;
  logic [L-1:0]      head_data;
  logic [FCS_W-1:0]  crc_q;
  logic [FCS_W-1:0]  crc_next;
  logic [8:0]        control_word;
  logic [6:0]        control_crc;
  logic [7:0]        align_count_q;
  logic              align_due_q;
  logic [L-1:0]      data_d;
  logic [LANES-1:0]  control_d;
  state_t            state_d;

  // Output queue
  assign {head_header, head_last, head_data} = queue_q[head_q];

  always_ff @(posedge clk) begin
    if (beat_valid)
      queue_q[tail_q] <= {beat_header, beat_last, beat_data};
  end

  always_ff @(posedge clk) begin
    if (reset || queue_flush) begin
      head_q  <= '0;
      tail_q  <= '0;
      count_q <= '0;
    end else begin
      if (beat_valid)
        tail_q <= tail_q + 1'b1;
      if (pop)
        head_q <= head_q + 1'b1;
      count_q <= count_q + beat_valid - pop;
    end
  end

  assign queue_count = count_q;
  assign queue_pop   = pop;

  // Frame check sequence
  link_crc #(.CRC_W(FCS_W), .POLY(FCS_POLY), .DATA_W(L)) u_fcs (
    .crc_in  (state_q == HEADER ? '1 : crc_q),
    .data    (head_data),
    .crc_out (crc_next)
  );

  // Control beat: CRC-7 over the NAK flag and the sequence number
  assign control_word = {control_nak, 8'(control_seq)};

  link_crc #(.CRC_W(7), .POLY(7'h09), .DATA_W(9)) u_control_crc (
    .crc_in  ('1),
    .data    (control_word),
    .crc_out (control_crc)
  );

  // Alignment beat interval
  // A count already past a lowered interval makes the COM due at once.
  always_ff @(posedge clk) begin
    if (reset) begin
      align_count_q <= '0;
      align_due_q   <= 1'b1;
    end else if (state_q == IDLE && align_due_q) begin
      align_count_q <= '0;
      align_due_q   <= 1'b0;
    end else begin
      align_count_q <= align_count_q + 1'b1;
      if (align_count_q >= align_interval)
        align_due_q <= 1'b1;
    end
  end

  // Choose the next beat
  always_comb begin
    state_d       = state_q;
    data_d        = {LANES{SYM_IDL}};
    control_d     = '1;
    pop           = 1'b0;
    control_ready = 1'b0;
    control_sent  = 1'b0;
    underrun      = 1'b0;

    case (state_q)
      IDLE: begin
        if (align_due_q) begin
          data_d = {LANES{SYM_COM}};
        end else if (control_valid) begin
          data_d  = {LANES{SYM_SDP}};
          state_d = CONTROL;
        end else if (count_q != 0 && head_header) begin
          data_d  = {LANES{SYM_STP}};
          state_d = HEADER;
        end else if (count_q != 0) begin
          pop = 1'b1;
        end
      end

      HEADER: begin
        if (count_q == 0 || !head_header) begin
          underrun = 1'b1;
          state_d  = IDLE;
        end else begin
          data_d    = head_data;
          control_d = '0;
          pop       = 1'b1;
          state_d   = PAYLOAD;
        end
      end

      PAYLOAD: begin
        if (count_q == 0 || head_header) begin
          underrun = 1'b1;
          state_d  = IDLE;
        end else begin
          control_d = '0;
          data_d    = head_data;
          pop    = 1'b1;
          if (head_last)
            state_d = CHECK;
        end
      end

      CHECK: begin
        control_d = '0;
        data_d    = '0;
        data_d[FCS_W-1:0] = crc_q;
        state_d   = IDLE;
      end

      CONTROL: begin
        control_d     = '0;
        data_d        = '0;
        data_d[15:0]  = {control_crc, control_word};
        control_ready = 1'b1;
        control_sent  = 1'b1;
        state_d       = IDLE;
      end

      default: state_d = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset)
      state_q <= IDLE;
    else
      state_q <= state_d;
  end

  always_ff @(posedge clk) begin
    if (pop)
      crc_q <= crc_next;
  end

  assign lane_data    = data_d;
  assign lane_control = control_d;

endmodule
