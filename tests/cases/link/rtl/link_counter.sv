// Event counter

module link_counter #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             increment,
  output logic [WIDTH-1:0] count
);

  // Saturate rather than wrap
  always_ff @(posedge clk) begin
    if (reset)
      count <= '0;
    else if (increment && count != '1)
      count <= count + 1'b1;
  end

endmodule
