// Reset synchronizer

module link_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic [1:0] hold_q;
  logic [1:0] sync_q;

  // Catch the port
  // The clear is asynchronous, so a pulse shorter than a clock period is held
  // until two edges after the port rises.
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n)
      hold_q <= '0;
    else
      hold_q <= {hold_q[0], 1'b1};
  end

  // Bring the held state onto the clock
  // These stages carry no reset, so the output moves only at a clock edge.
  always_ff @(posedge clk)
    sync_q <= {sync_q[0], hold_q[1]};

  // Scan shifting needs the port reset, not one that the shift clock releases
  assign reset_out_n = test_mode ? reset_in_n : sync_q[1];

endmodule
