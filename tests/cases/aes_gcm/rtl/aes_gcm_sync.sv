// Bit synchronizer

module aes_gcm_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic [STAGES-1:0] stage_q;

  // Stages carry no reset, so each one feeds only the next
  always_ff @(posedge clk)
    stage_q <= {stage_q[STAGES-2:0], async_in};

  assign sync_out = stage_q[STAGES-1];

endmodule
