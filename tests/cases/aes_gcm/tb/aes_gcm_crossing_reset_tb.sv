// Crossing reset unit testbench

`timescale 1ns/1ps

module aes_gcm_crossing_reset_tb #(
  parameter bit TWO_SYNCS = 0
);

  localparam int MAX_OFFERS = 1 << 16;

  // Clocks
  // Each round draws new periods, so the phase between the clocks drifts.
  real  lead_period = 2.0;
  real  follow_period = 5.0;
  logic clk_lead = 1'b0;
  logic clk_follow = 1'b0;
  always #(lead_period / 2) clk_lead = !clk_lead;
  always #(follow_period / 2) clk_follow = !clk_follow;

  logic rst_n = 1'b0;
  logic key_rst_n = 1'b0;
  logic lead_reset, follow_reset;

  if (TWO_SYNCS) begin : g_two_syncs
    crossing_reset_two_syncs dut (
      .clk_lead     (clk_lead),
      .clk_follow   (clk_follow),
      .reset_in_n   (rst_n && key_rst_n),
      .test_mode    (1'b0),
      .lead_reset   (lead_reset),
      .follow_reset (follow_reset)
    );
  end else begin : g_handshake
    aes_gcm_crossing_reset dut (
      .clk_lead     (clk_lead),
      .clk_follow   (clk_follow),
      .reset_in_n   (rst_n && key_rst_n),
      .test_mode    (1'b0),
      .lead_reset   (lead_reset),
      .follow_reset (follow_reset)
    );
  end

  // Bench state
  int  seed = 1;
  int  rounds = 1000;
  int  errors = 0;
  bit  started = 0;
  bit  commit_go = 0;
  bit  take_go = 0;
  int  offers = 0, takes = 0, pulses = 0, lead_resets = 0, follow_resets = 0;
  real shortest_pulse = 1.0e9;
  real lowest_ratio = 1.0e9, highest_ratio = 0.0;
  real port_fall = 0.0;
  real lead_rise = 0.0, follow_rise = 0.0;
  real lead_cleared = 0.0, follow_cleared = 0.0;
  real offer_time [MAX_OFFERS];
  bit  offer_taken [MAX_OFFERS];

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= 10) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endtask

  function automatic real uniform(real low, real high);
    return low + (high - low) * ($urandom % 1000001) / 1.0e6;
  endfunction

  function automatic real slow_period();
    return lead_period > follow_period ? lead_period : follow_period;
  endfunction

  // Offer side, as the key port does it
  // Every toggle carries a new serial in offer_q, which the take side reads as
  // the core reads the key register.
  logic request_q = 1'b0, sent_q = 1'b0, loaded_q = 1'b0;
  logic acknowledge_q = 1'b0;
  logic [1:0] acknowledge_stage_q = '0;
  int   offer_q = 0;
  logic pending, offer_ready;

  assign pending     = request_q != acknowledge_stage_q[1];
  assign offer_ready = !follow_reset && !pending && (sent_q || !loaded_q);

  always @(posedge clk_follow) begin
    acknowledge_stage_q <= {acknowledge_stage_q[0], acknowledge_q};
    if (follow_reset) begin
      request_q <= 1'b0;
      sent_q    <= 1'b0;
    end else if (offer_ready && commit_go) begin
      loaded_q <= 1'b1;
      sent_q   <= 1'b0;
    end else if (loaded_q && !sent_q && !pending) begin
      // An offer that a reset of either side withdrew need not be taken
      if (started && offers > 0 && !offer_taken[offer_q % MAX_OFFERS]
          && offer_time[offer_q % MAX_OFFERS] > follow_rise && offer_time[offer_q % MAX_OFFERS] > lead_rise)
        fail($sformatf("offer %0d was never taken, yet its acknowledge came back", offer_q));
      offers++;
      offer_time[offers % MAX_OFFERS]  = $realtime;
      offer_taken[offers % MAX_OFFERS] = 0;
      offer_q   <= offers;
      request_q <= !request_q;
      sent_q    <= 1'b1;
    end
    commit_go <= ($urandom % 4) == 0;
  end

  // Take side, as the core does it
  logic [1:0] request_stage_q = '0;
  logic take;

  assign take = !lead_reset && request_stage_q[1] != acknowledge_q && take_go;

  always @(posedge clk_lead) begin
    request_stage_q <= {request_stage_q[0], request_q};
    if (lead_reset) begin
      acknowledge_q <= 1'b0;
    end else if (take) begin
      acknowledge_q <= !acknowledge_q;
      takes++;
      if (started) begin
        if (offer_taken[offer_q % MAX_OFFERS])
          fail($sformatf("offer %0d taken a second time", offer_q));
        else if (offer_time[offer_q % MAX_OFFERS] <= lead_rise || offer_time[offer_q % MAX_OFFERS] <= follow_rise)
          fail($sformatf("offer %0d from %0.3f ns taken after a reset at %0.3f ns", offer_q,
                         offer_time[offer_q % MAX_OFFERS], lead_rise > follow_rise ? lead_rise : follow_rise));
      end
      offer_taken[offer_q % MAX_OFFERS] = 1;
    end
    take_go <= $urandom % 2;
  end

  // Watch the resets
  always @(negedge (rst_n && key_rst_n)) port_fall = $realtime;

  always @(posedge lead_reset) begin
    lead_rise = $realtime;
    lead_resets++;
  end

  always @(posedge follow_reset) begin
    follow_rise = $realtime;
    follow_resets++;
  end

  always @(posedge clk_lead)
    if (lead_reset === 1'b1)
      lead_cleared = $realtime;

  always @(posedge clk_follow)
    if (follow_reset === 1'b1)
      follow_cleared = $realtime;

  // Drive one reset pulse on either port or both
  task automatic pulse();
    real width;
    int  port;
    case ($urandom % 4)
      0:       width = uniform(0.05, 0.5);
      1:       width = uniform(0.05, slow_period());
      2:       width = uniform(slow_period(), 4 * slow_period());
      default: width = uniform(4 * slow_period(), 20 * slow_period());
    endcase
    if (width < shortest_pulse)
      shortest_pulse = width;
    port = $urandom % 3;
    if (port != 1)
      rst_n = 1'b0;
    if (port != 0)
      key_rst_n = 1'b0;
    #(width);
    rst_n     = 1'b1;
    key_rst_n = 1'b1;
    pulses++;
  endtask

  // Wait for the hand-over to settle after the last pulse
  // Both sides must have been reset after the last port fall, be out of reset
  // and have handed over the offer that follows.
  task automatic settle(int round);
    real limit;
    limit = $realtime + 60 * slow_period();
    while ($realtime < limit && !(lead_cleared >= port_fall && follow_cleared >= port_fall
                                  && lead_reset === 1'b0 && follow_reset === 1'b0 && loaded_q && sent_q
                                  && !pending && request_stage_q[1] == acknowledge_q
                                  && offer_taken[offer_q % MAX_OFFERS]))
      #(lead_period / 4);
    if ($realtime >= limit) begin
      fail($sformatf("round %0d: not settled %0.1f ns after the last pulse (port fall at %0.3f ns, last reset edges %0.3f and %0.3f ns, lead_reset %b, follow_reset %b, request %b, acknowledge %b, offer %0d taken %b)",
                     round, 60 * slow_period(), port_fall, lead_cleared, follow_cleared, lead_reset,
                     follow_reset, request_q, acknowledge_q, offer_q, offer_taken[offer_q % MAX_OFFERS]));
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endtask

  initial begin
    real ratio;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    void'($urandom(seed));
    $display("crossing reset bench, %s, seed %0d, %0d rounds", TWO_SYNCS ? "two synchronizers" : "handshake",
             seed, rounds);

    // Leave the first reset and offer once
    #(100.0);
    rst_n     = 1'b1;
    key_rst_n = 1'b1;
    started   = 1;
    settle(0);

    for (int round = 1; round <= rounds; round++) begin
      // Draw the clocks, from 1:8 to 8:1
      lead_period   = uniform(1.0, 4.0);
      ratio         = 2.0 ** uniform(-3.0, 3.0);
      follow_period = lead_period * ratio;
      if (ratio < lowest_ratio)
        lowest_ratio = ratio;
      if (ratio > highest_ratio)
        highest_ratio = ratio;

      // Run, then start the burst at a random time or just after an offer
      #(uniform(0.0, 10 * slow_period()));
      if ($urandom % 2) begin
        @(request_q);
        #(uniform(0.05, 2 * slow_period()));
      end

      // Send one to four pulses, back to back or spaced
      repeat (1 + $urandom % 4) begin
        pulse();
        case ($urandom % 3)
          0:       #(uniform(0.001, 0.1));
          1:       #(uniform(0.1, 2 * slow_period()));
          default: #(uniform(2 * slow_period(), 30 * slow_period()));
        endcase
      end
      settle(round);
      if (round % 50 == 0)
        $display("round %0d: %0d pulses, %0d offers, %0d takes", round, pulses, offers, takes);
    end

    $display("%0d rounds, %0d pulses (shortest %0.3f ns), %0d lead and %0d follow resets, %0d offers, %0d takes, ratios %0.3f to %0.3f",
             rounds, pulses, shortest_pulse, lead_resets, follow_resets, offers, takes, lowest_ratio, highest_ratio);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule

// Two independent reset synchronizers fed by the same port, the scheme that
// the handshake replaces. They assert at once and release after two edges of
// their own clocks.
module crossing_reset_two_syncs (
  input  logic clk_lead,
  input  logic clk_follow,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic lead_reset,
  output logic follow_reset
);

  logic [1:0] lead_q, follow_q;

  always_ff @(posedge clk_lead or negedge reset_in_n) begin
    if (!reset_in_n)
      lead_q <= '0;
    else
      lead_q <= {lead_q[0], 1'b1};
  end

  always_ff @(posedge clk_follow or negedge reset_in_n) begin
    if (!reset_in_n)
      follow_q <= '0;
    else
      follow_q <= {follow_q[0], 1'b1};
  end

  assign lead_reset   = test_mode ? !reset_in_n : !lead_q[1];
  assign follow_reset = test_mode ? !reset_in_n : !follow_q[1];

endmodule
