// Configuration port of a link clock domain

module link_cfg_port #(
  parameter int                SHADOW_W   = 41,
  parameter logic [SHADOW_W-1:0] SHADOW_RESET = '0,
  parameter int                SNAPSHOT_W = 256
) (
  input  logic                  clk,
  input  logic                  reset,

  input  logic [SHADOW_W-1:0]   shadow,
  input  logic                  broadcast_toggle,
  output logic                  broadcast_ack,
  output logic [SHADOW_W-1:0]   config_value,

  input  logic                  snapshot_toggle,
  output logic                  snapshot_ack,
  input  logic [SNAPSHOT_W-1:0] counts,
  output logic [SNAPSHOT_W-1:0] snapshot
);

  logic broadcast_sync;
  logic snapshot_sync;

  link_sync #(.WIDTH(2)) u_request_sync (
    .clk      (clk),
    .async_in ({broadcast_toggle, snapshot_toggle}),
    .sync_out ({broadcast_sync, snapshot_sync})
  );

  // Take the shadow when a new broadcast arrives
  always_ff @(posedge clk) begin
    if (reset) begin
      broadcast_ack <= 1'b0;
      config_value  <= SHADOW_RESET;
    end else if (broadcast_sync != broadcast_ack) begin
      broadcast_ack <= broadcast_sync;
      config_value  <= shadow;
    end
  end

  // Hold the counts for the core to copy
  // The acknowledge follows the toggle in reset too, because a reset value
  // would look like a new acknowledge to the core, which would then copy
  // the snapshot while the counters are cleared.
  always_ff @(posedge clk)
    snapshot_ack <= snapshot_sync;

  always_ff @(posedge clk) begin
    if (snapshot_sync != snapshot_ack)
      snapshot <= counts;
  end

endmodule
