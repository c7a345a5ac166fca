// AES-GCM engine testbench, full size

`timescale 1ns/1ps

module aes_gcm_tb;

  // RTL defaults
  // The design takes its own parameters here. These copies size only the
  // testbench's signals and the check of the vectors' key size, so they must
  // follow the RTL.
  localparam int KEY_BITS    = 256;
  localparam int SCAN_CHAINS = 7;

  // Clock periods of the design's constraints
  localparam real CORE_PERIOD = 1.46;
  localparam real KEY_PERIOD  = 2.92;

  `include "aes_gcm_bench.svh"

  aes_gcm_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .key_clk   (key_clk),
    .key_rst_n (key_rst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_tag   (out_tag),
    .keyed     (keyed),
    .key_valid (key_valid),
    .key_ready (key_ready),
    .key_index (key_index),
    .key_data  (key_data),
    .key_last  (key_last)
  );

endmodule
