// Receive parser and buffer

module link_rx #(
  parameter int LANES     = 16,
  parameter int CHANNELS  = 8,
  parameter int MAX_BEATS = 16,
  parameter int DEPTH     = 512,
  parameter int SEQ_W     = 8,
  parameter int FREE_W    = 5
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  link_reset,

  // aligned beats
  input  logic                  beat_valid,
  input  logic [LANES*8-1:0]    beat_data,
  input  logic [LANES-1:0]      beat_control,

  // frame results for the sequence check
  output logic                  frame_done,
  output logic                  frame_crc_ok,
  output logic                  frame_stored,
  output logic [SEQ_W-1:0]      frame_seq,
  output logic                  frame_bad,
  input  logic                  frame_accept,

  // ACK and NAK frames from the far end
  output logic                  control_valid,
  output logic                  control_nak,
  output logic [SEQ_W-1:0]      control_seq,
  output logic                  control_bad,

  // crossing FIFO towards the core
  input  logic                  drain_hold,
  output logic                  drain_write,
  output logic [LANES*8+5:0]    drain_data,
  input  logic [FREE_W-1:0]     drain_free
);

  localparam int L  = LANES * 8;
  localparam int AW = $clog2(DEPTH);
  localparam int LW = $clog2(MAX_BEATS);

  localparam int               FCS_W    = L >= 32 ? 32 : 16;
  localparam logic [FCS_W-1:0] FCS_POLY = FCS_W'(FCS_W == 32 ? 32'h04C1_1DB7 : 32'h0000_1021);

  localparam logic [7:0] SYM_STP = 8'hFB;
  localparam logic [7:0] SYM_SDP = 8'h5C;

  // Cycles in which every frame is dropped after a restart. Lanes that
  // deliver each beat within 256 clk_tx cycles, with clk_rx at most twice as
  // fast, have delivered everything sent before the restart by then.
  localparam int RESTART_HOLD = 1024;
  localparam int HW           = $clog2(RESTART_HOLD + 1);

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    PAYLOAD,
    CHECK,
    CONTROL
  } state_t;

  state_t          state_q;
  logic            all_control;
  logic            no_control;
  logic            header_ok;
  logic [FCS_W-1:0] crc_q;
  logic [FCS_W-1:0] crc_next;
  logic [6:0]      control_crc;
  logic [15:0]     header_q;
  logic [3:0]      header_length;
  logic [LW-1:0]   beat_q;
  logic            stored_q;
  logic            commit_q;
  logic [AW:0]     write_base_q;
  logic [AW:0]     release_q;
  logic [AW:0]     free;
  logic            buffer_write;
  logic [AW:0]     buffer_write_address;
  logic [L-1:0]    buffer_write_data;
  logic [HW-1:0]   hold_count_q;
  logic            holding;
  logic            checked_beat;

  assign all_control   = &beat_control;
  assign no_control    = ~|beat_control;
  assign header_length = beat_data[11:8];
  assign header_ok     = (beat_data >> 16) == '0 && 32'(header_length) < MAX_BEATS
                      && beat_data[7:0] >> SEQ_W == '0 && 32'(beat_data[15:13]) < CHANNELS;
  assign free          = DEPTH[AW:0] - (write_base_q - release_q);

  // Frame check sequence
  link_crc #(.CRC_W(FCS_W), .POLY(FCS_POLY), .DATA_W(L)) u_fcs (
    .crc_in  (state_q == HEADER ? '1 : crc_q),
    .data    (beat_data),
    .crc_out (crc_next)
  );

  link_crc #(.CRC_W(7), .POLY(7'h09), .DATA_W(9)) u_control_crc (
    .crc_in  ('1),
    .data    (beat_data[8:0]),
    .crc_out (control_crc)
  );

  // Parse frames
  always_ff @(posedge clk) begin
    if (reset) begin
      state_q  <= IDLE;
      beat_q   <= '0;
      stored_q <= 1'b0;
    end else if (beat_valid) begin
      case (state_q)
        IDLE: begin
          if (all_control && beat_data == {LANES{SYM_STP}})
            state_q <= HEADER;
          else if (all_control && beat_data == {LANES{SYM_SDP}})
            state_q <= CONTROL;
        end

        HEADER: begin
          beat_q   <= '0;
          stored_q <= free > AW'(header_length) + 1'b1;
          if (no_control && header_ok)
            state_q <= PAYLOAD;
          else
            state_q <= IDLE;
        end

        PAYLOAD: begin
          beat_q <= beat_q + 1'b1;
          if (!no_control)
            state_q <= IDLE;
          else if (beat_q == header_q[8 +: LW])
            state_q <= CHECK;
        end

        default: state_q <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && state_q == HEADER)
      header_q <= beat_data[15:0];
    if (beat_valid)
      crc_q <= crc_next;
  end

  // Hold off after a restart
  always_ff @(posedge clk) begin
    if (link_reset)
      hold_count_q <= '0;
    else if (holding)
      hold_count_q <= hold_count_q + 1'b1;
  end

  assign holding      = hold_count_q != HW'(RESTART_HOLD);
  assign checked_beat = beat_valid && !holding;

  // Results
  assign frame_done   = checked_beat && state_q == CHECK && no_control;
  assign frame_crc_ok = beat_data[FCS_W-1:0] == crc_q && (beat_data >> FCS_W) == '0;
  assign frame_stored = stored_q;
  assign frame_seq    = header_q[SEQ_W-1:0];
  assign frame_bad    = checked_beat && ((state_q == HEADER && !(no_control && header_ok))
                                      || (state_q == PAYLOAD && !no_control)
                                      || (state_q == CHECK && !no_control)
                                      || (frame_done && !frame_crc_ok));

  assign control_valid = checked_beat && state_q == CONTROL && no_control
                      && (beat_data >> 16) == '0 && beat_data[15:9] == control_crc
                      && beat_data[7:0] >> SEQ_W == '0;
  assign control_nak   = beat_data[8];
  assign control_seq   = beat_data[SEQ_W-1:0];
  assign control_bad   = checked_beat && state_q == CONTROL && !control_valid;

  // Commit accepted frames with their descriptor in the first entry
  always_ff @(posedge clk) begin
    if (reset) begin
      commit_q     <= 1'b0;
      write_base_q <= '0;
    end else begin
      commit_q <= frame_done && frame_accept;
      if (commit_q)
        write_base_q <= write_base_q + (AW+1)'(header_q[11:8]) + (AW+1)'(2);
    end
  end

  assign buffer_write         = commit_q || (beat_valid && state_q == PAYLOAD && no_control && stored_q);
  assign buffer_write_address = commit_q ? write_base_q : write_base_q + (AW+1)'(beat_q) + 1'b1;
  assign buffer_write_data    = commit_q ? L'(header_q) : beat_data;

  // Drain towards the core
  logic            busy_q;
  logic            descriptor_pending_q;
  logic            beat_pending_q;
  logic            last_pending_q;
  logic [AW:0]     read_q;
  logic [4:0]      remain_q;
  logic [3:0]      channel_q;
  logic            eop_q;
  logic            issue_descriptor;
  logic            issue_beat;
  logic [L-1:0]    buffer_read_data;

  assign issue_descriptor = !drain_hold && !buffer_write && !busy_q && !descriptor_pending_q
                         && write_base_q != release_q;
  assign issue_beat       = !drain_hold && !buffer_write && busy_q && remain_q != 0
                         && drain_free > FREE_W'(beat_pending_q);

  always_ff @(posedge clk) begin
    if (reset || drain_hold) begin
      busy_q               <= 1'b0;
      descriptor_pending_q <= 1'b0;
      beat_pending_q       <= 1'b0;
      last_pending_q       <= 1'b0;
      read_q               <= release_q;
      remain_q             <= '0;
      if (reset)
        release_q <= '0;
    end else begin
      descriptor_pending_q <= issue_descriptor;
      beat_pending_q       <= issue_beat;
      last_pending_q       <= issue_beat && remain_q == 1;
      if (issue_descriptor || issue_beat)
        read_q <= read_q + 1'b1;
      if (issue_beat)
        remain_q <= remain_q - 1'b1;
      if (descriptor_pending_q) begin
        busy_q    <= 1'b1;
        remain_q  <= 5'(buffer_read_data[11:8]) + 1'b1;
        eop_q     <= buffer_read_data[12];
        channel_q <= 4'(buffer_read_data[15:13]);
      end
      if (beat_pending_q && last_pending_q) begin
        busy_q    <= 1'b0;
        release_q <= read_q;
      end
    end
  end

  assign drain_write = beat_pending_q && !drain_hold;
  assign drain_data  = {channel_q, eop_q, last_pending_q, buffer_read_data};

  link_sram #(.WIDTH(L), .DEPTH(DEPTH)) u_buffer (
    .clk        (clk),
    .enable     (buffer_write || issue_descriptor || issue_beat),
    .write      (buffer_write),
    .address    (buffer_write ? buffer_write_address[AW-1:0] : read_q[AW-1:0]),
    .write_data (buffer_write_data),
    .read_data  (buffer_read_data)
  );

endmodule
