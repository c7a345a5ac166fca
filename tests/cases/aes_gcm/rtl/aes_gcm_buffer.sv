// Two-entry output buffer

module aes_gcm_buffer #(
  parameter int WIDTH = 129
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] entry_q [2];
  logic             write_q, read_q;
  logic [1:0]       count_q;
  logic             push, pop;

  assign in_ready  = count_q != 2'd2;
  assign out_valid = count_q != 2'd0;
  assign out_data  = entry_q[read_q];
  assign push      = in_valid && in_ready;
  assign pop       = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_q <= 1'b0;
      read_q  <= 1'b0;
      count_q <= '0;
    end else begin
      if (push)
        write_q <= !write_q;
      if (pop)
        read_q <= !read_q;
      count_q <= count_q + push - pop;
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      entry_q[write_q] <= in_data;
  end

endmodule
