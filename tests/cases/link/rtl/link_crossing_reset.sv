// Crossing reset handshake

module link_crossing_reset (
  input  logic clk_lead,
  input  logic clk_follow,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic lead_reset,
  output logic follow_hold,
  output logic follow_reset
);

  logic lead_port_n;
  logic lead_port;
  logic acknowledge_sync;
  logic lead_reset_q;
  logic request_q;
  logic again_q;
  logic follow_port_n;
  logic follow_port;
  logic follow_port_q;
  logic request_sync;
  logic lead_reset_sync;
  logic acknowledge_q;
  logic waiting_q;
  logic follow_hold_q;
  logic follow_reset_q;

  // Catch the port on the leading side
  link_reset_sync u_lead_port_sync (
    .clk         (clk_lead),
    .reset_in_n  (reset_in_n),
    .test_mode   (1'b0),
    .reset_out_n (lead_port_n)
  );

  assign lead_port = !lead_port_n;

  link_sync u_acknowledge_sync (
    .clk      (clk_lead),
    .async_in (acknowledge_q),
    .sync_out (acknowledge_sync)
  );

  // Reset, request, withdraw once acknowledged, release once it falls
  // A port caught while the last acknowledge is still high waits for it to
  // fall before a new request, because that stale acknowledge would end the
  // new request before the following side had seen it.
  always_ff @(posedge clk_lead) begin
    if (lead_port && !request_q && acknowledge_sync) begin
      lead_reset_q <= 1'b1;
      again_q      <= 1'b1;
    end else if (lead_port) begin
      lead_reset_q <= 1'b1;
      request_q    <= 1'b1;
      again_q      <= 1'b0;
    end else if (request_q) begin
      lead_reset_q <= 1'b1;
      if (acknowledge_sync)
        request_q <= 1'b0;
    end else if (lead_reset_q && !acknowledge_sync) begin
      lead_reset_q <= again_q;
      request_q    <= again_q;
      again_q      <= 1'b0;
    end
  end

  // Follow the request on the other side
  link_sync u_request_sync (
    .clk      (clk_follow),
    .async_in (request_q),
    .sync_out (request_sync)
  );

  // Hold the following side's logic from its own view of the port
  // Its crossing pointers wait for the request, because the leading side may
  // still be running on them, but nothing may be written or read meanwhile.
  link_reset_sync u_follow_port_sync (
    .clk         (clk_follow),
    .reset_in_n  (reset_in_n),
    .test_mode   (1'b0),
    .reset_out_n (follow_port_n)
  );

  assign follow_port = !follow_port_n;

  link_sync u_lead_reset_sync (
    .clk      (clk_follow),
    .async_in (lead_reset_q),
    .sync_out (lead_reset_sync)
  );

  // Hold until the leading side is seen out of reset
  // The leading side stays in reset through every pulse that it catches,
  // including one that comes while its last request is still being withdrawn.
  // The request alone is not enough, because a pulse seen here while that
  // request is still high leaves no trace on this side.
  always_ff @(posedge clk_follow) begin
    follow_port_q <= follow_port;
    if (request_sync)
      waiting_q <= 1'b0;
    else if (follow_port && !follow_port_q)
      waiting_q <= 1'b1;
    acknowledge_q  <= request_sync;
    follow_reset_q <= request_sync || acknowledge_q;
    follow_hold_q  <= follow_port || waiting_q || request_sync || acknowledge_q
                      || lead_reset_sync;
  end

  // Scan shifting needs the port reset on both sides
  assign lead_reset   = test_mode ? !reset_in_n : lead_reset_q;
  assign follow_hold  = test_mode ? !reset_in_n : follow_hold_q;
  assign follow_reset = test_mode ? !reset_in_n : follow_reset_q;

endmodule
