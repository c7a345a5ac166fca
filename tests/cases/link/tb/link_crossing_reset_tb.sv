// Crossing reset testbench

`timescale 1ps/1ps

module link_crossing_reset_tb #(
  parameter int INDEPENDENT = 0
);

  localparam int DEPTH  = 8;
  localparam int AW     = $clog2(DEPTH);
  localparam int ROUNDS = 12;
  localparam int PULSES = 30;

  int seed = 1;
  int errors = 0;

  function automatic int random_below(input int limit);
    return ($random(seed) & 32'h7fff_ffff) % limit;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("%0t ps: ERROR %s", $time, message);
  endtask

  // Clocks, periods set for each round
  int  write_period = 1000;
  int  read_period  = 1000;
  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;

  always #(write_period / 2) wr_clk = !wr_clk;
  always #(read_period / 2)  rd_clk = !rd_clk;

  // Design under test
  logic reset_in_n = 1'b0;
  logic read_reset, write_hold, write_reset;

  if (INDEPENDENT) begin : g_independent
    logic read_reset_n, write_reset_n;

    link_reset_sync u_read_reset  (.clk(rd_clk), .reset_in_n(reset_in_n), .test_mode(1'b0), .reset_out_n(read_reset_n));
    link_reset_sync u_write_reset (.clk(wr_clk), .reset_in_n(reset_in_n), .test_mode(1'b0), .reset_out_n(write_reset_n));

    assign read_reset  = !read_reset_n;
    assign write_hold  = !write_reset_n;
    assign write_reset = !write_reset_n;
  end else begin : g_handshake
    link_crossing_reset u_reset (
      .clk_lead     (rd_clk),
      .clk_follow   (wr_clk),
      .reset_in_n   (reset_in_n),
      .test_mode    (1'b0),
      .lead_reset   (read_reset),
      .follow_hold  (write_hold),
      .follow_reset (write_reset)
    );
  end

  logic          wr_en = 1'b0;
  logic [AW-1:0] wr_slot = '0;
  logic [31:0]   wr_data = '0;
  logic          commit_en = 1'b0;
  logic [AW:0]   commit_count = '0;
  logic [AW:0]   wr_free;
  logic          rd_en = 1'b0;
  logic [31:0]   rd_data;
  logic [AW:0]   rd_count;

  link_async_fifo #(.WIDTH(32), .DEPTH(DEPTH)) u_fifo (
    .wr_clk       (wr_clk),
    .wr_reset     (write_reset),
    .wr_en        (wr_en),
    .wr_slot      (wr_slot),
    .wr_data      (wr_data),
    .commit_en    (commit_en),
    .commit_count (commit_count),
    .wr_free      (wr_free),
    .rd_clk       (rd_clk),
    .rd_reset     (read_reset),
    .rd_en        (rd_en),
    .rd_data      (rd_data),
    .rd_count     (rd_count)
  );

  // Reference: entries committed since the write side was last cleared
  int  committed [$];
  int  committed_fall [$];
  int  committed_edge [$];
  int  burst [$];
  real last_fall = -1.0;
  real last_write_clear = -1.0;
  real last_read_reset = -1.0;
  real pending_falls [$];
  bit  blocked = 1'b0;
  int  reads = 0;
  int  writes = 0;
  int  write_percent = 50;
  int  read_percent = 50;

  int  falls = 0;
  int  write_edges = 0;

  always @(negedge reset_in_n) begin
    falls++;
    write_edges = 0;
    last_fall = $realtime;
    pending_falls.push_back($realtime);
  end

  // Writer: bursts of one to four slots, committed with the last
  int  burst_size = 0;
  int  next_value = 1;

  // An edge at the same instant as a port fall may see the port either way,
  // so it is not counted
  always @(posedge wr_clk) begin
    if ($realtime > last_fall)
      write_edges++;

    // Check the entries that a clear drops
    // A port fall takes up to three write edges to hold the writer, so an
    // entry committed at a later edge since the latest fall must survive.
    if (write_reset) begin
      foreach (committed[i])
        if (committed_fall[i] == falls && committed_edge[i] > 3)
          fail($sformatf("entry %0d committed at write edge %0d after the latest port fall was cleared",
                         committed[i], committed_edge[i]));
      committed.delete();
      committed_fall.delete();
      committed_edge.delete();
      last_write_clear = $realtime;
      blocked = 1'b0;
    end
    if (write_hold) begin
      burst.delete();
      burst_size = 0;
    end else if (wr_en) begin
      burst.push_back(wr_data);
      if (commit_en) begin
        foreach (burst[i]) begin
          committed.push_back(burst[i]);
          committed_fall.push_back(falls);
          committed_edge.push_back(write_edges);
        end
        writes += burst.size();
        if (committed.size() > DEPTH)
          fail($sformatf("overflow: %0d entries held in a FIFO of %0d", committed.size(), DEPTH));
        burst.delete();
        burst_size = 0;
      end
    end
  end

  always @(negedge wr_clk) begin
    int size;
    wr_en     <= 1'b0;
    commit_en <= 1'b0;
    if (!write_hold && burst_size == 0 && random_below(100) < write_percent) begin
      size = 1 + random_below(4);
      if (wr_free >= size)
        burst_size = size;
    end
    if (!write_hold && burst_size != 0) begin
      wr_en        <= 1'b1;
      wr_slot      <= AW'(burst.size());
      wr_data      <= next_value;
      commit_en    <= burst.size() == burst_size - 1;
      commit_count <= (AW+1)'(burst_size);
      next_value++;
    end
  end

  // Reader: checks every entry against the reference
  always @(posedge rd_clk) begin
    int position;
    if (read_reset) begin
      last_read_reset = $realtime;
      // The leading side catches a port within three of its edges
      if (last_fall > last_write_clear && $realtime - last_fall > 4.0 * read_period)
        blocked = 1'b1;
    end else if (rd_en) begin
      reads++;
      position = -1;
      foreach (committed[i])
        if (position < 0 && committed[i] == rd_data)
          position = i;
      if (blocked)
        fail($sformatf("read %0d after a reset, before the write side was cleared", rd_data));
      if (position < 0) begin
        fail($sformatf("read %0d, which was flushed, read before or never written", rd_data));
      end else begin
        if (position > 0)
          fail($sformatf("read %0d, so %0d entries before it were lost", rd_data, position));
        repeat (position + 1) begin
          void'(committed.pop_front());
          void'(committed_fall.pop_front());
          void'(committed_edge.pop_front());
        end
      end
    end

    // Every port pulse clears both sides
    while (pending_falls.size() > 0
           && $realtime - pending_falls[0] > 40.0 * (write_period + read_period)) begin
      if (last_write_clear < pending_falls[0] || last_read_reset < pending_falls[0])
        fail($sformatf("port pulse at %0t ps did not reset both sides", longint'(pending_falls[0])));
      void'(pending_falls.pop_front());
    end
  end

  always @(negedge rd_clk)
    rd_en <= !read_reset && rd_count != 0 && random_below(100) < read_percent;

  // Stimulus
  task automatic wait_slow_cycles(input int cycles);
    #(cycles * (write_period > read_period ? write_period : read_period));
  endtask

  task automatic pulse();
    int kind;
    int slow;
    slow = write_period > read_period ? write_period : read_period;
    kind = random_below(10);
    reset_in_n = 1'b0;
    if (kind < 3)
      #(50 + random_below(450));
    else if (kind < 6)
      #(slow / 4 + random_below(2 * slow));
    else
      #(slow * (2 + random_below(30)));
    reset_in_n = 1'b1;
  endtask

  // Pulse twice, the second often while the first is still being answered
  task automatic pulse_pair();
    int slow;
    slow = write_period > read_period ? write_period : read_period;
    reset_in_n = 1'b0;
    #(50 + random_below(450));
    reset_in_n = 1'b1;
    #(50 + random_below(15 * slow));
    reset_in_n = 1'b0;
    #(50 + random_below(450));
    reset_in_n = 1'b1;
  endtask

  initial begin
    real ratio;
    void'($value$plusargs("seed=%d", seed));
    $display("crossing reset bench: %s scheme, seed %0d",
             INDEPENDENT ? "independent synchronizers" : "handshake", seed);
    for (int round = 1; round <= ROUNDS; round++) begin
      int reads_before;
      int falls_before;
      reads_before = reads;
      falls_before = falls;
      ratio         = 2.0 ** (random_below(6001) / 1000.0 - 3.0);
      read_period   = 2 * (200 + random_below(1800));
      write_period  = 2 * int'(read_period * ratio / 2.0);

      // Start at the transmit FIFO's periods, where a pair of short pulses
      // is most likely to meet a request being withdrawn
      if (round == 1) begin
        read_period  = 2800;
        write_period = 1700;
      end
      write_percent = 20 + random_below(81);
      read_percent  = 20 + random_below(81);
      pulse();
      for (int n = 0; n < PULSES; n++) begin
        case (random_below(4))
          0:       #(50 + random_below(read_period < write_period ? read_period : write_period));
          1:       #(50 + random_below(12 * (read_period + write_period)));
          default: wait_slow_cycles(1 + random_below(60));
        endcase
        if (random_below(3) == 0)
          pulse_pair();
        else
          pulse();
      end

      // Let the FIFO drain, then nothing may be left
      wait_slow_cycles(20);
      write_percent = 0;
      wait_slow_cycles(100);
      if (committed.size() != 0)
        fail($sformatf("%0d committed entries were never read", committed.size()));
      if (read_reset || write_hold || write_reset)
        fail("a side is still in reset or held after the port has long been released");
      if (rd_count != 0 || wr_free != DEPTH)
        fail($sformatf("FIFO not empty when idle: %0d to read, %0d free", rd_count, wr_free));
      $display("round %0d: write clock %0d ps, read clock %0d ps, %0d resets, %0d entries read",
               round, write_period, read_period, falls - falls_before, reads - reads_before);
    end
    $display("%0d entries written, %0d read", writes, reads);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #2_000_000_000;
    fail("watchdog");
    $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
