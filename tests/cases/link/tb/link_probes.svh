// Link smoke bench: probes inside the design

  function automatic logic [63:0] replay_group();
    return 64'({dut.u_tx.u_replay.next_d, dut.u_tx.u_replay.send_d,
                dut.u_tx.u_replay.sram_write, dut.u_tx.u_replay.sram_address});
  endfunction

  function automatic logic [2:0] drain_group();
    return {dut.u_rx.issue_descriptor, dut.u_rx.issue_beat, dut.u_rx.drain_write};
  endfunction

  always @(posedge clk_tx) begin
    tx_edge_time = $realtime;
    #0.001;
    replay_group_edge = replay_group();
  end

  always @(posedge clk_rx) begin
    rx_edge_time = $realtime;
    #0.001;
    drain_group_edge = drain_group();
  end

  always @(dut.u_tx.u_replay.next_d or dut.u_tx.u_replay.send_d or dut.u_tx.u_replay.sram_write
           or dut.u_tx.u_replay.sram_address) begin
    if (edge_check && $realtime != tx_edge_time) begin
      #0.001;
      if (replay_group() !== replay_group_edge)
        fail($sformatf("replay next_d, send_d, sram_write, sram_address went from %h to %h %0.3f ns after a clk_tx edge",
                       replay_group_edge, replay_group(), $realtime - tx_edge_time));
    end
  end

  always @(dut.u_rx.issue_descriptor or dut.u_rx.issue_beat or dut.u_rx.drain_write) begin
    if (edge_check && $realtime != rx_edge_time) begin
      #0.001;
      if (drain_group() !== drain_group_edge)
        fail($sformatf("drain issue_descriptor, issue_beat, drain_write went from %b to %b %0.3f ns after a clk_rx edge",
                       drain_group_edge, drain_group(), $realtime - rx_edge_time));
    end
  end

  // Replay pointers in window order, A <= N <= F and F - A <= W, once the
  // replay state is out of reset; and transmit FIFO resets that find a copy
  // begun before the last restart of the replay state still under way
  // Each time the pointers leave that order counts as one error.
  bit pointer_check = 1'b0;
  bit pointers_bad = 1'b0;
  bit copy_stale = 1'b0;
  int stale_copy_resets = 0;

  always @(posedge clk_tx) begin
    logic [SEQ_W-1:0] held;
    logic [SEQ_W-1:0] sent;
    bit bad;
    held = dut.u_tx.u_replay.next_q - dut.u_tx.u_replay.acked_q;
    sent = dut.u_tx.u_replay.send_q - dut.u_tx.u_replay.acked_q;
    bad  = pointer_check && !dut.u_tx.u_replay.reset && (sent > held || int'(held) > WINDOW);
    if (bad && !pointers_bad)
      fail($sformatf("replay pointers out of order: acked %0d, send %0d, next %0d",
                     dut.u_tx.u_replay.acked_q, dut.u_tx.u_replay.send_q, dut.u_tx.u_replay.next_q));
    pointers_bad = bad;
    if (dut.u_tx.u_replay.fifo_reset && dut.u_tx.u_replay.copy_q && copy_stale
        && !dut.u_tx.u_replay.reset)
      stale_copy_resets++;
    if (dut.u_tx.u_replay.fifo_reset || dut.u_tx.u_replay.start_new)
      copy_stale = 1'b0;
    else if (dut.u_tx.u_replay.reset && dut.u_tx.u_replay.copy_q)
      copy_stale = 1'b1;
  end
