// Configuration and status registers

module link_cfg #(
  parameter int LANES        = 16,
  parameter int CHANNELS     = 8,
  parameter int MAX_BEATS    = 16,
  parameter int SHADOW_W     = 41,
  parameter logic [SHADOW_W-1:0] SHADOW_RESET = '0,
  parameter int SNAPSHOT_W   = 768,
  parameter int COUNT_W      = 32,
  parameter int LANE_COUNT_W = 16,
  parameter int TX_COUNTERS  = 8,
  parameter int RX_COUNTERS  = 8,
  parameter int CORE_COUNTERS = 6
) (
  input  logic                              clk,
  input  logic                              reset,

  // register port
  input  logic                              cfg_valid,
  output logic                              cfg_ready,
  input  logic                              cfg_write,
  input  logic [7:0]                        cfg_address,
  input  logic [31:0]                       cfg_wdata,
  output logic                              cfg_rvalid,
  output logic [31:0]                       cfg_rdata,

  // shadow configuration and its broadcast
  output logic [SHADOW_W-1:0]               shadow,
  output logic                              broadcast_toggle,
  input  logic                              tx_broadcast_ack,
  input  logic                              rx_broadcast_ack,
  input  logic                              tx_in_reset,
  input  logic                              rx_in_reset,

  // statistics snapshot
  output logic                              snapshot_toggle,
  input  logic                              tx_snapshot_ack,
  input  logic                              rx_snapshot_ack,
  input  logic [SNAPSHOT_W-1:0]             snapshot,

  input  logic [CHANNELS*CORE_COUNTERS*COUNT_W-1:0] core_counts,
  input  logic                              rx_locked
);

  localparam int CW = CHANNELS;

  localparam logic [7:0] ADDR_ID       = 8'h00;
  localparam logic [7:0] ADDR_STATUS   = 8'h01;
  localparam logic [7:0] ADDR_CONFIG0  = 8'h02;
  localparam logic [7:0] ADDR_CONFIG1  = 8'h03;
  localparam logic [7:0] ADDR_SHADOW0  = 8'h04;
  localparam logic [7:0] ADDR_SHADOW1  = 8'h05;
  localparam logic [7:0] ADDR_COMMAND  = 8'h06;

  // Keep this name on the shadow registers, which the scan configuration
  // lists as its ordered segment, rather than that of the top-level net.
  (* keep *) logic [SHADOW_W-1:0] shadow_q;
  logic [SHADOW_W-1:0]   staging_q;
  logic                  broadcast_q;
  logic                  snapshot_q;
  logic                  tx_ack_sync;
  logic                  rx_ack_sync;
  logic                  tx_snap_sync;
  logic                  rx_snap_sync;
  logic                  tx_snap_seen_q;
  logic                  rx_snap_seen_q;
  logic                  tx_reset_sync;
  logic                  rx_reset_sync;
  logic                  tx_reset_seen_q;
  logic                  rx_reset_seen_q;
  logic                  broadcast_pending_q;
  logic                  broadcast_busy;
  logic                  acknowledge_busy;
  logic                  snapshot_busy;
  logic                  write;
  logic                  read;
  logic                  commit;
  logic                  rebroadcast;
  logic                  issue;
  logic [SNAPSHOT_W-1:0] copy_q;
  logic [31:0]           read_word;

  assign cfg_ready = !reset;
  assign write     = cfg_valid && cfg_ready && cfg_write;
  assign read      = cfg_valid && cfg_ready && !cfg_write;

  // Staging registers
  always_ff @(posedge clk) begin
    if (reset) begin
      staging_q <= SHADOW_RESET;
    end else if (write) begin
      if (cfg_address == ADDR_CONFIG0)
        staging_q[24:0] <= cfg_wdata[24:0];
      if (cfg_address == ADDR_CONFIG1) begin
        staging_q[25 +: CW]      <= cfg_wdata[CW-1:0];
        staging_q[25 + CW +: CW] <= cfg_wdata[16 +: CW];
      end
    end
  end

  // Shadow registers, loaded by the commit command
  assign commit = write && cfg_address == ADDR_COMMAND && cfg_wdata[0] && !broadcast_busy;

  always_ff @(posedge clk) begin
    if (reset)
      shadow_q <= SHADOW_RESET;
    else if (commit)
      shadow_q <= staging_q;
  end

  assign shadow = shadow_q;

  // Broadcast to clk_tx and clk_rx
  // A domain that leaves reset alone gets the shadow sent again, so that it
  // never runs on its reset values after a commit. A broadcast waits until
  // both domains have acknowledged the one before, because two toggles
  // inside one synchronizer window cancel out.
  link_sync #(.WIDTH(4)) u_ack_sync (
    .clk      (clk),
    .async_in ({tx_broadcast_ack, rx_broadcast_ack, tx_in_reset, rx_in_reset}),
    .sync_out ({tx_ack_sync, rx_ack_sync, tx_reset_sync, rx_reset_sync})
  );

  assign rebroadcast      = (tx_reset_seen_q && !tx_reset_sync) || (rx_reset_seen_q && !rx_reset_sync);
  assign acknowledge_busy = tx_ack_sync != broadcast_q || rx_ack_sync != broadcast_q;
  assign broadcast_busy   = broadcast_pending_q || acknowledge_busy;
  assign issue            = broadcast_pending_q && !acknowledge_busy;

  // Issue one broadcast at a time, the reset configuration first
  always_ff @(posedge clk) begin
    if (reset) begin
      broadcast_q         <= 1'b0;
      broadcast_pending_q <= 1'b1;
      tx_reset_seen_q     <= 1'b1;
      rx_reset_seen_q     <= 1'b1;
    end else begin
      tx_reset_seen_q     <= tx_reset_sync;
      rx_reset_seen_q     <= rx_reset_sync;
      broadcast_pending_q <= commit || rebroadcast || (broadcast_pending_q && !issue);
      if (issue)
        broadcast_q <= !broadcast_q;
    end
  end

  assign broadcast_toggle = broadcast_q;

  // Statistics snapshot
  link_sync #(.WIDTH(2)) u_snapshot_sync (
    .clk      (clk),
    .async_in ({tx_snapshot_ack, rx_snapshot_ack}),
    .sync_out ({tx_snap_sync, rx_snap_sync})
  );

  assign snapshot_busy = tx_snap_seen_q != snapshot_q || rx_snap_seen_q != snapshot_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      snapshot_q     <= 1'b0;
      tx_snap_seen_q <= 1'b0;
      rx_snap_seen_q <= 1'b0;
    end else begin
      tx_snap_seen_q <= tx_snap_sync;
      rx_snap_seen_q <= rx_snap_sync;
      if (write && cfg_address == ADDR_COMMAND && cfg_wdata[1] && !snapshot_busy)
        snapshot_q <= !snapshot_q;
    end
  end

  assign snapshot_toggle = snapshot_q;

  // Copy each half when its acknowledge arrives
  localparam int TX_W = TX_COUNTERS * COUNT_W;

  always_ff @(posedge clk) begin
    if (tx_snap_sync != tx_snap_seen_q)
      copy_q[TX_W-1:0] <= snapshot[TX_W-1:0];
    if (rx_snap_sync != rx_snap_seen_q)
      copy_q[SNAPSHOT_W-1:TX_W] <= snapshot[SNAPSHOT_W-1:TX_W];
  end

  // Read port
  function automatic logic [31:0] config_words(input logic [SHADOW_W-1:0] value, input logic index);
    if (index)
      return 32'(value[25 +: CW]) | (32'(value[25 + CW +: CW]) << 16);
    else
      return 32'(value[24:0]);
  endfunction

  localparam int RX_BASE   = TX_W;
  localparam int LANE_BASE = TX_W + RX_COUNTERS * COUNT_W;

  always_comb begin
    int channel;
    int index;
    channel   = int'(cfg_address[5:3]);
    index     = int'(cfg_address[2:0]);
    read_word = '0;
    case (cfg_address[7:5])
      3'b000: begin
        case (cfg_address)
          ADDR_ID:      read_word = {8'(LANES), 8'(CHANNELS), 8'(MAX_BEATS), 8'h4C};
          ADDR_STATUS:  read_word = {27'd0, rx_locked, rx_reset_sync, tx_reset_sync,
                                     snapshot_busy, broadcast_busy};
          ADDR_CONFIG0: read_word = config_words(staging_q, 1'b0);
          ADDR_CONFIG1: read_word = config_words(staging_q, 1'b1);
          ADDR_SHADOW0: read_word = config_words(shadow_q, 1'b0);
          ADDR_SHADOW1: read_word = config_words(shadow_q, 1'b1);
          default:      read_word = '0;
        endcase
      end
      3'b010, 3'b011: begin
        if (channel < CHANNELS && index < CORE_COUNTERS)
          read_word = 32'(core_counts[(channel * CORE_COUNTERS + index) * COUNT_W +: COUNT_W]);
      end
      3'b100: begin
        if (int'(cfg_address[4:0]) < TX_COUNTERS)
          read_word = 32'(copy_q[int'(cfg_address[4:0]) * COUNT_W +: COUNT_W]);
      end
      3'b101: begin
        if (int'(cfg_address[4:0]) < RX_COUNTERS)
          read_word = 32'(copy_q[RX_BASE + int'(cfg_address[4:0]) * COUNT_W +: COUNT_W]);
      end
      3'b110, 3'b111: begin
        if (int'(cfg_address[5:0]) < LANES)
          read_word = 32'(copy_q[LANE_BASE + int'(cfg_address[5:0]) * LANE_COUNT_W +: LANE_COUNT_W]);
      end
      default: read_word = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset)
      cfg_rvalid <= 1'b0;
    else
      cfg_rvalid <= read;
  end

  always_ff @(posedge clk) begin
    if (read)
      cfg_rdata <= read_word;
  end

endmodule
