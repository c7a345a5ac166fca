// AES-GCM engine testbench, any size

`timescale 1ns/1ps

module aes_gcm_tb_sized #(
  parameter int KEY_BITS    = 256,
  parameter int STAGES      = 2,
  parameter int DIGIT       = 16,
  parameter int SCAN_CHAINS = 7
);

  // Unrelated periods, so that the edges of the two clocks drift apart
  localparam real CORE_PERIOD = 2.0;
  localparam real KEY_PERIOD  = 3.3;

  `include "aes_gcm_bench.svh"

  aes_gcm_top #(
    .KEY_BITS    (KEY_BITS),
    .STAGES      (STAGES),
    .DIGIT       (DIGIT),
    .SCAN_CHAINS (SCAN_CHAINS)
  ) dut (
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
