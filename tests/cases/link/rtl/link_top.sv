// Link-layer controller

module link_top #(
  parameter int LANES        = 16,
  parameter int CHANNELS     = 8,
  parameter int MAX_BEATS    = 8,
  parameter int WINDOW       = 32,
  parameter int SEQ_W        = 8,
  parameter int TX_FIFO      = 16,
  parameter int RX_FIFO      = 16,
  parameter int RX_DEPTH     = 512,
  parameter int DESKEW_DEPTH = 8,
  parameter int COUNT_W      = 32,
  parameter int LANE_COUNT_W = 16,
  parameter int SCAN_CHAINS  = 16
) (
  input  logic                        clk_core,
  input  logic                        clk_tx,
  input  logic                        clk_rx,
  input  logic                        rst_core_n,
  input  logic                        rst_tx_n,
  input  logic                        rst_rx_n,
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  output logic [SCAN_CHAINS-1:0]      scan_out,

  // core transmit port
  input  logic                        tx_valid,
  output logic                        tx_ready,
  input  logic [LANES*8-1:0]          tx_data,
  input  logic                        tx_last,
  input  logic [$clog2(CHANNELS)-1:0] tx_channel,

  // core receive port
  output logic                        rx_valid,
  input  logic                        rx_ready,
  output logic [LANES*8-1:0]          rx_data,
  output logic                        rx_last,
  output logic [$clog2(CHANNELS)-1:0] rx_channel,

  // register port
  input  logic                        cfg_valid,
  output logic                        cfg_ready,
  input  logic                        cfg_write,
  input  logic [7:0]                  cfg_address,
  input  logic [31:0]                 cfg_wdata,
  output logic                        cfg_rvalid,
  output logic [31:0]                 cfg_rdata,

  // lanes
  output logic [LANES*8-1:0]          tx_lane_data,
  output logic [LANES-1:0]            tx_lane_control,
  input  logic [LANES*8-1:0]          rx_lane_data,
  input  logic [LANES-1:0]            rx_lane_control
);

  localparam int L             = LANES * 8;
  localparam int TX_COUNTERS   = 8;
  localparam int RX_COUNTERS   = 8;
  localparam int CORE_COUNTERS = 6;
  localparam int SHADOW_W      = 25 + 2 * CHANNELS;
  localparam int TX_SNAPSHOT_W = TX_COUNTERS * COUNT_W;
  localparam int RX_SNAPSHOT_W = RX_COUNTERS * COUNT_W + LANES * LANE_COUNT_W;
  localparam int TFW           = $clog2(TX_FIFO);
  localparam int RFW           = $clog2(RX_FIFO);

  localparam logic [SHADOW_W-1:0] SHADOW_RESET =
    {{CHANNELS{1'b1}}, {CHANNELS{1'b1}}, 1'b0, 8'd63, 16'd512};

  assign scan_out = '0;

  // Reset synchronizers
  logic core_reset_n, tx_reset_n, rx_reset_n;
  logic core_reset, tx_reset, rx_reset;
  logic tx_fifo_core_reset, tx_fifo_core_clear, tx_fifo_tx_reset;
  logic rx_fifo_rx_reset, rx_fifo_rx_clear, rx_fifo_core_reset;
  logic link_tx_reset, link_rx_reset;

  link_reset_sync u_core_reset (.clk(clk_core), .reset_in_n(rst_core_n), .test_mode(test_mode), .reset_out_n(core_reset_n));
  link_reset_sync u_tx_reset   (.clk(clk_tx),   .reset_in_n(rst_tx_n),   .test_mode(test_mode), .reset_out_n(tx_reset_n));
  link_reset_sync u_rx_reset   (.clk(clk_rx),   .reset_in_n(rst_rx_n),   .test_mode(test_mode), .reset_out_n(rx_reset_n));

  assign core_reset = !core_reset_n;
  assign tx_reset   = !tx_reset_n;
  assign rx_reset   = !rx_reset_n;

  // Crossing resets
  // The side that reads a crossing leads and clears its pointers at once.
  // The writing side is cleared in turn before either side leaves reset, so
  // nothing written before that clear is ever read.

  // Transmit FIFO: clk_tx reads, so it leads
  link_crossing_reset u_tx_fifo_reset (
    .clk_lead     (clk_tx),
    .clk_follow   (clk_core),
    .reset_in_n   (rst_core_n && rst_tx_n),
    .test_mode    (test_mode),
    .lead_reset   (tx_fifo_tx_reset),
    .follow_hold  (tx_fifo_core_reset),
    .follow_reset (tx_fifo_core_clear)
  );

  // Receive FIFO: clk_core reads, so it leads
  link_crossing_reset u_rx_fifo_reset (
    .clk_lead     (clk_core),
    .clk_follow   (clk_rx),
    .reset_in_n   (rst_rx_n && rst_core_n),
    .test_mode    (test_mode),
    .lead_reset   (rx_fifo_core_reset),
    .follow_hold  (rx_fifo_rx_reset),
    .follow_reset (rx_fifo_rx_clear)
  );

  // Replay state: clk_tx reads the control FIFO and the Gray counts, so it leads
  link_crossing_reset u_link_reset (
    .clk_lead     (clk_tx),
    .clk_follow   (clk_rx),
    .reset_in_n   (rst_tx_n && rst_rx_n),
    .test_mode    (test_mode),
    .lead_reset   (link_tx_reset),
    .follow_hold  (),
    .follow_reset (link_rx_reset)
  );

  // Configuration
  logic [SHADOW_W-1:0]                      shadow;
  logic [SHADOW_W-1:0]                      tx_config;
  logic [SHADOW_W-1:0]                      rx_config;
  logic                                     broadcast_toggle, tx_broadcast_ack, rx_broadcast_ack;
  logic                                     snapshot_toggle, tx_snapshot_ack, rx_snapshot_ack;
  logic [TX_SNAPSHOT_W-1:0]                 tx_counts, tx_snapshot;
  logic [RX_SNAPSHOT_W-1:0]                 rx_counts, rx_snapshot;
  logic [CHANNELS*CORE_COUNTERS*COUNT_W-1:0] core_counts;
  logic                                     rx_locked;

  link_cfg #(
    .LANES         (LANES),
    .CHANNELS      (CHANNELS),
    .MAX_BEATS     (MAX_BEATS),
    .SHADOW_W      (SHADOW_W),
    .SHADOW_RESET  (SHADOW_RESET),
    .SNAPSHOT_W    (TX_SNAPSHOT_W + RX_SNAPSHOT_W),
    .COUNT_W       (COUNT_W),
    .LANE_COUNT_W  (LANE_COUNT_W),
    .TX_COUNTERS   (TX_COUNTERS),
    .RX_COUNTERS   (RX_COUNTERS),
    .CORE_COUNTERS (CORE_COUNTERS)
  ) u_cfg (
    .clk              (clk_core),
    .reset            (core_reset),
    .cfg_valid        (cfg_valid),
    .cfg_ready        (cfg_ready),
    .cfg_write        (cfg_write),
    .cfg_address      (cfg_address),
    .cfg_wdata        (cfg_wdata),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rdata        (cfg_rdata),
    .shadow           (shadow),
    .broadcast_toggle (broadcast_toggle),
    .tx_broadcast_ack (tx_broadcast_ack),
    .rx_broadcast_ack (rx_broadcast_ack),
    .tx_in_reset      (tx_reset),
    .rx_in_reset      (rx_reset),
    .snapshot_toggle  (snapshot_toggle),
    .tx_snapshot_ack  (tx_snapshot_ack),
    .rx_snapshot_ack  (rx_snapshot_ack),
    .snapshot         ({rx_snapshot, tx_snapshot}),
    .core_counts      (core_counts),
    .rx_locked        (rx_locked)
  );

  link_cfg_port #(
    .SHADOW_W     (SHADOW_W),
    .SHADOW_RESET (SHADOW_RESET),
    .SNAPSHOT_W   (TX_SNAPSHOT_W)
  ) u_tx_port (
    .clk              (clk_tx),
    .reset            (tx_reset),
    .shadow           (shadow),
    .broadcast_toggle (broadcast_toggle),
    .broadcast_ack    (tx_broadcast_ack),
    .config_value     (tx_config),
    .snapshot_toggle  (snapshot_toggle),
    .snapshot_ack     (tx_snapshot_ack),
    .counts           (tx_counts),
    .snapshot         (tx_snapshot)
  );

  link_cfg_port #(
    .SHADOW_W     (SHADOW_W),
    .SHADOW_RESET (SHADOW_RESET),
    .SNAPSHOT_W   (RX_SNAPSHOT_W)
  ) u_rx_port (
    .clk              (clk_rx),
    .reset            (rx_reset),
    .shadow           (shadow),
    .broadcast_toggle (broadcast_toggle),
    .broadcast_ack    (rx_broadcast_ack),
    .config_value     (rx_config),
    .snapshot_toggle  (snapshot_toggle),
    .snapshot_ack     (rx_snapshot_ack),
    .counts           (rx_counts),
    .snapshot         (rx_snapshot)
  );

  // Core side
  logic                 tx_fifo_write, tx_fifo_commit, tx_fifo_read;
  logic [TFW-1:0]       tx_fifo_slot;
  logic [L-1:0]         tx_fifo_wdata, tx_fifo_rdata;
  logic [TFW:0]         tx_fifo_commit_count, tx_fifo_free, tx_fifo_count;
  logic                 rx_fifo_write, rx_fifo_read;
  logic [L+5:0]         rx_fifo_wdata, rx_fifo_rdata;
  logic [RFW:0]         rx_fifo_free, rx_fifo_count;
  logic [CHANNELS-1:0]  frame_sent, beat_sent, tx_dropped;
  logic [CHANNELS-1:0]  frame_received, beat_received, rx_dropped;

  link_core_tx #(
    .LANES     (LANES),
    .CHANNELS  (CHANNELS),
    .MAX_BEATS (MAX_BEATS),
    .DEPTH     (TX_FIFO)
  ) u_core_tx (
    .clk               (clk_core),
    .reset             (core_reset),
    .fifo_reset        (tx_fifo_core_reset),
    .tx_valid          (tx_valid),
    .tx_ready          (tx_ready),
    .tx_data           (tx_data),
    .tx_last           (tx_last),
    .tx_channel        (tx_channel),
    .channel_enable    (shadow[25 +: CHANNELS]),
    .fifo_write        (tx_fifo_write),
    .fifo_slot         (tx_fifo_slot),
    .fifo_data         (tx_fifo_wdata),
    .fifo_commit       (tx_fifo_commit),
    .fifo_commit_count (tx_fifo_commit_count),
    .fifo_free         (tx_fifo_free),
    .frame_sent        (frame_sent),
    .beat_sent         (beat_sent),
    .frame_dropped     (tx_dropped)
  );

  link_core_rx #(
    .LANES    (LANES),
    .CHANNELS (CHANNELS),
    .DEPTH    (RX_FIFO)
  ) u_core_rx (
    .reset          (core_reset || rx_fifo_core_reset),
    .rx_valid       (rx_valid),
    .rx_ready       (rx_ready),
    .rx_data        (rx_data),
    .rx_last        (rx_last),
    .rx_channel     (rx_channel),
    .channel_enable (shadow[25 + CHANNELS +: CHANNELS]),
    .fifo_read      (rx_fifo_read),
    .fifo_data      (rx_fifo_rdata),
    .fifo_count     (rx_fifo_count),
    .frame_received (frame_received),
    .beat_received  (beat_received),
    .frame_dropped  (rx_dropped)
  );

  // Per-channel statistics
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic [CORE_COUNTERS-1:0] events;

    assign events = {rx_dropped[c], beat_received[c], frame_received[c],
                     tx_dropped[c], beat_sent[c], frame_sent[c]};

    for (genvar k = 0; k < CORE_COUNTERS; k++) begin : g_count
      link_counter #(.WIDTH(COUNT_W)) u_count (
        .clk       (clk_core),
        .reset     (core_reset),
        .increment (events[k]),
        .count     (core_counts[(c * CORE_COUNTERS + k) * COUNT_W +: COUNT_W])
      );
    end
  end

  // Crossings
  link_async_fifo #(.WIDTH(L), .DEPTH(TX_FIFO)) u_tx_fifo (
    .wr_clk       (clk_core),
    .wr_reset     (tx_fifo_core_clear),
    .wr_en        (tx_fifo_write),
    .wr_slot      (tx_fifo_slot),
    .wr_data      (tx_fifo_wdata),
    .commit_en    (tx_fifo_commit),
    .commit_count (tx_fifo_commit_count),
    .wr_free      (tx_fifo_free),
    .rd_clk       (clk_tx),
    .rd_reset     (tx_fifo_tx_reset),
    .rd_en        (tx_fifo_read),
    .rd_data      (tx_fifo_rdata),
    .rd_count     (tx_fifo_count)
  );

  link_async_fifo #(.WIDTH(L + 6), .DEPTH(RX_FIFO)) u_rx_fifo (
    .wr_clk       (clk_rx),
    .wr_reset     (rx_fifo_rx_clear),
    .wr_en        (rx_fifo_write),
    .wr_slot      ('0),
    .wr_data      (rx_fifo_wdata),
    .commit_en    (rx_fifo_write),
    .commit_count ((RFW+1)'(1)),
    .wr_free      (rx_fifo_free),
    .rd_clk       (clk_core),
    .rd_reset     (rx_fifo_core_reset),
    .rd_en        (rx_fifo_read),
    .rd_data      (rx_fifo_rdata),
    .rd_count     (rx_fifo_count)
  );

  logic             control_write, control_read;
  logic [SEQ_W:0]   control_wdata, control_rdata;
  logic [2:0]       control_free, control_count;
  logic [SEQ_W-1:0] expected_gray;
  logic [3:0]       ack_gray, nak_gray;

  // Received ACK and NAK frames keep their order across the crossing
  link_async_fifo #(.WIDTH(SEQ_W + 1), .DEPTH(4)) u_control_fifo (
    .wr_clk       (clk_rx),
    .wr_reset     (link_rx_reset),
    .wr_en        (control_write),
    .wr_slot      ('0),
    .wr_data      (control_wdata),
    .commit_en    (control_write),
    .commit_count (3'd1),
    .wr_free      (control_free),
    .rd_clk       (clk_tx),
    .rd_reset     (link_tx_reset),
    .rd_en        (control_read),
    .rd_data      (control_rdata),
    .rd_count     (control_count)
  );

  // Transmit path
  link_tx #(
    .LANES      (LANES),
    .MAX_BEATS  (MAX_BEATS),
    .WINDOW     (WINDOW),
    .FIFO_DEPTH (TX_FIFO),
    .SEQ_W      (SEQ_W),
    .COUNT_W    (COUNT_W),
    .COUNTERS   (TX_COUNTERS)
  ) u_tx (
    .clk             (clk_tx),
    .reset           (tx_reset),
    .link_reset      (link_tx_reset),
    .fifo_reset      (tx_fifo_tx_reset),
    .fifo_read       (tx_fifo_read),
    .fifo_data       (tx_fifo_rdata),
    .fifo_count      (tx_fifo_count),
    .control_read    (control_read),
    .control_data    (control_rdata),
    .control_count   (control_count),
    .expected_gray   (expected_gray),
    .ack_gray        (ack_gray),
    .nak_gray        (nak_gray),
    .timeout_period  (tx_config[15:0]),
    .align_interval  (tx_config[23:16]),
    .inject_enable   (tx_config[24]),
    .tx_lane_data    (tx_lane_data),
    .tx_lane_control (tx_lane_control),
    .counts          (tx_counts)
  );

  // Receive path
  logic             beat_valid;
  logic [L-1:0]     beat_data;
  logic [LANES-1:0] beat_control;
  logic             lock_lost;
  logic             frame_done, frame_crc_ok, frame_stored, frame_bad;
  logic [SEQ_W-1:0] frame_seq;
  logic             control_valid, control_nak, control_bad;
  logic [SEQ_W-1:0] control_seq;
  logic             frame_accept;

  link_deskew #(
    .LANES   (LANES),
    .DEPTH   (DESKEW_DEPTH),
    .COUNT_W (LANE_COUNT_W)
  ) u_deskew (
    .clk          (clk_rx),
    .reset        (rx_reset),
    .rx_symbol    (rx_lane_data),
    .rx_control   (rx_lane_control),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_control (beat_control),
    .locked       (rx_locked),
    .lock_lost    (lock_lost),
    .lane_errors  (rx_counts[RX_COUNTERS*COUNT_W +: LANES*LANE_COUNT_W])
  );

  link_rx #(
    .LANES     (LANES),
    .CHANNELS  (CHANNELS),
    .MAX_BEATS (MAX_BEATS),
    .DEPTH     (RX_DEPTH),
    .SEQ_W     (SEQ_W),
    .FREE_W    (RFW + 1)
  ) u_rx (
    .clk           (clk_rx),
    .reset         (rx_reset),
    .link_reset    (link_rx_reset),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_control  (beat_control),
    .frame_done    (frame_done),
    .frame_crc_ok  (frame_crc_ok),
    .frame_stored  (frame_stored),
    .frame_seq     (frame_seq),
    .frame_bad     (frame_bad),
    .frame_accept  (frame_accept),
    .control_valid (control_valid),
    .control_nak   (control_nak),
    .control_seq   (control_seq),
    .control_bad   (control_bad),
    .drain_hold    (rx_fifo_rx_reset),
    .drain_write   (rx_fifo_write),
    .drain_data    (rx_fifo_wdata),
    .drain_free    (rx_fifo_free)
  );

  logic duplicate, later, no_room;

  link_ack #(.SEQ_W(SEQ_W)) u_ack (
    .clk           (clk_rx),
    .reset         (link_rx_reset),
    .frame_done    (frame_done),
    .frame_crc_ok  (frame_crc_ok),
    .frame_stored  (frame_stored),
    .frame_seq     (frame_seq),
    .frame_bad     (frame_bad),
    .frame_accept  (frame_accept),
    .expected_gray (expected_gray),
    .ack_gray      (ack_gray),
    .nak_gray      (nak_gray),
    .duplicate     (duplicate),
    .later         (later),
    .no_room       (no_room)
  );

  // A control frame that finds the crossing full is lost, as on the lanes
  assign control_write = control_valid && control_free != 0;
  assign control_wdata = {control_nak, control_seq};

  // Receive statistics
  logic [RX_COUNTERS-1:0] rx_events;

  assign rx_events = {lock_lost, control_bad, control_valid, later, duplicate,
                      no_room, frame_bad, frame_accept};

  for (genvar n = 0; n < RX_COUNTERS; n++) begin : g_rx_count
    link_counter #(.WIDTH(COUNT_W)) u_count (
      .clk       (clk_rx),
      .reset     (rx_reset),
      .increment (rx_events[n]),
      .count     (rx_counts[n*COUNT_W +: COUNT_W])
    );
  end

endmodule
