// SRAM array

module link_sram #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 256
) (
  input  logic                     clk,
  input  logic                     enable,
  input  logic                     write,
  input  logic [$clog2(DEPTH)-1:0] address,
  input  logic [WIDTH-1:0]         write_data,
  output logic [WIDTH-1:0]         read_data
);

  localparam int MACRO_W = 32;
  localparam int MACRO_D = 256;
  localparam int COLUMNS = (WIDTH + MACRO_W - 1) / MACRO_W;
  localparam int ROWS    = DEPTH / MACRO_D;
  localparam int ROW_W   = ROWS > 1 ? $clog2(ROWS) : 1;

  logic [COLUMNS*MACRO_W-1:0] padded_data;
  logic [ROWS*COLUMNS*MACRO_W-1:0] row_data;
  logic [ROW_W-1:0]           row;
  logic [ROW_W-1:0]           read_row_q;
  logic [ROWS-1:0]            row_enable;

  always_comb begin
    padded_data = '0;
    padded_data[WIDTH-1:0] = write_data;
  end

  assign row_enable = ROWS'(enable) << row;

  // Macros in rows of COLUMNS
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    for (genvar c = 0; c < COLUMNS; c++) begin : g_column
      localparam int INDEX = r * COLUMNS + c;

      fakeram7_256x32 u_macro (
        .clk     (clk),
        .ce_in   (row_enable[r]),
        .we_in   (write),
        .addr_in (address[7:0]),
        .wd_in   (padded_data[c*MACRO_W +: MACRO_W]),
        .rd_out  (row_data[INDEX*MACRO_W +: MACRO_W])
      );
    end
  end

  // Select the row that was read
  if (ROWS > 1) begin : g_rows
    assign row = address[$clog2(DEPTH)-1 -: ROW_W];

    always_ff @(posedge clk) begin
      if (enable && !write)
        read_row_q <= row;
    end

    assign read_data = row_data[read_row_q*COLUMNS*MACRO_W +: WIDTH];
  end else begin : g_single
    assign row        = '0;
    assign read_row_q = '0;
    assign read_data  = row_data[WIDTH-1:0];
  end

endmodule
