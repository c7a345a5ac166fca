// AES-GCM engine testbench body

  localparam int  WORDS       = KEY_BITS / 32;
  localparam int  VECTOR_SIZE = 4096;
  localparam int  MAX_CYCLES  = 400000;

  // Clocks
  // The testbench reads the design's outputs and drives its inputs at falling
  // edges, where the outputs are stable. A read right after a rising edge
  // races with the design's own update at that edge, and Icarus and Verilator
  // order the two differently.
  logic clk = 1'b0;
  logic key_clk = 1'b0;
  real  key_period = KEY_PERIOD;
  always #(CORE_PERIOD / 2) clk = !clk;
  always #(key_period / 2) key_clk = !key_clk;

  logic                           rst_n = 1'b0;
  logic                           key_rst_n = 1'b0;
  logic                           in_valid = 1'b0;
  logic                           in_ready;
  logic [127:0]                   in_data = '0;
  logic                           out_valid;
  logic                           out_ready = 1'b1;
  logic [127:0]                   out_data;
  logic                           out_tag;
  logic                           keyed;
  logic                           key_valid = 1'b0;
  logic                           key_ready;
  logic [$clog2(WORDS)-1:0]       key_index = '0;
  logic [31:0]                    key_data = '0;
  logic                           key_last = 1'b0;
  logic [SCAN_CHAINS-1:0]         scan_out;

  // Vectors from make_vectors.py
  logic [127:0] vectors [0:VECTOR_SIZE-1];
  int           key_count, message_count, extra_count;

  function automatic int record(int message);
    return vectors[1 + 2 * key_count + message][31:0];
  endfunction

  function automatic int aad_blocks(int message);
    return (vectors[record(message)][31:16] + 15) / 16;
  endfunction

  function automatic int text_blocks(int message);
    return (vectors[record(message)][15:0] + 15) / 16;
  endfunction

  function automatic logic [127:0] expected_block(int message, int key, int beat);
    int start;
    start = record(message) + 1 + aad_blocks(message) + text_blocks(message);
    return vectors[start + key * (text_blocks(message) + 1) + beat];
  endfunction

  function automatic logic [31:0] key_word(int key, int word);
    logic [127:0] half;
    half = vectors[1 + 2 * key + word / 4];
    return half[127 - 32 * (word % 4) -: 32];
  endfunction

  // Bench state
  string test_name;
  int    seed = 1;
  int    random_state;
  int    errors = 0;
  int    cycles = 0;
  bit    stall_in = 0, stall_out = 0, stall_key = 0;
  bit    traffic_go = 0, driver_done = 0;
  int    driver_next = 0;
  int    core_key = -1;
  int    committed_key = -1;
  int    expected_message[$];
  int    expected_key[$];
  int    beat = 0;
  int    checked = 0, lost = 0;
  int    checked_with[4] = '{0, 0, 0, 0};
  int    commits_in_flight = 0;
  int    keyed_falls = 0;
  int    first_access_checks = 0;
  bit    after_core_reset = 0;
  bit    keyed_before = 0;
  bit    own_driver = 0;
  int    messages_sent = 0;
  int    failed_rounds = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0t ns: %s", $time, message);
  endtask

  // Drive the reset ports
  // Each fall time is set in the same step as the drive, so that a monitor
  // running at the same time never pairs a low port with an old fall time.
  real core_fall = 0.0, key_fall = 0.0;

  task automatic drive_rst_n(logic level);
    if (!level)
      core_fall = $realtime;
    rst_n <= level;
  endtask

  task automatic drive_key_rst_n(logic level);
    if (!level)
      key_fall = $realtime;
    key_rst_n <= level;
  endtask

  // Message driver
  task automatic send_message(int message, output bit aborted);
    int count;
    bit taken;
    aborted = 0;
    count = 1 + aad_blocks(message) + text_blocks(message);
    for (int i = 0; i < count; i++) begin
      if (stall_in && !after_core_reset) begin
        in_valid <= 1'b0;
        repeat ($urandom % 3) begin
          @(negedge clk);
          if (!rst_n) begin
            aborted = 1;
            return;
          end
        end
      end
      in_valid <= 1'b1;
      in_data  <= vectors[record(message) + i];
      do begin
        taken = in_ready;
        @(negedge clk);
        if (!rst_n) begin
          aborted = 1;
          in_valid <= 1'b0;
          return;
        end
      end while (!taken);

      // Queue the message a falling edge after its header, once the key
      // tracker has seen keyed rise
      if (i == 0) begin
        expected_message.push_back(message);
        expected_key.push_back(core_key);
      end
    end
    in_valid <= 1'b0;
  endtask

  initial begin
    bit aborted;
    wait (traffic_go);
    @(negedge clk);
    for (int message = 0; message < message_count; message++) begin
      driver_next = message;
      send_message(message, aborted);
      if (aborted) begin
        lost++;
        $display("message %0d lost in a core reset", message);
        wait (rst_n);
      end
    end
    driver_next = message_count;
    driver_done = 1;
  end

  // Key driver
  // Each word's loop ends at the rising edge that takes the word. Nothing is
  // read or driven there, and key_committed marks the last one, so that a
  // test can pulse rst_n a set time after the commit.
  event key_committed;

  task automatic commit_key(int key, bit first_after_reset);
    int edges;
    bit taken;
    for (int word = 0; word < WORDS; word++) begin
      @(negedge key_clk);
      if (stall_key && !(first_after_reset && word == 0)) begin
        key_valid <= 1'b0;
        repeat ($urandom % 3) @(negedge key_clk);
      end
      key_valid <= 1'b1;
      key_index <= word;
      key_data  <= key_word(key, word);
      key_last  <= word == WORDS - 1;
      edges = 0;
      forever begin
        taken = key_ready;
        @(posedge key_clk);
        edges++;
        if (taken)
          break;
        @(negedge key_clk);
      end
      if (first_after_reset && word == 0 && (edges < 5 + $floor(4 * CORE_PERIOD / KEY_PERIOD)
                                             || edges > 5 + $ceil(5 * CORE_PERIOD / KEY_PERIOD)))
        fail($sformatf("first key write after the key reset taken at edge %0d, not %0d to %0d", edges,
                       5 + $floor(4 * CORE_PERIOD / KEY_PERIOD), 5 + $ceil(5 * CORE_PERIOD / KEY_PERIOD)));
    end
    if (expected_message.size() != 0 || (in_valid && driver_next < message_count))
      commits_in_flight++;
    committed_key = key;
    -> key_committed;
    $display("key %0d committed at %0t ns", key, $time);

    @(negedge key_clk);
    key_valid <= 1'b0;
    key_last  <= 1'b0;
  endtask

  // Track the key that the core holds
  always @(negedge clk) begin
    if (keyed && !keyed_before) begin
      core_key = committed_key;
      $display("core keyed with key %0d at %0t ns", core_key, $time);
    end
    if (!keyed && keyed_before)
      keyed_falls++;
    keyed_before = keyed;
  end

  // Check the output against the model
  // out_ready is chosen first, because the rising edge after this falling
  // edge transfers the beat with the new value.
  always @(negedge clk) begin
    cycles++;
    out_ready = stall_out ? ($urandom % 4 != 0) : 1'b1;
    if (out_valid && out_ready) begin
      if (expected_message.size() == 0) begin
        fail("output beat with no message expected");
      end else begin
        int message, key;
        message = expected_message[0];
        key     = expected_key[0];
        if (beat < text_blocks(message)) begin
          if (out_tag)
            fail($sformatf("message %0d: tag flag on text beat %0d", message, beat));
          if (out_data !== expected_block(message, key, beat))
            fail($sformatf("message %0d beat %0d key %0d: got %h, expected %h", message, beat, key,
                           out_data, expected_block(message, key, beat)));
          beat++;
        end else begin
          if (!out_tag)
            fail($sformatf("message %0d: no tag flag on the tag beat", message));
          if (out_data !== expected_block(message, key, beat))
            fail($sformatf("message %0d tag key %0d: got %h, expected %h", message, key, out_data,
                           expected_block(message, key, beat)));
          void'(expected_message.pop_front());
          void'(expected_key.pop_front());
          beat = 0;
          checked++;
          checked_with[key]++;
        end
      end
    end
  end

  // Check the ports around resets
  // A reset asserts two edges after its port falls, and the key side of the
  // hand-over three key_clk edges after the core side raises its request.
  // Each falling edge checks the value that the next rising edge acts on. The
  // 1 ps in each bound absorbs the rounding of the edge times.
  always @(negedge clk) begin
    realtime next_edge;
    next_edge = $realtime + CORE_PERIOD / 2;
    if (!rst_n && in_ready && next_edge - core_fall > 2 * CORE_PERIOD + 0.001)
      fail("in_ready high during the core reset");
    if (!rst_n && out_valid && next_edge - core_fall > 2 * CORE_PERIOD + 0.001)
      fail("out_valid high during the core reset");
    if (rst_n && !keyed && in_ready)
      fail("in_ready high without a key");
    if (rst_n && after_core_reset && keyed) begin
      after_core_reset = 0;
      first_access_checks++;
      if (!in_valid)
        fail("no header waiting in the first keyed cycle after the core reset");
      else if (!in_ready)
        fail("header refused in the first keyed cycle after the core reset");
    end
  end

  always @(negedge key_clk) begin
    realtime next_edge;
    next_edge = $realtime + key_period / 2;
    if (!key_rst_n && key_ready && next_edge - key_fall > 2 * key_period + 0.001)
      fail("key_ready high during the key reset");
    if (!rst_n && key_ready && next_edge - core_fall > 3 * CORE_PERIOD + 3 * key_period + 0.001)
      fail("key_ready high during the core reset");
  end

  // Check that key_ready changes only at key_clk edges
  realtime key_edge_time = 0;
  bit      watch_key_ready = 0;

  always @(posedge key_clk)
    key_edge_time = $realtime;

  always @(key_ready)
    if (watch_key_ready && $realtime != key_edge_time)
      fail($sformatf("key_ready changed to %b between key_clk edges", key_ready));

  // Reset of the core alone in mid-traffic
  task automatic reset_core(int cycles_low);
    int message;
    bit taken;
    $display("core reset at %0t ns", $time);
    drive_rst_n(1'b0);
    #(CORE_PERIOD * 2.37);
    message = expected_message.size();
    lost += message;
    expected_message.delete();
    expected_key.delete();
    beat = 0;

    // Try a key write while the core is in reset
    key_valid <= 1'b1;
    key_index <= '0;
    key_data  <= key_word(committed_key, 0);
    key_last  <= 1'b0;
    repeat (cycles_low) @(negedge clk);
    after_core_reset = 1;
    drive_rst_n(1'b1);
    @(negedge key_clk);
    do begin
      taken = key_ready;
      @(negedge key_clk);
    end while (!taken);
    key_valid <= 1'b0;
    wait (!after_core_reset);
    $display("core keyed again at %0t ns", $time);
  endtask

  // Reset of the key port alone in mid-traffic
  task automatic reset_key(int cycles_low, int next_key);
    int falls;
    $display("key reset at %0t ns", $time);
    falls = keyed_falls;
    @(negedge key_clk);
    drive_key_rst_n(1'b0);
    repeat (cycles_low) @(posedge key_clk);
    #(KEY_PERIOD * 0.2);
    drive_key_rst_n(1'b1);
    commit_key(next_key, 1);
    if (keyed_falls != falls)
      fail("the core lost its key in a key reset");
  endtask

  // Write one key word and wait for its transfer
  task automatic write_word(int key, int word, bit last);
    bit taken;
    key_valid <= 1'b1;
    key_index <= word;
    key_data  <= key_word(key, word);
    key_last  <= last;
    do begin
      taken = key_ready;
      @(negedge key_clk);
    end while (!taken);
    key_valid <= 1'b0;
    key_last  <= 1'b0;
  endtask

  task automatic wait_key_ready();
    @(negedge key_clk);
    while (!key_ready)
      @(negedge key_clk);
  endtask

  // Wait for the core to drop its key and key itself again
  task automatic wait_new_key(string cause, output bit ok);
    int waited;
    ok = 0;
    waited = 0;
    do begin
      @(negedge clk);
      if (++waited > 200) begin
        fail($sformatf("keyed still high 200 cycles after %s", cause));
        return;
      end
    end while (keyed);
    waited = 0;
    while (!keyed) begin
      @(negedge clk);
      if (++waited > 3000) begin
        fail($sformatf("keyed still low 3000 cycles after %s", cause));
        return;
      end
    end
    ok = 1;
  endtask

  // Send one message and wait for its tag
  task automatic run_message(int message, output bit ok);
    int waited;
    bit aborted;
    ok = 0;
    send_message(message, aborted);
    if (aborted) begin
      fail($sformatf("message %0d cut by a core reset", message));
      return;
    end
    messages_sent++;
    waited = 0;
    while (expected_message.size() != 0) begin
      @(negedge clk);
      if (++waited > 3000) begin
        fail($sformatf("message %0d has no tag after 3000 cycles", message));
        return;
      end
    end
    ok = 1;
  endtask

  // Short core reset right after a commit, with a header held from the release
  task automatic reset_after_commit(int round, real low_time, output bit ok);
    int  key, message, count, waited, errors_before;
    real offset;
    bit  taken, ready, keyed_dropped, ready_seen;

    ok = 0;
    errors_before = errors;
    key        = round % 3;
    message    = round % message_count;
    count      = 1 + aad_blocks(message) + text_blocks(message);
    key_period = 5.0 + ($urandom % 3001) / 1000.0;
    offset     = 0.1 + ($urandom % 801) / 1000.0;
    fork
      commit_key(key, 0);
    join_none
    @(key_committed);
    #(offset);
    $display("round %0d: key_clk %0.3f ns, rst_n low %0.3f ns after the commit for %0.3f ns, message %0d",
             round, key_period, offset, low_time, message);
    drive_rst_n(1'b0);
    #(low_time);
    drive_rst_n(1'b1);
    in_valid <= 1'b1;
    in_data  <= vectors[record(message)];

    // A beat taken before the reset has reached the core is lost in it
    waited = 0;
    @(negedge clk);
    while (keyed) begin
      if (in_valid && in_ready) begin
        lost++;
        messages_sent++;
        $display("round %0d: beat taken before keyed fell, lost in the reset", round);
      end
      @(negedge clk);
      if (++waited > 40) begin
        fail($sformatf("round %0d: keyed still high 40 cycles after the release", round));
        in_valid <= 1'b0;
        return;
      end
    end

    // Find the first keyed cycle
    waited = 0;
    while (!keyed) begin
      @(negedge clk);
      if (++waited > 3000) begin
        fail($sformatf("round %0d: keyed still low 3000 cycles after the release", round));
        in_valid <= 1'b0;
        return;
      end
    end
    $display("round %0d: keyed rose %0d cycles after the release", round, waited);
    taken = in_ready;
    if (!taken)
      fail($sformatf("round %0d: header not taken in the first keyed cycle after the reset", round));

    // Check keyed and key_ready while the message runs
    keyed_dropped = 0;
    ready_seen    = 0;
    fork
      for (int cycle = 1; cycle <= 300; cycle++) begin
        @(negedge clk);
        if (!keyed && !keyed_dropped) begin
          keyed_dropped = 1;
          fail($sformatf("round %0d: keyed fell %0d cycles after it rose", round, cycle));
        end
      end

      for (int edge_count = 1; !ready_seen && edge_count <= 16; edge_count++) begin
        @(negedge key_clk);
        if (key_ready)
          ready_seen = 1;
        else if (edge_count == 16)
          fail($sformatf("round %0d: key_ready still low 16 key_clk cycles after keyed rose", round));
      end

      begin
        for (waited = 0; !taken && waited < 3000; waited++) begin
          @(negedge clk);
          taken = in_ready;
        end
        if (taken) begin
          @(negedge clk);
          expected_message.push_back(message);
          expected_key.push_back(core_key);
          messages_sent++;
          for (int i = 1; i < count; i++) begin
            in_data <= vectors[record(message) + i];
            do begin
              ready = in_ready;
              @(negedge clk);
            end while (!ready);
          end
        end else begin
          fail($sformatf("round %0d: header not taken 3000 cycles after keyed rose", round));
        end
        in_valid <= 1'b0;
      end
    join

    waited = 0;
    while (expected_message.size() != 0) begin
      @(negedge clk);
      if (++waited > 3000) begin
        fail($sformatf("round %0d: message %0d has no tag after 3000 cycles", round, message));
        return;
      end
    end
    if (errors != errors_before)
      failed_rounds++;
    ok = 1;
  endtask

  // Core reset falling inside the key_clk cycle of a key write
  task automatic reset_in_key_write(int round, output bit ok);
    real fraction, low_time;
    bit  taken, keyed_again;
    int  errors_before;

    ok = 0;
    errors_before = errors;
    key_period = 3.0 + ($urandom % 5001) / 1000.0;
    fraction   = 0.15 + ($urandom % 701) / 1000.0;
    low_time   = CORE_PERIOD * (1 + ($urandom % 3001) / 1000.0);

    // Start from key 0 in the key register and in the core
    commit_key(0, 0);
    wait_new_key("a commit", keyed_again);
    if (!keyed_again)
      return;
    wait_key_ready();

    // Write word 1 of key 1 with rst_n falling inside the cycle
    // The word is offered where rst_n falls, and key_ready read there decides
    // whether the cycle's closing edge takes it.
    @(posedge key_clk);
    #(key_period * fraction);
    key_valid <= 1'b1;
    key_index <= 1;
    key_data  <= key_word(1, 1);
    key_last  <= 1'b0;
    taken = key_ready;
    drive_rst_n(1'b0);
    @(posedge key_clk);
    @(negedge key_clk);
    key_valid <= 1'b0;
    if (taken)
      $display("round %0d: key_clk %0.3f ns, rst_n fell %0.2f of a cycle into a write of word 1, taken",
               round, key_period, fraction);
    else
      $display("round %0d: key_clk %0.3f ns, rst_n fell %0.2f of a cycle into a write of word 1, refused",
               round, key_period, fraction);
    #(low_time);
    drive_rst_n(1'b1);
    wait_new_key("the core reset", keyed_again);
    if (!keyed_again)
      return;

    // Commit on word 0 and use the key that the transfer implies
    wait_key_ready();
    write_word(0, 0, 1'b1);
    committed_key = taken ? 3 : 0;
    wait_new_key("a commit", keyed_again);
    if (!keyed_again)
      return;
    run_message(message_count, ok);
    if (errors != errors_before)
      failed_rounds++;
  endtask

  // Core reset while a new key is half written
  task automatic reset_with_partial_key(int round, int key, int partial_key, real low_time,
                                        output bit ok);
    bit keyed_again;
    int errors_before;

    ok = 0;
    errors_before = errors;
    commit_key(key, 0);
    wait_new_key("a commit", keyed_again);
    if (!keyed_again)
      return;
    wait_key_ready();

    for (int word = 0; word < 3; word++)
      write_word(partial_key, word, 1'b0);
    $display("round %0d: words 0 to 2 of key %0d written over key %0d, rst_n low for %0.3f ns",
             round, partial_key, key, low_time);
    @(posedge clk);
    #(CORE_PERIOD * 0.3);
    drive_rst_n(1'b0);
    #(low_time);
    drive_rst_n(1'b1);
    wait_new_key("the core reset", keyed_again);
    if (!keyed_again)
      return;
    run_message(message_count, ok);
    if (errors != errors_before)
      failed_rounds++;
  endtask

  // Move the key_clk edges a set fraction of a period after the clk edges
  // One high phase of key_clk is stretched, so this is done only while the key
  // port and the hand-over are idle and key_period equals CORE_PERIOD.
  task automatic align_key_clock(real phase);
    realtime rise;
    real     high;

    @(negedge key_clk);
    rise = $realtime + key_period / 2;
    #(key_period / 4);
    high = CORE_PERIOD * phase - rise;
    high = high - CORE_PERIOD * $floor(high / CORE_PERIOD);
    if (high < CORE_PERIOD / 4)
      high = high + CORE_PERIOD;
    key_period = 2 * high;
    @(posedge key_clk);
    #(high / 2);
    key_period = CORE_PERIOD;
    @(posedge key_clk);
    rise = $realtime - CORE_PERIOD / 2;
    $display("key_clk rises %0.3f ns after clk", rise - CORE_PERIOD * $floor(rise / CORE_PERIOD));
  endtask

  // Key reset after a commit, before or as the core takes the key
  int takes_in_key_reset = 0;

  task automatic reset_key_after_commit(int round, real offset, output bit ok);
    int key, falls, waited, errors_before;
    bit taken;

    ok = 0;
    errors_before = errors;
    key = (core_key + 1) % 3;
    falls = keyed_falls;
    fork
      commit_key(key, 0);
    join_none
    @(key_committed);
    #(key_period * offset);
    drive_key_rst_n(1'b0);
    #(key_period * 0.5);
    drive_key_rst_n(1'b1);

    // Let any take finish, then wait for the key port
    repeat (40) @(negedge clk);
    taken = keyed_falls != falls;
    waited = 0;
    while (!keyed) begin
      @(negedge clk);
      if (++waited > 3000) begin
        fail($sformatf("round %0d: keyed still low 3000 cycles after the key reset", round));
        return;
      end
    end
    for (waited = 0; !key_ready; waited++) begin
      if (waited == 64) begin
        fail($sformatf("round %0d: key_ready still low 64 key_clk cycles after the key reset", round));
        return;
      end
      @(negedge key_clk);
    end
    if (taken)
      takes_in_key_reset++;
    if (taken)
      $display("round %0d: key_rst_n fell %0.3f key_clk cycles after the commit of key %0d, taken",
               round, offset, key);
    else
      $display("round %0d: key_rst_n fell %0.3f key_clk cycles after the commit of key %0d, not taken",
               round, offset, key);

    // The core must hold the old key whole or the new one whole
    falls = keyed_falls;
    run_message(round % message_count, ok);
    if (keyed_falls != falls)
      fail($sformatf("round %0d: the core took a key after the key reset", round));
    if (errors != errors_before)
      failed_rounds++;
  endtask

  task automatic wait_in_flight(int message);
    while (driver_next < message || expected_message.size() == 0)
      @(negedge clk);
  endtask

  initial begin
    bit ok;
    int rounds;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    void'($value$plusargs("seed=%d", seed));
    random_state = seed;
    void'($urandom(random_state));
    if (!$test$plusargs("vectors")) begin
      $display("BENCH FAIL: no +vectors=FILE");
      $finish;
    end
    begin
      string path;
      void'($value$plusargs("vectors=%s", path));
      $readmemh(path, vectors);
    end
    key_count     = vectors[0][127:96];
    message_count = vectors[0][95:64];
    extra_count   = vectors[0][31:0];
    if (vectors[0][63:32] != KEY_BITS) begin
      $display("BENCH FAIL: vectors are for %0d-bit keys", vectors[0][63:32]);
      $finish;
    end
    $display("test %s, seed %0d, %0d messages", test_name, seed, message_count);

    stall_in  = test_name != "basic";
    stall_out = test_name != "basic";
    stall_key = test_name != "basic";
    own_driver = test_name == "reset_core_short" || test_name == "reset_core_key_edge"
                 || test_name == "reset_core_partial_key" || test_name == "reset_key_after_commit";

    // Leave reset without a key
    repeat (10) @(negedge clk);
    drive_rst_n(1'b1);
    drive_key_rst_n(1'b1);
    traffic_go = !own_driver;
    repeat (40) @(negedge clk);
    if (keyed)
      fail("keyed before any key was written");
    commit_key(0, 0);
    if (own_driver) begin
      wait (keyed);
      wait_key_ready();
    end

    if (test_name == "key_reload") begin
      wait_in_flight(3);
      commit_key(1, 0);
      wait (core_key == 1);
      wait_in_flight(12);
      commit_key(2, 0);
    end else if (test_name == "reset_core") begin
      wait_in_flight(5);
      reset_core(17);
      wait_in_flight(driver_next + 6);
      reset_core(9);
    end else if (test_name == "reset_key") begin
      wait_in_flight(4);
      reset_key(12, 1);
    end else if (test_name == "reset_core_short") begin
      for (rounds = 0; rounds < 24; rounds++) begin
        if (rounds < 16)
          reset_after_commit(rounds, 0.05 + ($urandom % 1901) / 1000.0, ok);
        else
          reset_after_commit(rounds, CORE_PERIOD * (2 + ($urandom % 2001) / 1000.0), ok);
        if (!ok)
          break;
      end
      $display("%0d of %0d rounds failed", failed_rounds + !ok, rounds + !ok);
    end else if (test_name == "reset_core_key_edge") begin
      watch_key_ready = 1;
      for (rounds = 0; rounds < 8; rounds++) begin
        reset_in_key_write(rounds, ok);
        if (!ok)
          break;
      end
      watch_key_ready = 0;
      $display("%0d of %0d rounds failed", failed_rounds + !ok, rounds + !ok);
    end else if (test_name == "reset_core_partial_key") begin
      reset_with_partial_key(0, 0, 1, CORE_PERIOD * 3.4, ok);
      if (ok)
        reset_with_partial_key(1, 2, 0, CORE_PERIOD * 0.35, ok);
    end else if (test_name == "reset_key_after_commit") begin
      key_period = CORE_PERIOD;
      rounds = 0;
      ok = 1;
      for (int phase = 0; phase < 2 && ok; phase++) begin
        align_key_clock(phase == 0 ? 0.1 : 0.4);
        for (int step = 0; step <= 32; step++) begin
          reset_key_after_commit(rounds++, 0.6 + 0.025 * step, ok);
          if (!ok)
            break;
        end
      end
      if (takes_in_key_reset == 0 || takes_in_key_reset == rounds)
        fail($sformatf("the core took the key in %0d of %0d rounds, so one outcome was never seen",
                       takes_in_key_reset, rounds));
      $display("%0d of %0d rounds failed, the key taken in %0d", failed_rounds + !ok, rounds,
               takes_in_key_reset);
    end else if (test_name != "basic" && test_name != "stalls") begin
      $display("BENCH FAIL: unknown test %s", test_name);
      $finish;
    end

    // Drain
    wait (driver_done || own_driver);
    while (expected_message.size() != 0)
      @(negedge clk);
    repeat (20) @(negedge clk);

    if (checked + lost != (own_driver ? messages_sent : message_count))
      fail($sformatf("%0d messages checked and %0d lost of %0d", checked, lost,
                     own_driver ? messages_sent : message_count));
    if (test_name != "reset_core" && test_name != "reset_core_short" && lost != 0)
      fail("messages lost without a core reset");
    if (test_name == "reset_core" && first_access_checks != 2)
      fail($sformatf("%0d first-cycle checks after the core resets, expected 2", first_access_checks));
    if (test_name == "key_reload" && (commits_in_flight < 2 || checked_with[1] == 0 || checked_with[2] == 0))
      fail($sformatf("key reload not exercised: %0d commits in flight, %0d and %0d messages with keys 1 and 2",
                     commits_in_flight, checked_with[1], checked_with[2]));
    if (test_name == "reset_key" && (checked_with[0] == 0 || checked_with[1] == 0))
      fail("reset_key did not run messages with the old and the new key");
    $display("%0d messages checked (%0d, %0d, %0d, %0d by key), %0d lost, %0d cycles",
             checked, checked_with[0], checked_with[1], checked_with[2], checked_with[3], lost,
             cycles);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  always @(negedge clk) begin
    if (cycles > MAX_CYCLES) begin
      $display("BENCH FAIL: no end after %0d cycles, %0d messages checked", MAX_CYCLES, checked);
      $finish;
    end
  end
