// Crossing FIFO

module link_async_fifo #(
  parameter int WIDTH  = 32,
  parameter int DEPTH  = 8,
  parameter int STAGES = 2
) (
  // write side
  input  logic                     wr_clk,
  input  logic                     wr_reset,
  input  logic                     wr_en,
  input  logic [$clog2(DEPTH)-1:0] wr_slot,
  input  logic [WIDTH-1:0]         wr_data,
  input  logic                     commit_en,
  input  logic [$clog2(DEPTH):0]   commit_count,
  output logic [$clog2(DEPTH):0]   wr_free,

  // read side
  input  logic                     rd_clk,
  input  logic                     rd_reset,
  input  logic                     rd_en,
  output logic [WIDTH-1:0]         rd_data,
  output logic [$clog2(DEPTH):0]   rd_count
);

  localparam int AW = $clog2(DEPTH);

  function automatic logic [AW:0] to_gray(input logic [AW:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [AW:0] from_gray(input logic [AW:0] value);
    logic [AW:0] result;
    result[AW] = value[AW];
    for (int i = AW - 1; i >= 0; i--)
      result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  logic [WIDTH-1:0] mem [DEPTH];

  logic [AW:0] commit_q;
  logic [AW:0] publish_q;
  logic [AW:0] publish_gray_q;
  logic [AW:0] read_q;
  logic [AW:0] read_gray_q;
  logic [AW:0] read_gray_sync;
  logic [AW:0] publish_gray_sync;
  logic [AW:0] write_address;

  // Store
  assign write_address = commit_q + {1'b0, wr_slot};

  always_ff @(posedge wr_clk) begin
    if (wr_en)
      mem[write_address[AW-1:0]] <= wr_data;
  end

  // Commit, then publish one entry a cycle
  // A commit can add several entries at once, and a Gray pointer that moves by
  // more than one code per cycle could be sampled between codes, so the
  // pointer seen by the read side only ever steps by one.
  always_ff @(posedge wr_clk) begin
    if (wr_reset) begin
      commit_q       <= '0;
      publish_q      <= '0;
      publish_gray_q <= '0;
    end else begin
      if (commit_en)
        commit_q <= commit_q + commit_count;
      if (publish_q != commit_q) begin
        publish_q      <= publish_q + 1'b1;
        publish_gray_q <= to_gray(publish_q + 1'b1);
      end
    end
  end

  link_sync #(.WIDTH(AW + 1), .STAGES(STAGES)) u_read_sync (
    .clk      (wr_clk),
    .async_in (read_gray_q),
    .sync_out (read_gray_sync)
  );

  // Report full and empty while in reset, because the synchronized pointer
  // of the other side may still hold its value from before the reset
  assign wr_free = wr_reset ? '0 : DEPTH[AW:0] - (commit_q - from_gray(read_gray_sync));

  // Read side
  always_ff @(posedge rd_clk) begin
    if (rd_reset) begin
      read_q      <= '0;
      read_gray_q <= '0;
    end else if (rd_en) begin
      read_q      <= read_q + 1'b1;
      read_gray_q <= to_gray(read_q + 1'b1);
    end
  end

  link_sync #(.WIDTH(AW + 1), .STAGES(STAGES)) u_publish_sync (
    .clk      (rd_clk),
    .async_in (publish_gray_q),
    .sync_out (publish_gray_sync)
  );

  assign rd_count = rd_reset ? '0 : from_gray(publish_gray_sync) - read_q;
  assign rd_data  = mem[read_q[AW-1:0]];

endmodule
