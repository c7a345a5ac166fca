// Lane error injector

module link_inject #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             enable,
  input  logic             data_beat,
  output logic [WIDTH-1:0] flip
);

  localparam int IW = $clog2(WIDTH);

  logic [15:0] lfsr_q;

  // Step a maximal-length LFSR every cycle
  always_ff @(posedge clk) begin
    if (reset)
      lfsr_q <= 16'hACE1;
    else
      lfsr_q <= {lfsr_q[14:0], lfsr_q[15] ^ lfsr_q[13] ^ lfsr_q[12] ^ lfsr_q[10]};
  end

  // Flip one bit of about one data beat in 256
  always_comb begin
    flip = '0;
    if (enable && data_beat && lfsr_q[7:0] == 8'h00)
      flip[lfsr_q[8 +: IW]] = 1'b1;
  end

endmodule
