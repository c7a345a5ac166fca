// Transmit issue stage

module link_issue #(
  parameter int LANES       = 16,
  parameter int MAX_BEATS   = 16,
  parameter int DEPTH       = 32,
  parameter int QUEUE_DEPTH = 4
) (
  input  logic                          clk,
  input  logic                          reset,

  // crossing FIFO from the core
  output logic                          fifo_read,
  input  logic [LANES*8-1:0]            fifo_data,
  input  logic [$clog2(DEPTH):0]        fifo_count,

  // beats to the framer
  output logic                          beat_valid,
  output logic                          beat_header,
  output logic                          beat_last,
  output logic [LANES*8-1:0]            beat_data,
  input  logic [$clog2(QUEUE_DEPTH):0]  queue_count
);

  localparam int AW = $clog2(DEPTH);

  logic       streaming_q;
  logic [4:0] remain_q;
  logic       room;
  logic       whole_frame;

  assign room        = 32'(queue_count) < QUEUE_DEPTH;
  assign whole_frame = fifo_count != 0 && fifo_count > (AW+1)'(fifo_data[16:12]) + 1'b1;

  // Start a frame only once all of it has crossed
  always_comb begin
    fifo_read   = 1'b0;
    beat_valid  = 1'b0;
    beat_header = 1'b0;
    beat_last   = 1'b0;
    beat_data   = fifo_data;
    if (reset) begin
      fifo_read = 1'b0;
    end else if (!streaming_q) begin
      if (whole_frame && room) begin
        fifo_read   = 1'b1;
        beat_valid  = 1'b1;
        beat_header = 1'b1;
      end
    end else if (room && fifo_count != 0) begin
      fifo_read  = 1'b1;
      beat_valid = 1'b1;
      beat_last  = remain_q == 1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      streaming_q <= 1'b0;
      remain_q    <= '0;
    end else if (fifo_read) begin
      if (!streaming_q) begin
        streaming_q <= 1'b1;
        remain_q    <= fifo_data[16:12] + 1'b1;
      end else begin
        remain_q <= remain_q - 1'b1;
        if (remain_q == 1)
          streaming_q <= 1'b0;
      end
    end
  end

endmodule
