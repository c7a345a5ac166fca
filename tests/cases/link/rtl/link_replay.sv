// Replay buffer and transmit issue

module link_replay #(
  parameter int LANES       = 16,
  parameter int MAX_BEATS   = 16,
  parameter int WINDOW      = 16,
  parameter int SEQ_W       = 8,
  parameter int FIFO_DEPTH  = 32,
  parameter int QUEUE_DEPTH = 4
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          fifo_reset,

  // crossing FIFO from the core
  output logic                          fifo_read,
  input  logic [LANES*8-1:0]            fifo_data,
  input  logic [$clog2(FIFO_DEPTH):0]   fifo_count,

  // ACK and NAK frames from the far end, oldest first
  input  logic                          control_present,
  input  logic                          control_nak,
  input  logic [SEQ_W-1:0]              control_seq,
  output logic                          control_take,

  input  logic [15:0]                   timeout_period,

  // framer queue
  output logic                          beat_valid,
  output logic                          beat_header,
  output logic                          beat_last,
  output logic [LANES*8-1:0]            beat_data,
  input  logic [$clog2(QUEUE_DEPTH):0]  queue_count,
  input  logic                          queue_pop,
  output logic                          queue_flush,

  output logic                          new_frame,
  output logic                          replayed_frame,
  output logic                          ack_taken,
  output logic                          nak_taken,
  output logic                          timeout,
  output logic                          protocol_error,
  output logic                          restart_hold
);

  localparam int L     = LANES * 8;
  localparam int SW    = SEQ_W;
  localparam int WW    = $clog2(WINDOW);
  localparam int BW    = $clog2(MAX_BEATS);
  localparam int FW    = $clog2(FIFO_DEPTH);
  localparam int DEPTH = WINDOW * MAX_BEATS < 256 ? 256 : WINDOW * MAX_BEATS;
  localparam int AW    = $clog2(DEPTH);

  // Cycles without a new frame or control frame after a restart, which
  // cover the far end's own hold-off when clk_rx is at least as fast
  localparam int RESTART_HOLD = 1024;
  localparam int HW           = $clog2(RESTART_HOLD + 1);

  // The receiver tells a late frame from a duplicate only while W <= S/2
  if (WINDOW > (1 << SEQ_W) / 2 || WINDOW < 2 || (1 << WW) != WINDOW || SEQ_W > 8) begin : g_bad_window
    $error("WINDOW must be a power of two no larger than half the sequence space of at most 8 bits");
  end

  // Pointers: acked, send and next
  logic [SW-1:0]   acked_q;
  logic [SW-1:0]   send_q;
  logic [SW-1:0]   next_q;
  logic [7:0]      descriptor_q [WINDOW];
  logic [15:0]     timer_q;

  // Replay read in progress
  logic            reading_q;
  logic [SW-1:0]   read_seq_q;
  logic [BW-1:0]   read_beat_q;

  // Read stage
  logic            stage_valid_q;
  logic            stage_header_q;
  logic            stage_last_q;
  logic [15:0]     stage_word_q;

  // Copy of a new frame from the crossing FIFO
  logic            copy_q;
  logic            copy_to_queue_q;
  logic [WW-1:0]   copy_slot_q;
  logic [BW-1:0]   copy_beat_q;
  logic [BW-1:0]   copy_last_q;
  logic            copy_counted_q;

  logic [SW-1:0]   control_distance;
  logic [SW-1:0]   held;
  logic [SW-1:0]   send_distance;
  logic            in_range;
  logic            freed;
  logic            pull_up;
  logic            nak_reload;
  logic            expire;
  logic            reload;
  logic            abort;
  logic [SW-1:0]   acked_d;
  logic [SW-1:0]   send_d;
  logic [SW-1:0]   next_d;
  logic            stage_push;
  logic            room;
  logic            whole_frame;
  logic            window_open;
  logic            start_replay;
  logic            replay_beat;
  logic            start_new;
  logic            copy_beat;
  logic            copy_push;
  logic [WW-1:0]   read_slot;
  logic [3:0]      read_length;
  logic            sram_enable;
  logic            sram_write;
  logic [AW-1:0]   sram_address;
  logic [L-1:0]    sram_read_data;
  logic [HW-1:0]   hold_count_q;

  // ACK or NAK from the crossing FIFO
  assign control_take     = control_present && !reset;
  assign control_distance = control_seq - acked_q;
  assign held             = next_q - acked_q;
  assign send_distance    = send_q - acked_q;
  assign in_range         = control_distance <= held;
  assign freed            = control_take && in_range && control_distance != 0;
  assign pull_up          = control_take && in_range && send_distance < control_distance;
  assign nak_reload       = control_take && in_range && control_nak;
  assign acked_d          = control_take && in_range ? control_seq : acked_q;

  // Replay timer, running while any frame is held
  assign expire = !reset && acked_q != next_q && timer_q >= timeout_period;
  assign reload = pull_up || nak_reload || expire;

  // A core reset in the middle of a copy takes the frame back, because its
  // remaining beats are gone and it has not been sent whole. A copy begun
  // before the last restart of the replay state holds no frame of the new
  // count, so it only ends.
  assign abort = fifo_reset && copy_q && copy_counted_q;

  always_ff @(posedge clk) begin
    if (reset || reload || freed || acked_d == next_q)
      timer_q <= '0;
    else if (timer_q != '1)
      timer_q <= timer_q + 1'b1;
  end

  // Hold off after a restart
  always_ff @(posedge clk) begin
    if (reset)
      hold_count_q <= '0;
    else if (restart_hold)
      hold_count_q <= hold_count_q + 1'b1;
  end

  assign restart_hold = hold_count_q != HW'(RESTART_HOLD);

  // Issue
  assign stage_push  = stage_valid_q && !reload;
  assign room        = 32'(queue_count) - 32'(queue_pop) + 32'(stage_push) < QUEUE_DEPTH;
  assign whole_frame = fifo_count != 0 && fifo_count > (FW+1)'(fifo_data[11:8]) + 1'b1;
  assign window_open = held < SW'(WINDOW);
  assign read_slot   = WW'(read_seq_q);
  assign read_length = descriptor_q[read_slot][3:0];

  always_comb begin
    start_replay = 1'b0;
    replay_beat  = 1'b0;
    start_new    = 1'b0;
    copy_beat    = 1'b0;
    if (!reset && !reload && !abort) begin
      if (copy_q)
        copy_beat = !copy_to_queue_q || room;
      else if (reading_q)
        replay_beat = room;
      else if (send_q != next_q)
        start_replay = room;
      else
        start_new = !restart_hold && window_open && !stage_valid_q && room && whole_frame;
    end
  end

  assign copy_push   = copy_beat && copy_to_queue_q;
  assign fifo_read   = start_new || copy_beat;
  assign queue_flush = reset || reload || abort;

  // Beats into the framer queue, at most one a cycle
  always_comb begin
    beat_valid  = stage_push || start_new || copy_push;
    beat_header = stage_push ? stage_header_q : start_new;
    beat_last   = stage_push ? stage_last_q : copy_push && copy_beat_q == copy_last_q;
    if (stage_push)
      beat_data = stage_header_q ? L'(stage_word_q) : sram_read_data;
    else if (start_new)
      beat_data = L'({fifo_data[15:8], 8'(next_q)});
    else
      beat_data = fifo_data;
  end

  // Pointers
  always_comb begin
    send_d = send_q;
    next_d = next_q;
    if (expire)
      send_d = acked_d;
    else if (nak_reload || pull_up)
      send_d = control_seq;
    else if (start_replay)
      send_d = send_q + 1'b1;
    else if (start_new) begin
      next_d = next_q + 1'b1;
      send_d = next_q + 1'b1;
    end
    if (abort) begin
      next_d = next_q - 1'b1;
      if (!reload && send_q == next_q)
        send_d = next_q - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      acked_q <= '0;
      send_q  <= '0;
      next_q  <= '0;
    end else begin
      acked_q <= acked_d;
      send_q  <= send_d;
      next_q  <= next_d;
    end
  end

  always_ff @(posedge clk) begin
    if (start_new)
      descriptor_q[WW'(next_q)] <= fifo_data[15:8];
  end

  // Replay reads, header first
  always_ff @(posedge clk) begin
    if (reset || reload) begin
      reading_q     <= 1'b0;
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= start_replay || replay_beat;
      if (start_replay) begin
        reading_q      <= 1'b1;
        read_seq_q     <= send_q;
        read_beat_q    <= '0;
        stage_header_q <= 1'b1;
        stage_last_q   <= 1'b0;
        stage_word_q   <= {descriptor_q[WW'(send_q)], 8'(send_q)};
      end else if (replay_beat) begin
        read_beat_q    <= read_beat_q + 1'b1;
        stage_header_q <= 1'b0;
        stage_last_q   <= read_beat_q == BW'(read_length);
        if (read_beat_q == BW'(read_length))
          reading_q <= 1'b0;
      end
    end
  end

  // Copy of a new frame into its slot
  // A restart of the replay state lets a copy run on, so that the transmit
  // FIFO still gives up the frame's other beats, but the copy then belongs to
  // no frame of the new count: it goes neither to the framer nor back from
  // the count.
  always_ff @(posedge clk) begin
    if (fifo_reset) begin
      copy_q          <= 1'b0;
      copy_to_queue_q <= 1'b0;
      copy_counted_q  <= 1'b0;
    end else begin
      if (reset || reload)
        copy_to_queue_q <= 1'b0;
      if (reset)
        copy_counted_q <= 1'b0;
      if (start_new) begin
        copy_q          <= 1'b1;
        copy_to_queue_q <= 1'b1;
        copy_counted_q  <= 1'b1;
        copy_slot_q     <= WW'(next_q);
        copy_beat_q     <= '0;
        copy_last_q     <= BW'(fifo_data[11:8]);
      end else if (copy_beat) begin
        copy_beat_q <= copy_beat_q + 1'b1;
        if (copy_beat_q == copy_last_q)
          copy_q <= 1'b0;
      end
    end
  end

  // Replay buffer
  assign sram_write   = copy_beat;
  assign sram_enable  = copy_beat || replay_beat;
  assign sram_address = copy_beat ? AW'({copy_slot_q, copy_beat_q}) : AW'({read_slot, read_beat_q});

  link_sram #(.WIDTH(L), .DEPTH(DEPTH)) u_buffer (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (fifo_data),
    .read_data  (sram_read_data)
  );

  // Events
  assign new_frame      = start_new;
  assign replayed_frame = start_replay;
  assign ack_taken      = control_take && in_range && !control_nak;
  assign nak_taken      = nak_reload;
  assign timeout        = expire;
  assign protocol_error = control_take && !in_range;

endmodule
