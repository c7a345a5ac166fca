// Reset synchronizer

module aes_gcm_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out
);

  logic [STAGES-1:0] stage_q;

  // Assert at once, release after STAGES edges
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n)
      stage_q <= '0;
    else
      stage_q <= {stage_q[STAGES-2:0], 1'b1};
  end

  // Scan shifting needs the port reset, not one that the shift clock releases
  assign reset_out = test_mode ? !reset_in_n : !stage_q[STAGES-1];

endmodule
