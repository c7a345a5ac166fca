// Receive lane capture and deskew

module link_deskew #(
  parameter int LANES  = 16,
  parameter int DEPTH  = 8,
  parameter int COUNT_W = 16
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic [LANES*8-1:0]        rx_symbol,
  input  logic [LANES-1:0]          rx_control,

  output logic                      beat_valid,
  output logic [LANES*8-1:0]        beat_data,
  output logic [LANES-1:0]          beat_control,
  output logic                      locked,
  output logic                      lock_lost,
  output logic [LANES*COUNT_W-1:0]  lane_errors
);

  localparam int TW = $clog2(DEPTH);

  localparam logic [7:0] SYM_COM = 8'hBC;
  localparam logic [7:0] SYM_STP = 8'hFB;
  localparam logic [7:0] SYM_SDP = 8'h5C;
  localparam logic [7:0] SYM_IDL = 8'h7C;
  localparam logic [7:0] SYM_SKP = 8'h1C;

  logic [8:0]         fall_q   [LANES];
  logic [8:0]         rise_q   [LANES];
  logic [8:0]         line_q   [LANES][DEPTH];
  logic [8:0]         tap_out  [LANES];
  logic [TW-1:0]      tap_q    [LANES];
  logic [TW:0]        age_q    [LANES];
  logic [LANES-1:0]   seen_q;
  logic [LANES-1:0]   input_com;
  logic [LANES-1:0]   output_com;
  logic [LANES-1:0]   output_skp;
  logic [LANES-1:0]   bad_symbol;
  logic [LANES-1:0]   lane_fault;
  logic               locked_q;
  logic               all_seen;
  logic               too_old;
  logic               misaligned;
  logic [COUNT_W-1:0] error_count_q [LANES];

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    // Capture mid-eye on the falling edge
    // The lanes are launched on the rising edge of clk_rx, so the falling
    // edge samples them in the middle of the bit period.
    always_ff @(negedge clk) begin
      fall_q[i] <= {rx_control[i], rx_symbol[i*8 +: 8]};
    end

    // Retime to the rising edge
    always_ff @(posedge clk) begin
      rise_q[i] <= fall_q[i];
    end

    // Delay line
    always_ff @(posedge clk) begin
      line_q[i][0] <= rise_q[i];
      for (int k = 1; k < DEPTH; k++)
        line_q[i][k] <= line_q[i][k-1];
    end

    assign tap_out[i]    = line_q[i][tap_q[i]];
    assign input_com[i]  = line_q[i][0] == {1'b1, SYM_COM};
    assign output_com[i] = tap_out[i] == {1'b1, SYM_COM};
    assign output_skp[i] = tap_out[i] == {1'b1, SYM_SKP};
    assign bad_symbol[i] = locked_q && tap_out[i][8]
                        && tap_out[i][7:0] != SYM_COM && tap_out[i][7:0] != SYM_STP
                        && tap_out[i][7:0] != SYM_SDP && tap_out[i][7:0] != SYM_IDL
                        && tap_out[i][7:0] != SYM_SKP;
    assign lane_fault[i] = bad_symbol[i] || (misaligned && !output_com[i]);

    // Search for the alignment beat on every lane
    always_ff @(posedge clk) begin
      if (reset || locked_q || too_old || all_seen) begin
        seen_q[i] <= 1'b0;
        age_q[i]  <= '0;
      end else if (!seen_q[i] && input_com[i]) begin
        seen_q[i] <= 1'b1;
        age_q[i]  <= 1;
      end else if (seen_q[i]) begin
        age_q[i]  <= age_q[i] + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (reset)
        tap_q[i] <= '0;
      else if (!locked_q && all_seen)
        tap_q[i] <= seen_q[i] ? TW'(age_q[i]) : '0;
    end

    // Count symbol and alignment faults
    always_ff @(posedge clk) begin
      if (reset)
        error_count_q[i] <= '0;
      else if (lane_fault[i] && error_count_q[i] != '1)
        error_count_q[i] <= error_count_q[i] + 1'b1;
    end

    assign lane_errors[i*COUNT_W +: COUNT_W] = error_count_q[i];
    assign beat_data[i*8 +: 8] = tap_out[i][7:0];
    assign beat_control[i]     = tap_out[i][8];
  end

  assign all_seen = &(seen_q | input_com);

  always_comb begin
    too_old = 1'b0;
    for (int i = 0; i < LANES; i++)
      if (seen_q[i] && 32'(age_q[i]) >= DEPTH)
        too_old = 1'b1;
  end

  // An alignment beat must reach every lane output together
  assign misaligned = locked_q && |output_com && !(&output_com);

  always_ff @(posedge clk) begin
    if (reset || misaligned)
      locked_q <= 1'b0;
    else if (all_seen && !too_old)
      locked_q <= 1'b1;
  end

  assign locked     = locked_q;
  assign lock_lost  = misaligned;
  assign beat_valid = locked_q && !misaligned && !(&output_skp);

endmodule
