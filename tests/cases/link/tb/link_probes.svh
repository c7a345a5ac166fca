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
