// Bit synchronizer

module link_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage_q [STAGES];

  // Stages carry no reset, so each one feeds only the next
  always_ff @(posedge clk) begin
    stage_q[0] <= async_in;
    for (int i = 1; i < STAGES; i++)
      stage_q[i] <= stage_q[i-1];
  end

  assign sync_out = stage_q[STAGES-1];

endmodule
