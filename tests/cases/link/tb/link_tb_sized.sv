// Link controller testbench, any size

`timescale 1ns/1ps

module link_tb_sized #(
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
);

  // Unrelated periods with a few percent of drift
  localparam real CORE_PERIOD = 3.1;
  localparam real TX_PERIOD   = 4.3;
  localparam real RX_PERIOD   = 3.7;
  localparam real DRIFT_STEP  = 0.0015;

  `include "link_bench.svh"

  link_top #(
    .LANES        (LANES),
    .CHANNELS     (CHANNELS),
    .MAX_BEATS    (MAX_BEATS),
    .WINDOW       (WINDOW),
    .SEQ_W        (SEQ_W),
    .TX_FIFO      (TX_FIFO),
    .RX_FIFO      (RX_FIFO),
    .RX_DEPTH     (RX_DEPTH),
    .DESKEW_DEPTH (DESKEW_DEPTH),
    .COUNT_W      (COUNT_W),
    .LANE_COUNT_W (LANE_COUNT_W),
    .SCAN_CHAINS  (SCAN_CHAINS)
  ) dut (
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
