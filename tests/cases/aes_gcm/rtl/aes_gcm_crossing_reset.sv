// Crossing reset handshake

module aes_gcm_crossing_reset (
  input  logic clk_lead,
  input  logic clk_follow,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic lead_reset,
  output logic follow_reset
);

  typedef enum logic [1:0] {RUN, CLOSE, RESET, DRAIN} state_t;

  state_t state_q;
  logic   port_reset;
  logic   request_q;
  logic   acknowledge_sync;
  logic   lead_reset_q;
  logic   request_sync;
  logic   acknowledge_q;
  logic   follow_reset_q;

  // Catch the port on the leading side
  aes_gcm_reset_sync u_port_sync (
    .clk        (clk_lead),
    .reset_in_n (reset_in_n),
    .test_mode  (1'b0),
    .reset_out  (port_reset)
  );

  aes_gcm_sync u_acknowledge_sync (
    .clk      (clk_lead),
    .async_in (acknowledge_q),
    .sync_out (acknowledge_sync)
  );

  // Request, wait for the acknowledge, withdraw, wait for it to fall
  // A request is raised only while the acknowledge reads low. A port caught
  // while the last acknowledge is still high waits in CLOSE for it to fall,
  // because that stale acknowledge would otherwise end the new request early.
  always_ff @(posedge clk_lead) begin
    if (port_reset) begin
      lead_reset_q <= 1'b1;
      case (state_q)
        CLOSE, DRAIN:
          if (acknowledge_sync) begin
            state_q   <= CLOSE;
            request_q <= 1'b0;
          end else begin
            state_q   <= RESET;
            request_q <= 1'b1;
          end
        default: begin
          state_q   <= RESET;
          request_q <= 1'b1;
        end
      endcase
    end else begin
      case (state_q)
        CLOSE:
          if (!acknowledge_sync) begin
            state_q   <= RESET;
            request_q <= 1'b1;
          end
        RESET:
          if (acknowledge_sync) begin
            state_q   <= DRAIN;
            request_q <= 1'b0;
          end
        DRAIN:
          if (!acknowledge_sync) begin
            state_q      <= RUN;
            lead_reset_q <= 1'b0;
          end
        default: ;
      endcase
    end
  end

  // Follow the request on the other side
  aes_gcm_sync u_request_sync (
    .clk      (clk_follow),
    .async_in (request_q),
    .sync_out (request_sync)
  );

  always_ff @(posedge clk_follow) begin
    acknowledge_q  <= request_sync;
    follow_reset_q <= request_sync || acknowledge_q;
  end

  // Scan shifting needs the port reset on both sides
  assign lead_reset   = test_mode ? !reset_in_n : lead_reset_q;
  assign follow_reset = test_mode ? !reset_in_n : follow_reset_q;

endmodule
