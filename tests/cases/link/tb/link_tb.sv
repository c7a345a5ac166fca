// Link controller testbench, full size

`timescale 1ns/1ps

module link_tb;

  // RTL defaults
  // The design takes no parameters here, so these copies size only the
  // testbench's own signals and must follow the RTL. The identity register
  // check fails when LANES, CHANNELS or MAX_BEATS differ.
  localparam int LANES        = 16;
  localparam int CHANNELS     = 8;
  localparam int MAX_BEATS    = 8;
  localparam int WINDOW       = 32;
  localparam int SEQ_W        = 8;
  localparam int DESKEW_DEPTH = 8;
  localparam int COUNT_W      = 32;
  localparam int SCAN_CHAINS  = 16;

  // Design clock periods
  // Drift stays below 1% so that every cycle is within 1% of its period and
  // the receive clock stays faster than the transmit clock.
  localparam real CORE_PERIOD = 1.7;
  localparam real TX_PERIOD   = 2.8;
  localparam real RX_PERIOD   = 2.7;
  localparam real DRIFT_STEP  = 0.0004;

  `include "link_bench.svh"

  link_top dut (
    .clk_core        (clk_core),
    .clk_tx          (clk_tx),
    .clk_rx          (clk_rx),
    .rst_core_n      (rst_core_n),
    .rst_tx_n        (rst_tx_n),
    .rst_rx_n        (rst_rx_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out),
    .tx_valid        (tx_valid),
    .tx_ready        (tx_ready),
    .tx_data         (tx_data),
    .tx_last         (tx_last),
    .tx_channel      (tx_channel),
    .rx_valid        (rx_valid),
    .rx_ready        (rx_ready),
    .rx_data         (rx_data),
    .rx_last         (rx_last),
    .rx_channel      (rx_channel),
    .cfg_valid       (cfg_valid),
    .cfg_ready       (cfg_ready),
    .cfg_write       (cfg_write),
    .cfg_address     (cfg_address),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata),
    .tx_lane_data    (tx_lane_data),
    .tx_lane_control (tx_lane_control),
    .rx_lane_data    (rx_lane_data),
    .rx_lane_control (rx_lane_control)
  );

endmodule
