// Parallel CRC step

module link_crc #(
  parameter int                CRC_W  = 32,
  parameter logic [CRC_W-1:0]  POLY   = 32'h04C1_1DB7,
  parameter int                DATA_W = 128
) (
  input  logic [CRC_W-1:0]  crc_in,
  input  logic [DATA_W-1:0] data,
  output logic [CRC_W-1:0]  crc_out
);

  // Shift the data in most significant bit first
  always_comb begin
    logic [CRC_W-1:0] state;
    logic             feedback;
    state = crc_in;
    for (int i = DATA_W - 1; i >= 0; i--) begin
      feedback = state[CRC_W-1] ^ data[i];
      state    = {state[CRC_W-2:0], 1'b0} ^ (feedback ? POLY : '0);
    end
    crc_out = state;
  end

endmodule
