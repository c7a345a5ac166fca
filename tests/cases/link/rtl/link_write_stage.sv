// Transmit FIFO write stage

module link_write_stage #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 16
) (
  input  logic                     clk,
  input  logic                     reset,

  input  logic                     write_in,
  input  logic [$clog2(DEPTH)-1:0] slot_in,
  input  logic [WIDTH-1:0]         data_in,
  input  logic                     commit_in,
  input  logic [$clog2(DEPTH):0]   commit_count_in,

  output logic                     write_out,
  output logic [$clog2(DEPTH)-1:0] slot_out,
  output logic [WIDTH-1:0]         data_out,
  output logic                     commit_out,
  output logic [$clog2(DEPTH):0]   commit_count_out
);

  localparam int AW = $clog2(DEPTH);

  logic             write_q;
  logic [AW-1:0]    slot_q;
  logic [WIDTH-1:0] data_q;
  logic             commit_q;
  logic [AW:0]      commit_count_q;

  // Controls
  always_ff @(posedge clk) begin
    if (reset) begin
      write_q  <= 1'b0;
      commit_q <= 1'b0;
    end else begin
      write_q  <= write_in;
      commit_q <= commit_in;
    end
  end

  // Word, slot and count
  always_ff @(posedge clk) begin
    if (write_in) begin
      slot_q <= slot_in;
      data_q <= data_in;
    end
    if (commit_in)
      commit_count_q <= commit_count_in;
  end

  assign write_out        = write_q;
  assign slot_out         = slot_q;
  assign data_out         = data_q;
  assign commit_out       = commit_q;
  assign commit_count_out = commit_count_q;

endmodule
