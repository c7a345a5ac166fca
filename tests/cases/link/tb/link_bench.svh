// Link controller testbench body

  localparam int L     = LANES * 8;
  localparam int CW    = $clog2(CHANNELS);
  localparam int FCS_W = L >= 32 ? 32 : 16;

  localparam logic [7:0] SYM_COM = 8'hBC;
  localparam logic [7:0] SYM_STP = 8'hFB;
  localparam logic [7:0] SYM_SDP = 8'h5C;
  localparam logic [7:0] SYM_IDL = 8'h7C;
  localparam logic [7:0] SYM_SKP = 8'h1C;

  localparam logic [7:0] ADDR_ID      = 8'h00;
  localparam logic [7:0] ADDR_STATUS  = 8'h01;
  localparam logic [7:0] ADDR_CONFIG0 = 8'h02;
  localparam logic [7:0] ADDR_CONFIG1 = 8'h03;
  localparam logic [7:0] ADDR_SHADOW0 = 8'h04;
  localparam logic [7:0] ADDR_SHADOW1 = 8'h05;
  localparam logic [7:0] ADDR_COMMAND = 8'h06;
  localparam logic [7:0] BASE_CHANNEL = 8'h40;
  localparam logic [7:0] BASE_TX      = 8'h80;
  localparam logic [7:0] BASE_RX      = 8'hA0;
  localparam logic [7:0] BASE_LANE    = 8'hC0;

  // Clocks and resets

  logic clk_core = 1'b0;
  logic clk_tx   = 1'b0;
  logic clk_rx   = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_tx_n   = 1'b0;
  logic rst_rx_n   = 1'b0;

  // Periods drift a little so that the phases keep moving
  real core_period = CORE_PERIOD;
  real tx_period   = TX_PERIOD;
  real rx_period   = RX_PERIOD;
  real drift       = 0.0;

  always #(core_period * (1.0 + drift) / 2.0) clk_core = !clk_core;
  always #(tx_period * (1.0 - drift) / 2.0)   clk_tx   = !clk_tx;
  always #(rx_period * (1.0 + drift / 2.0) / 2.0) clk_rx = !clk_rx;

  initial begin
    forever begin
      for (int step = 0; step < 20; step++) begin
        #97;
        drift = drift + DRIFT_STEP;
      end
      for (int step = 0; step < 20; step++) begin
        #97;
        drift = drift - DRIFT_STEP;
      end
    end
  end

  // Design ports

  logic                   tx_valid = 1'b0;
  logic                   tx_ready;
  logic [L-1:0]           tx_data = '0;
  logic                   tx_last = 1'b0;
  logic [CW-1:0]          tx_channel = '0;
  logic                   rx_valid;
  logic                   rx_ready = 1'b0;
  logic [L-1:0]           rx_data;
  logic                   rx_last;
  logic [CW-1:0]          rx_channel;
  logic                   cfg_valid = 1'b0;
  logic                   cfg_ready;
  logic                   cfg_write = 1'b0;
  logic [7:0]             cfg_address = '0;
  logic [31:0]            cfg_wdata = '0;
  logic                   cfg_rvalid;
  logic [31:0]            cfg_rdata;
  logic [L-1:0]           tx_lane_data;
  logic [LANES-1:0]       tx_lane_control;
  logic [L-1:0]           rx_lane_data = {LANES{SYM_IDL}};
  logic [LANES-1:0]       rx_lane_control = '1;
  logic [SCAN_CHAINS-1:0] scan_out;


  // Checks and random numbers

  int errors = 0;
  string test_name = "basic";
  logic [31:0] random_state = 32'h1234_5678;

  task automatic fail(input string message);
    errors++;
    $display("%t: ERROR %s", $realtime, message);
  endtask

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  function automatic logic [L-1:0] random_beat();
    logic [L-1:0] beat;
    for (int i = 0; i < L; i += 32)
      beat[i +: 32] = random32();
    return beat;
  endfunction

  // Reference CRCs, table driven a byte at a time

  logic [31:0] crc32_table [256];
  logic [15:0] crc16_table [256];

  initial begin
    for (int n = 0; n < 256; n++) begin
      logic [31:0] value32;
      logic [15:0] value16;
      value32 = 32'(n) << 24;
      value16 = 16'(n) << 8;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        value32 = value32[31] ? (value32 << 1) ^ 32'h04C1_1DB7 : value32 << 1;
        value16 = value16[15] ? (value16 << 1) ^ 16'h1021 : value16 << 1;
      end
      crc32_table[n] = value32;
      crc16_table[n] = value16;
    end
  end

  function automatic logic [31:0] crc32_bytes(input logic [31:0] crc, input logic [L-1:0] data);
    for (int i = L / 8 - 1; i >= 0; i--)
      crc = (crc << 8) ^ crc32_table[crc[31:24] ^ data[i*8 +: 8]];
    return crc;
  endfunction

  function automatic logic [15:0] crc16_bytes(input logic [15:0] crc, input logic [L-1:0] data);
    for (int i = L / 8 - 1; i >= 0; i--)
      crc = (crc << 8) ^ crc16_table[crc[15:8] ^ data[i*8 +: 8]];
    return crc;
  endfunction

  // Frame check sequence of a beat
  function automatic logic [31:0] fcs_beat(input logic [31:0] crc, input logic [L-1:0] data);
    if (FCS_W == 32)
      return crc32_bytes(crc, data);
    else
      return 32'(crc16_bytes(crc[15:0], data));
  endfunction

  // CRC-7 of a control beat, a bit at a time
  function automatic logic [6:0] crc7_bits(input logic [6:0] crc, input logic [15:0] data, input int bits);
    for (int i = bits - 1; i >= 0; i--)
      crc = (crc[6] ^ data[i]) ? (crc << 1) ^ 7'h09 : crc << 1;
    return crc;
  endfunction

  // Check the tables against the published check values
  task automatic check_reference_crcs();
    logic [31:0] crc32;
    logic [15:0] crc16;
    logic [6:0]  crc7;
    string text;
    text = "123456789";
    crc32 = 32'hFFFF_FFFF;
    crc16 = 16'hFFFF;
    crc7  = 7'h00;
    for (int i = 0; i < 9; i++) begin
      crc32 = (crc32 << 8) ^ crc32_table[crc32[31:24] ^ text[i]];
      crc16 = (crc16 << 8) ^ crc16_table[crc16[15:8] ^ text[i]];
      crc7  = crc7_bits(crc7, 16'(text[i]), 8);
    end
    if (crc32 !== 32'h0376_E6E7)
      fail($sformatf("reference CRC-32 check value %h", crc32));
    if (crc16 !== 16'h29B1)
      fail($sformatf("reference CRC-16 check value %h", crc16));
    if (crc7 !== 7'h75)
      fail($sformatf("reference CRC-7 check value %h", crc7));
  endtask

  // Scoreboard of packets sent on the core transmit port

  logic [L-1:0]  expected_beats [$];
  int            expected_length [$];
  int            expected_channel [$];
  bit            expected_optional [$];
  int            expected_id [$];

  int            packets_sent;
  int            packets_received;
  int            packets_lost;
  int            frames_sent_per_channel [CHANNELS];
  int            frames_received_per_channel [CHANNELS];
  bit            tx_channel_enabled [CHANNELS];
  bit            rx_channel_enabled [CHANNELS];

  // Packets that a reset may lose are marked optional
  task automatic mark_all_optional();
    for (int i = 0; i < expected_optional.size(); i++)
      expected_optional[i] = 1'b1;
  endtask

  // Core transmit driver

  bit            sending = 1'b0;
  int            packets_to_send = 0;
  int            max_packet_beats = 1;
  int            stall_percent = 20;
  logic [L-1:0]  packet_beats [$];
  int            packet_index = 0;
  int            packet_channel = 0;
  bit            packet_active = 1'b0;
  bit            tx_port_in_reset = 1'b0;
  int            forced_length = 0;
  int            forced_channels [$];
  bit            own_transmit = 1'b0;

  task automatic new_packet();
    int length;
    int frames;
    length         = forced_length > 0 ? forced_length : 1 + random_below(max_packet_beats);
    packet_channel = forced_channels.size() > 0 ? forced_channels.pop_front() : random_below(CHANNELS);
    packet_beats.delete();
    for (int i = 0; i < length; i++) begin
      packet_beats.push_back(random_beat());
      expected_beats.push_back(packet_beats[i]);
    end
    expected_length.push_back(length);
    expected_channel.push_back(packet_channel);
    expected_optional.push_back(!tx_channel_enabled[packet_channel] || !rx_channel_enabled[packet_channel]);
    expected_id.push_back(packets_sent);
    frames = (length + MAX_BEATS - 1) / MAX_BEATS;
    if (tx_channel_enabled[packet_channel])
      frames_sent_per_channel[packet_channel] += frames;
    packet_index  = 0;
    packet_active = 1'b1;
    packets_sent++;
    packets_to_send--;
  endtask

  always @(posedge clk_core) begin
    if (tx_valid && tx_ready) begin
      packet_index++;
      if (packet_index == packet_beats.size())
        packet_active = 1'b0;
    end

    // A core reset drops the packet in progress, and a transmit reset loses
    // the frame being built, after which the packet goes on
    if (!rst_core_n || !rst_tx_n) begin
      if (packet_active || (tx_valid && tx_ready))
        expected_optional[expected_optional.size() - 1] = 1'b1;
      packet_active = packet_active && rst_core_n;
    end

    if (!packet_active && sending && packets_to_send > 0)
      new_packet();

    if (packet_active && (tx_port_in_reset || random_below(100) >= stall_percent)) begin
      tx_valid   <= 1'b1;
      tx_data    <= packet_beats[packet_index];
      tx_last    <= packet_index == packet_beats.size() - 1;
      tx_channel <= CW'(packet_channel);
    end else if (!own_transmit) begin
      tx_valid   <= 1'b0;
      tx_data    <= 'x;
      tx_last    <= 1'bx;
    end
  end

  // Core receive checker

  logic [L-1:0]  received_beats [$];
  int            received_channel;
  int            unscored_channel = -1;
  int            packets_partial = 0;
  bit            rx_port_in_reset = 1'b0;

  // The received beats are the head and the tail of the oldest packet
  function automatic bit partial_packet();
    int head;
    int tail;
    int count;
    count = received_beats.size();
    if (expected_channel[0] != received_channel || count >= expected_length[0])
      return 1'b0;
    head = 0;
    while (head < count && received_beats[head] === expected_beats[head])
      head++;
    tail = 0;
    while (tail < count && received_beats[count - 1 - tail] === expected_beats[expected_length[0] - 1 - tail])
      tail++;
    return head + tail >= count;
  endfunction

  task automatic check_packet();
    bit matched;
    bit failed;
    matched = 1'b0;
    failed  = 1'b0;
    while (expected_length.size() > 0 && !matched && !failed) begin
      bit same;
      same = expected_length[0] == received_beats.size() && expected_channel[0] == received_channel;
      for (int i = 0; i < received_beats.size(); i++)
        if (same && expected_beats[i] !== received_beats[i])
          same = 1'b0;
      if (same) begin
        matched = 1'b1;
        packets_received++;
        frames_received_per_channel[received_channel] += (expected_length[0] + MAX_BEATS - 1) / MAX_BEATS;
      end else if (expected_optional[0]) begin
        packets_lost++;
        matched = partial_packet();
        if (matched)
          packets_partial++;
      end else begin
        fail($sformatf("packet %0d (%0d beats, channel %0d) expected, got %0d beats on channel %0d",
                       expected_id[0], expected_length[0], expected_channel[0],
                       received_beats.size(), received_channel));
        failed = 1'b1;
      end
      if (!failed) begin
        for (int i = 0; i < expected_length[0]; i++)
          void'(expected_beats.pop_front());
        void'(expected_length.pop_front());
        void'(expected_channel.pop_front());
        void'(expected_optional.pop_front());
        void'(expected_id.pop_front());
      end
    end
    if (!matched && !failed)
      fail($sformatf("unexpected packet of %0d beats on channel %0d", received_beats.size(), received_channel));
  endtask

  always @(posedge clk_core) begin
    if (rx_valid && rx_ready) begin
      if (received_beats.size() > 0 && rx_channel != received_channel)
        fail("channel changed inside a packet");
      received_channel = rx_channel;
      received_beats.push_back(rx_data);
      if (rx_last && !rx_port_in_reset) begin
        if (received_channel != unscored_channel)
          check_packet();
        received_beats.delete();
      end
    end
    if (rx_port_in_reset)
      received_beats.delete();
    rx_ready <= random_below(100) >= stall_percent;
  end

  // Ports must refuse transfers while the logic behind them is in reset

  int core_low_edges = 0;
  int tx_low_edges   = 0;
  int rx_low_edges   = 0;

  // Allow the clk_core edges that a reset takes through its synchronizer
  always @(posedge clk_core) begin
    core_low_edges = rst_core_n ? 0 : core_low_edges + 1;
    tx_low_edges   = rst_tx_n ? 0 : tx_low_edges + 1;
    rx_low_edges   = rst_rx_n ? 0 : rx_low_edges + 1;
    if (core_low_edges > 2 && cfg_ready)
      fail("register port ready during its reset");
    if ((core_low_edges > 3 || tx_low_edges > 3) && tx_ready)
      fail("transmit port ready during a reset behind it");
    if ((core_low_edges > 3 || rx_low_edges > 3) && rx_valid)
      fail("receive port valid during a reset behind it");
  end

  // Beats taken once a reset has taken hold must be delivered
  // A port fall reaches tx_ready within three clk_core edges, so only a beat
  // taken at a later edge since the latest fall is recorded. An edge at the
  // same instant as the fall is not counted. Every fall may flush the beats
  // still on their way, so it drops them from the list.
  bit           late_check = 1'b0;
  int           edges_since_fall = 0;
  realtime      latest_fall = -1.0;
  logic [L-1:0] late_beats [$];
  int           late_count = 0;
  int           late_missing = 0;

  always @(negedge (rst_core_n && rst_tx_n)) begin
    latest_fall      = $realtime;
    edges_since_fall = 0;
    late_beats.delete();
  end

  always @(posedge clk_core) begin
    if ($realtime > latest_fall)
      edges_since_fall++;
    if (late_check && tx_valid && tx_ready && edges_since_fall > 3) begin
      late_beats.push_back(tx_data);
      late_count++;
    end
    if (late_check && rx_valid && rx_ready)
      foreach (late_beats[i])
        if (late_beats[i] === rx_data) begin
          late_beats.delete(i);
          break;
        end
  end

  // Stop sending, let the link drain, then every listed beat must be out
  task automatic check_late_beats();
    sending = 1'b0;
    while (packet_active)
      @(posedge clk_core);
    wait_core(1500);
    foreach (late_beats[i]) begin
      late_missing++;
      if (late_missing <= 5)
        fail($sformatf("beat %h taken after a reset had taken hold was never delivered", late_beats[i]));
    end
    late_beats.delete();
    sending = 1'b1;
  endtask

  // Lanes: loopback channel with skew and error injection

  logic [L+LANES-1:0] channel_queue [$];
  int                 corrupt_per_mille = 0;
  int                 drop_per_mille = 0;
  int                 drop_control_per_mille = 0;
  int                 lane_skew [LANES];
  int                 max_skew = 0;
  logic [8:0]         lane_history [LANES][16];
  int                 beats_corrupted = 0;
  int                 frames_dropped = 0;
  int                 controls_dropped = 0;
  int                 forced_drops = 0;
  int                 forced_fcs_errors = 0;
  int                 corrupted_seq = -1;

  typedef enum { CHANNEL_IDLE, CHANNEL_HEADER, CHANNEL_PAYLOAD, CHANNEL_FCS, CHANNEL_CONTROL } channel_state_t;

  channel_state_t     channel_state = CHANNEL_IDLE;
  bit                 channel_dropping = 1'b0;
  int                 channel_remaining = 0;
  int                 channel_seq = 0;
  logic [L+LANES-1:0] channel_start_beat;

  // Control frames can be held back or delayed, and go out between frames
  bit                 control_hold = 1'b0;
  int                 control_delay = 0;
  logic [2*(L+LANES)-1:0] held_controls [$];
  logic [2*(L+LANES)-1:0] delayed_controls [$];
  longint             delayed_until [$];
  bit                 release_newest = 1'b0;
  longint             tx_cycle = 0;

  function automatic bit all_symbols(input logic [L-1:0] data, input logic [LANES-1:0] control,
                                     input logic [7:0] symbol);
    return control == '1 && data == {LANES{symbol}};
  endfunction

  // Put a control frame on the way to the receiver and tell the monitor
  task automatic send_control(input logic [2*(L+LANES)-1:0] frame);
    logic [L-1:0] content;
    content = frame[L-1:0];
    channel_queue.push_back(frame[L+LANES +: L+LANES]);
    channel_queue.push_back(frame[0 +: L+LANES]);
    control_delivered(content[8], int'(content[7:0]), channel_queue.size());
  endtask

  task automatic release_controls();
    while (delayed_controls.size() > 0 && delayed_until[0] <= tx_cycle) begin
      send_control(delayed_controls[0]);
      delayed_controls.delete(0);
      void'(delayed_until.pop_front());
    end
    if (release_newest && held_controls.size() > 0) begin
      send_control(held_controls[held_controls.size() - 1]);
      controls_dropped += held_controls.size() - 1;
      held_controls.delete();
      release_newest = 1'b0;
    end
  endtask

  // Lane latency and whole-frame forwarding

  // Each beat is delayed by lane_latency beats. With whole_frames set, a data
  // frame is held until its last beat has been sent and then forwarded in one
  // piece, as a store-and-forward buffer would. A beat sent before the last
  // link reset is marked stale when it comes out.
  int                 lane_latency = 0;
  bit                 whole_frames = 1'b0;
  bit                 lane_stale = 1'b0;
  int                 lane_epoch = 0;
  logic [L+LANES-1:0] lane_line [$];
  int                 lane_line_epoch [$];
  logic [L+LANES-1:0] lane_frame [$];
  int                 lane_frame_epoch [$];
  int                 lane_frame_state = 0;
  int                 lane_frame_left = 0;

  function automatic logic [L+LANES-1:0] lane_path(input logic [L+LANES-1:0] beat);
    logic [L-1:0]     data;
    logic [LANES-1:0] control;
    logic [L+LANES-1:0] out;
    bit               gather;
    bit               frame_end;
    {control, data} = beat;
    if (!rst_tx_n || !rst_rx_n)
      lane_epoch++;

    // Gather a data frame from its start symbol to its check beat
    gather    = whole_frames && (lane_frame_state != 0 || all_symbols(data, control, SYM_STP));
    frame_end = 1'b0;
    if (gather) begin
      if (lane_frame_state == 0) begin
        lane_frame_state = 1;
      end else if (control != '0) begin
        frame_end = 1'b1;
      end else if (lane_frame_state == 1) begin
        lane_frame_left  = int'(data[11:8]) + 1;
        lane_frame_state = 2;
      end else if (lane_frame_state == 2) begin
        lane_frame_left--;
        if (lane_frame_left == 0)
          lane_frame_state = 3;
      end else begin
        frame_end = 1'b1;
      end
      lane_frame.push_back(beat);
      lane_frame_epoch.push_back(lane_epoch);
      if (frame_end) begin
        while (lane_frame.size() > 0) begin
          lane_line.push_back(lane_frame.pop_front());
          lane_line_epoch.push_back(lane_frame_epoch.pop_front());
        end
        lane_frame_state = 0;
      end
    end else begin
      lane_line.push_back(beat);
      lane_line_epoch.push_back(lane_epoch);
    end

    // Release the oldest beat once it has waited its latency
    if (lane_line.size() > lane_latency) begin
      out        = lane_line.pop_front();
      lane_stale = lane_line_epoch.pop_front() != lane_epoch;
    end else begin
      out        = {{LANES{1'b1}}, {LANES{SYM_IDL}}};
      lane_stale = 1'b0;
    end
    return out;
  endfunction

  always @(posedge clk_tx) begin
    logic [L-1:0]     data;
    logic [LANES-1:0] control;
    bit               push;
    bit               cut_end;
    data    = tx_lane_data;
    control = tx_lane_control;
    {control, data} = lane_path({control, data});
    push    = 1'b1;
    cut_end = 1'b0;
    tx_cycle++;

    // Follow the frames on the lanes
    if (all_symbols(data, control, SYM_STP)) begin
      channel_state    = CHANNEL_HEADER;
      channel_dropping = forced_drops > 0 || random_below(1000) < drop_per_mille;
      if (forced_drops > 0)
        forced_drops--;
      if (channel_dropping)
        frames_dropped++;
    end else if (all_symbols(data, control, SYM_SDP)) begin
      channel_state      = CHANNEL_CONTROL;
      channel_start_beat = {control, data};
      push               = 1'b0;
    end else if (channel_state == CHANNEL_CONTROL) begin
      logic [2*(L+LANES)-1:0] frame;
      frame         = {channel_start_beat, control, data};
      push          = 1'b0;
      channel_state = CHANNEL_IDLE;
      if (control != '0) begin
        channel_queue.push_back(channel_start_beat);
        push = 1'b1;
      end else if (random_below(1000) < drop_control_per_mille) begin
        controls_dropped++;
      end else if (control_hold) begin
        held_controls.push_back(frame);
      end else if (control_delay > 0 || delayed_controls.size() > 0) begin
        delayed_controls.push_back(frame);
        delayed_until.push_back(tx_cycle + control_delay);
      end else begin
        send_control(frame);
      end
    end else if (control != '0) begin
      cut_end          = channel_state != CHANNEL_IDLE;
      channel_state    = CHANNEL_IDLE;
      channel_dropping = 1'b0;
    end else if (channel_state == CHANNEL_HEADER) begin
      channel_remaining = int'(data[11:8]) + 1;
      channel_seq       = int'(data[7:0]);
      channel_state     = CHANNEL_PAYLOAD;
    end else if (channel_state == CHANNEL_PAYLOAD) begin
      channel_remaining--;
      if (channel_remaining == 0)
        channel_state = CHANNEL_FCS;
    end else if (channel_state == CHANNEL_FCS) begin
      channel_state = CHANNEL_IDLE;
      if (forced_fcs_errors > 0 && !channel_dropping) begin
        forced_fcs_errors--;
        data[0] = !data[0];
        corrupted_seq = channel_seq;
        beats_corrupted++;
      end
    end

    // Random corruption inside data frames
    if (push && control == '0 && (channel_state == CHANNEL_PAYLOAD || channel_state == CHANNEL_FCS
                                  || channel_state == CHANNEL_HEADER)
        && random_below(1000) < corrupt_per_mille) begin
      int position;
      position = random_below(L + LANES);
      if (position < L)
        data[position] = !data[position];
      else
        control[position - L] = 1'b1;
      beats_corrupted++;
    end

    // Release control frames between data frames, ahead of a frame start
    if (all_symbols(data, control, SYM_STP))
      release_controls();

    // Delete idle beats while others wait, as an elastic buffer would, but
    // keep the one that ends a cut frame. The receiver drops the beat that
    // ends a bad frame, so a start symbol in its place would be lost.
    if (push && !channel_dropping
        && !(all_symbols(data, control, SYM_IDL) && channel_queue.size() > 0 && !cut_end))
      channel_queue.push_back({control, data});

    if (channel_state == CHANNEL_IDLE)
      release_controls();
    if (channel_queue.size() > 64)
      fail("loopback queue overflow");
  end

  always @(posedge clk_rx) begin
    logic [L+LANES-1:0] beat;
    // Read the head and then delete it. A 144-bit pop_front here lost beats
    // at full size in Verilator 5.046, though not in Icarus.
    if (channel_queue.size() > 0) begin
      beat = channel_queue[0];
      channel_queue.delete(0);
    end else begin
      beat = {{LANES{1'b1}}, {LANES{SYM_SKP}}};
    end
    for (int i = 0; i < LANES; i++) begin
      for (int k = 15; k > 0; k--)
        lane_history[i][k] = lane_history[i][k-1];
      lane_history[i][0] = {beat[L + i], beat[i*8 +: 8]};
      {rx_lane_control[i], rx_lane_data[i*8 +: 8]} <= lane_history[i][lane_skew[i]];
    end
  end

  // Lane monitor: frame format, CRCs and the replay rules

  typedef enum { MON_IDLE, MON_HEADER, MON_PAYLOAD, MON_CHECK, MON_CONTROL } monitor_state_t;

  monitor_state_t    monitor_state = MON_IDLE;
  logic [31:0]       monitor_crc;
  logic [31:0]       monitor_header;
  int                monitor_remaining;
  logic [31:0]       monitor_signature;
  bit                monitor_sequence_check = 1'b1;
  bit                monitor_injecting = 1'b0;
  bit                monitor_started = 1'b0;
  int                monitor_next_seq = 0;
  logic [31:0]       monitor_frame_signature [1 << SEQ_W];
  bit                monitor_frame_known [1 << SEQ_W];
  int                monitor_frames_new = 0;
  int                monitor_frames_replayed = 0;
  int                monitor_acks = 0;
  int                monitor_naks = 0;
  int                monitor_cuts = 0;
  int                monitor_replay_starts = 0;
  int                monitor_first_replay = -1;
  int                monitor_last_header = -1;
  realtime           monitor_frame_time;

  // ACK and NAK frames sent towards the receiver, with the time by which the
  // transmitter must have taken each one
  int                taken_e = 0;
  bit                taken_valid = 1'b0;
  bit                floor_grace = 1'b0;
  bit                watch_grace = 1'b0;
  int                pending_e [$];
  realtime           pending_time [$];
  bit                e_seen [1 << SEQ_W];
  bit                nak_watch = 1'b0;
  bit                ack_watch = 1'b0;
  bit                watch_active = 1'b0;
  int                watch_e = 0;
  realtime           watch_deadline = 0;
  bit                watch_seen = 1'b0;
  int                watch_checks = 0;

  task automatic control_delivered(input bit nak, input int e, input int queued);
    realtime bound;
    // A control frame sent before the last link reset belongs to the old count
    if (lane_stale)
      return;
    // Lane queue, skew, capture, deskew taps, crossing FIFO and synchronizer
    bound = (queued + max_skew + 8) * rx_period * 1.05 + 4 * tx_period * 1.05;
    pending_e.push_back(e);
    pending_time.push_back($realtime + bound);
    e_seen[e] = 1'b1;
    // A watched number that has already shown up on the lanes has passed
    if (watch_active && watch_seen)
      watch_checks++;
    watch_active = (nak && nak_watch) || (!nak && ack_watch);
    watch_grace = !nak;
    watch_e = e;
    watch_deadline = $realtime + bound;
    watch_seen = 1'b0;
  endtask

  // A frame that starts after a control frame was taken is never behind it.
  // An ACK that does not reload leaves the frame already read in flight, so
  // the frame just before the ACK's number may still follow it once.
  task automatic check_floor(input int seq);
    while (pending_time.size() > 0 && pending_time[0] <= monitor_frame_time) begin
      taken_e = pending_e.pop_front();
      void'(pending_time.pop_front());
      taken_valid = 1'b1;
      floor_grace = 1'b1;
    end
    if (taken_valid && !monitor_injecting && (seq - taken_e + (1 << SEQ_W)) % (1 << SEQ_W) >= (1 << SEQ_W) / 2
        && !(floor_grace && seq == (taken_e + (1 << SEQ_W) - 1) % (1 << SEQ_W)))
      fail($sformatf("frame %0d sent after the transmitter took %0d", seq, taken_e));
    floor_grace = 1'b0;
  endtask

  // Sequence numbers on the lanes run on by one except at a reload, which
  // starts at a number that some ACK or NAK carried
  task automatic check_header_order(input int seq);
    if (monitor_last_header >= 0 && seq != (monitor_last_header + 1) % (1 << SEQ_W)
        && !(seq == monitor_next_seq && !monitor_injecting)) begin
      monitor_replay_starts++;
      if (monitor_first_replay < 0)
        monitor_first_replay = seq;
      if (!e_seen[seq] && seq != 0 && !monitor_injecting)
        fail($sformatf("replay starts at %0d, which no ACK or NAK carried", seq));
    end
    if (watch_active && monitor_frame_time > watch_deadline && !watch_seen && watch_grace
        && seq == (watch_e + (1 << SEQ_W) - 1) % (1 << SEQ_W)) begin
      watch_grace = 1'b0;
    end else if (watch_active && monitor_frame_time > watch_deadline) begin
      watch_checks++;
      if (!watch_seen && seq != watch_e)
        fail($sformatf("first frame after the control frame for %0d carries %0d", watch_e, seq));
      watch_active = 1'b0;
    end else if (watch_active && seq == watch_e) begin
      watch_seen = 1'b1;
    end
    monitor_last_header = seq;
  endtask

  bit monitor_stale = 1'b0;

  always @(posedge clk_tx) begin
    logic [L-1:0]     data;
    logic [LANES-1:0] control;
    data    = tx_lane_data;
    control = tx_lane_control;

    // Sequence numbers start again after a reset of either link domain
    if (!rst_tx_n || !rst_rx_n) begin
      monitor_started     = 1'b0;
      monitor_last_header = -1;
      taken_valid         = 1'b0;
      watch_active        = 1'b0;
      pending_e.delete();
      pending_time.delete();
      for (int i = 0; i < (1 << SEQ_W); i++)
        e_seen[i] = 1'b0;
      monitor_stale = 1'b1;
    end

    if (!rst_tx_n) begin
      monitor_state = MON_IDLE;
    end else case (monitor_state)
      MON_IDLE: begin
        if (control != '1) begin
          if (!monitor_injecting)
            fail("data symbols outside a frame");
        end else if (all_symbols(data, control, SYM_STP)) begin
          monitor_state      = MON_HEADER;
          monitor_frame_time = $realtime;
          // The replay state is reset a few edges after a port falls, so a
          // frame on the lanes while a port is low belongs to neither count
          monitor_stale      = !rst_tx_n || !rst_rx_n;
        end else if (all_symbols(data, control, SYM_SDP))
          monitor_state = MON_CONTROL;
        else if (!all_symbols(data, control, SYM_IDL) && !all_symbols(data, control, SYM_COM))
          fail($sformatf("unknown ordered beat %h/%h", control, data));
      end

      MON_HEADER: begin
        if (control != '0) begin
          // A reload may cut a frame right after its start
          monitor_state = MON_IDLE;
          monitor_cuts++;
        end else begin
          monitor_header    = 32'(data[15:0]);
          monitor_crc       = fcs_beat('1, data);
          monitor_remaining = int'(data[11:8]) + 1;
          monitor_signature = crc32_bytes(32'h0, data);
          if ((data >> 16) != '0 || monitor_remaining > MAX_BEATS || (data[7:0] >> SEQ_W) != 0
              || data[15:13] >= CHANNELS) begin
            if (!monitor_injecting)
              fail($sformatf("malformed header %h", data[15:0]));
            monitor_state = MON_IDLE;
          end else begin
            monitor_state = MON_PAYLOAD;
            if (!monitor_stale)
              check_header_order(int'(data[7:0]));
          end
        end
      end

      MON_PAYLOAD: begin
        if (control != '0) begin
          // A reload or a reset behind the transmitter cuts a frame short
          monitor_state = MON_IDLE;
          monitor_cuts++;
        end else begin
          monitor_crc       = fcs_beat(monitor_crc, data);
          monitor_signature = crc32_bytes(monitor_signature, data);
          monitor_remaining--;
          if (monitor_remaining == 0)
            monitor_state = MON_CHECK;
        end
      end

      MON_CHECK: begin
        monitor_state = MON_IDLE;
        if (control == '0 && 32'(data[FCS_W-1:0]) === monitor_crc && (data >> FCS_W) == '0) begin
          if (!monitor_stale) begin
            check_floor(int'(monitor_header[SEQ_W-1:0]));
            check_sequence(int'(monitor_header[SEQ_W-1:0]), monitor_signature);
          end
        end else if (!monitor_injecting) begin
          fail($sformatf("frame check sequence %h, expected %h", data[FCS_W-1:0], monitor_crc));
        end else if (monitor_started && int'(monitor_header[SEQ_W-1:0]) == monitor_next_seq) begin
          // The design's own injector hit this frame, so its content is unknown
          monitor_frame_known[monitor_next_seq] = 1'b0;
          monitor_next_seq = (monitor_next_seq + 1) % (1 << SEQ_W);
        end
      end

      MON_CONTROL: begin
        monitor_state = MON_IDLE;
        if (control != '0 || (data >> 16) != '0 || data[15:9] !== crc7_bits('1, 16'(data[8:0]), 9)
            || (data[7:0] >> SEQ_W) != 0) begin
          if (!monitor_injecting)
            fail($sformatf("control frame %h has a bad check sequence", data[15:0]));
        end else if (data[8]) begin
          monitor_naks++;
        end else begin
          monitor_acks++;
        end
      end
    endcase
  end

  // A data frame is either the next new sequence number or a replay of a
  // held one with exactly the content it had when it was new
  task automatic check_sequence(input int seq, input logic [31:0] signature);
    int behind;
    if (monitor_sequence_check && (!monitor_started || seq == monitor_next_seq)) begin
      monitor_started = 1'b1;
      monitor_frame_signature[seq] = signature;
      monitor_frame_known[seq] = 1'b1;
      monitor_next_seq = (seq + 1) % (1 << SEQ_W);
      monitor_frames_new++;
    end else if (monitor_sequence_check && monitor_injecting
                 && (seq - monitor_next_seq + (1 << SEQ_W)) % (1 << SEQ_W) <= WINDOW) begin
      // Frames whose header the injector hit were not seen as new
      while (monitor_next_seq != seq) begin
        monitor_frame_known[monitor_next_seq] = 1'b0;
        monitor_next_seq = (monitor_next_seq + 1) % (1 << SEQ_W);
      end
      monitor_frame_signature[seq] = signature;
      monitor_frame_known[seq] = 1'b1;
      monitor_next_seq = (seq + 1) % (1 << SEQ_W);
      monitor_frames_new++;
    end else if (monitor_sequence_check) begin
      behind = (monitor_next_seq - seq + (1 << SEQ_W)) % (1 << SEQ_W);
      if (behind > WINDOW)
        fail($sformatf("frame %0d is neither new (%0d) nor held", seq, monitor_next_seq));
      else if (!monitor_frame_known[seq]) begin
        monitor_frame_signature[seq] = signature;
        monitor_frame_known[seq] = 1'b1;
      end
      else if (monitor_frame_signature[seq] !== signature)
        fail($sformatf("replayed frame %0d differs from the original", seq));
      monitor_frames_replayed++;
    end
  endtask

  // Register port

  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] value,
                            output logic [31:0] result);
    // Drive and sample on the falling edge, clear of the design's own edge
    @(negedge clk_core);
    cfg_valid   = 1'b1;
    cfg_write   = write;
    cfg_address = address;
    cfg_wdata   = value;
    while (!cfg_ready)
      @(negedge clk_core);
    @(negedge clk_core);
    cfg_valid = 1'b0;
    result = 'x;
    if (!write) begin
      if (!cfg_rvalid)
        fail("read data not valid one cycle after the read");
      result = cfg_rdata;
    end
  endtask

  task automatic cfg_write_word(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] unused;
    cfg_access(1'b1, address, value, unused);
  endtask

  task automatic cfg_read_word(input logic [7:0] address, output logic [31:0] value);
    cfg_access(1'b0, address, '0, value);
  endtask

  task automatic wait_status_clear(input int mask);
    logic [31:0] status;
    int polls;
    polls = 0;
    status = '1;
    while ((status & mask) != 0 && polls <= 200) begin
      cfg_read_word(ADDR_STATUS, status);
      polls++;
    end
    if ((status & mask) != 0)
      fail($sformatf("status bits %0h stay set", status & mask));
  endtask

  // Load both configuration words and apply them
  task automatic configure(input int timeout, input int align, input bit inject,
                           input logic [15:0] tx_enable, input logic [15:0] rx_enable);
    logic [31:0] value;
    cfg_write_word(ADDR_CONFIG0, {7'd0, inject, 8'(align), 16'(timeout)});
    cfg_write_word(ADDR_CONFIG1, {rx_enable, tx_enable});
    cfg_write_word(ADDR_COMMAND, 32'h1);
    wait_status_clear(32'h1);
    cfg_read_word(ADDR_SHADOW0, value);
    if (value !== {7'd0, inject, 8'(align), 16'(timeout)})
      fail($sformatf("shadow word 0 reads %h", value));
    cfg_read_word(ADDR_SHADOW1, value);
    if (value[CHANNELS-1:0] !== tx_enable[CHANNELS-1:0] || value[16 +: CHANNELS] !== rx_enable[CHANNELS-1:0])
      fail($sformatf("shadow word 1 reads %h", value));
    for (int c = 0; c < CHANNELS; c++) begin
      tx_channel_enabled[c] = tx_enable[c];
      rx_channel_enabled[c] = rx_enable[c];
    end
  endtask

  function automatic int saturated(input int value, input int width);
    return width >= 31 || value < (1 << width) - 1 ? value : (1 << width) - 1;
  endfunction

  // Compare the per-channel frame counters with the scoreboard
  task automatic check_channel_counters();
    logic [31:0] value;
    for (int c = 0; c < CHANNELS; c++) begin
      cfg_read_word(BASE_CHANNEL + 8'(c * 8), value);
      if (value !== 32'(saturated(frames_sent_per_channel[c], COUNT_W)))
        fail($sformatf("channel %0d sent %0d frames, counter reads %0d", c, frames_sent_per_channel[c], value));
      cfg_read_word(BASE_CHANNEL + 8'(c * 8 + 3), value);
      if (value !== 32'(saturated(frames_received_per_channel[c], COUNT_W)))
        fail($sformatf("channel %0d received %0d frames, counter reads %0d", c, frames_received_per_channel[c], value));
    end
  endtask

  // Take a snapshot of the link counters and read them
  logic [31:0] tx_count [8];
  logic [31:0] rx_count [8];
  logic [31:0] lane_count [LANES];

  task automatic read_link_counters();
    logic [31:0] value;
    cfg_write_word(ADDR_COMMAND, 32'h2);
    wait_status_clear(32'h2);
    for (int n = 0; n < 8; n++) begin
      cfg_read_word(BASE_TX + 8'(n), value);
      tx_count[n] = value;
      cfg_read_word(BASE_RX + 8'(n), value);
      rx_count[n] = value;
    end
    for (int n = 0; n < LANES; n++) begin
      cfg_read_word(BASE_LANE + 8'(n), value);
      lane_count[n] = value;
    end
    $display("%t: counters tx %0d %0d %0d %0d %0d %0d %0d %0d, rx %0d %0d %0d %0d %0d %0d %0d %0d",
             $realtime, tx_count[0], tx_count[1], tx_count[2], tx_count[3], tx_count[4], tx_count[5],
             tx_count[6], tx_count[7], rx_count[0], rx_count[1], rx_count[2], rx_count[3],
             rx_count[4], rx_count[5], rx_count[6], rx_count[7]);
  endtask

  // Read the held snapshot again, without a new command
  task automatic check_snapshot_held(input string where);
    logic [31:0] value;
    for (int n = 0; n < 8; n++) begin
      cfg_read_word(BASE_TX + 8'(n), value);
      if (value != tx_count[n])
        fail($sformatf("transmit snapshot word %0d reads %0d %s, %0d before", n, value, where, tx_count[n]));
      cfg_read_word(BASE_RX + 8'(n), value);
      if (value != rx_count[n])
        fail($sformatf("receive snapshot word %0d reads %0d %s, %0d before", n, value, where, rx_count[n]));
    end
    for (int n = 0; n < LANES; n++) begin
      cfg_read_word(BASE_LANE + 8'(n), value);
      if (value != lane_count[n])
        fail($sformatf("lane snapshot word %0d reads %0d %s, %0d before", n, value, where, lane_count[n]));
    end
  endtask

  // Data frames on the transmit lanes
  // Followed apart from the lane monitor, because that monitor's replay
  // checks rely on seeing every reset of the link at a clk_tx edge, and a
  // short pulse can fall between two edges.

  typedef enum { TAP_IDLE, TAP_HEADER, TAP_PAYLOAD, TAP_CHECK } tap_state_t;

  tap_state_t    tap_state = TAP_IDLE;
  logic [15:0]   tap_header;
  logic [31:0]   tap_crc;
  logic [31:0]   tap_signature;
  int            tap_remaining;
  realtime       tap_start;
  logic [15:0]   lane_headers [$];
  bit            lane_content_check = 1'b0;

  always @(posedge clk_tx) begin
    logic [L-1:0]     data;
    logic [LANES-1:0] control;
    data    = tx_lane_data;
    control = tx_lane_control;
    case (tap_state)
      TAP_IDLE: begin
        if (all_symbols(data, control, SYM_STP)) begin
          tap_state = TAP_HEADER;
          tap_start = $realtime;
        end
      end

      TAP_HEADER: begin
        if (control == '0)
          tap_state = TAP_PAYLOAD;
        else
          tap_state = TAP_IDLE;
        tap_header    = data[15:0];
        tap_crc       = fcs_beat('1, data);
        tap_signature = '0;
        tap_remaining = int'(data[11:8]) + 1;
      end

      TAP_PAYLOAD: begin
        if (control != '0) begin
          tap_state = TAP_IDLE;
        end else begin
          tap_crc       = fcs_beat(tap_crc, data);
          tap_signature = crc32_bytes(tap_signature, data);
          tap_remaining--;
          if (tap_remaining == 0)
            tap_state = TAP_CHECK;
        end
      end

      TAP_CHECK: begin
        tap_state = TAP_IDLE;
        if (control == '0 && 32'(data[FCS_W-1:0]) === tap_crc && (data >> FCS_W) == '0) begin
          lane_headers.push_back(tap_header);
          if (lane_content_check)
            check_lane_frame(tap_header, tap_signature, tap_start);
        end else if (control == '0 && lane_content_check) begin
          fail($sformatf("frame %0d ends with a bad check sequence", tap_header[7:0]));
        end
      end
    endcase
  end

  // Packets taken at the core transmit port

  logic [31:0]   taken_signature [$];
  int            taken_length [$];
  int            taken_channel [$];
  realtime       taken_time [$];
  realtime       taken_on_lanes [$];
  logic [31:0]   taking_signature;
  int            taking_length = 0;
  int            taking_channel;
  realtime       taking_time;

  always @(posedge clk_core) begin
    if (lane_content_check && tx_valid && tx_ready) begin
      if (taking_length == 0) begin
        taking_signature = '0;
        taking_channel   = int'(tx_channel);
        taking_time      = $realtime;
      end
      taking_signature = crc32_bytes(taking_signature, tx_data);
      taking_length++;
      if (tx_last) begin
        taken_signature.push_back(taking_signature);
        taken_length.push_back(taking_length);
        taken_channel.push_back(taking_channel);
        taken_time.push_back(taking_time);
        taken_on_lanes.push_back(-1.0);
        taking_length = 0;
      end
    end
  end

  // Falls of the reset ports, for the checks that span a reset
  realtime       flush_falls [$];
  realtime       restart_falls [$];
  realtime       rx_drop_excuses [$];

  // A good frame on the lanes must be a packet that the core sent, on the
  // channel that the core gave it. A packet taken before a reset of the
  // transmit FIFO never goes out new after it, and a frame sent before a
  // restart of the replay state is never sent again after it. Frames that
  // start within the margin may have left before the reset took effect.
  task automatic check_lane_frame(input logic [15:0] header, input logic [31:0] signature,
                                  input realtime start);
    int      found;
    int      length;
    int      channel;
    realtime margin;
    found   = -1;
    length  = int'(header[11:8]) + 1;
    channel = int'(header[15:13]);
    margin  = 64 * tx_period;
    for (int i = taken_signature.size() - 1; i >= 0 && found < 0; i--)
      if (taken_signature[i] == signature && taken_length[i] == length && taken_channel[i] == channel
          && taken_time[i] < start)
        found = i;
    if (found < 0) begin
      for (int i = taken_signature.size() - 1; i >= 0 && found < 0; i--)
        if (taken_signature[i] == signature && taken_length[i] == length && taken_time[i] < start)
          found = i;
      if (found >= 0)
        fail($sformatf("frame %0d on the lanes has channel %0d, but the core sent its payload on channel %0d",
                       header[7:0], channel, taken_channel[found]));
      else
        fail($sformatf("frame %0d on the lanes (channel %0d, %0d beats) carries no payload that the core sent",
                       header[7:0], channel, length));
      return;
    end

    if (taken_on_lanes[found] < 0) begin
      foreach (flush_falls[i])
        if (taken_time[found] < flush_falls[i] && flush_falls[i] + margin < start)
          fail($sformatf("frame %0d carries a packet taken at %t, before the transmit FIFO reset at %t",
                         header[7:0], taken_time[found], flush_falls[i]));
      taken_on_lanes[found] = start;
    end else begin
      foreach (restart_falls[i])
        if (taken_on_lanes[found] < restart_falls[i] && restart_falls[i] + margin < start)
          fail($sformatf("frame %0d repeats a frame sent at %t, before the link restart at %t",
                         header[7:0], taken_on_lanes[found], restart_falls[i]));
    end
  endtask

  // A waiting receive beat stays, with its data, until it is taken. A reset
  // of the port's logic may drop it once, within a bound after the port falls.
  bit            rx_hold_check = 1'b0;
  logic          rx_waiting = 1'b0;
  logic [L+CW:0] rx_waiting_beat;

  always @(posedge clk_core) begin
    if (rx_hold_check && rx_waiting && (!rx_valid || {rx_last, rx_channel, rx_data} !== rx_waiting_beat)) begin
      while (rx_drop_excuses.size() > 0 && rx_drop_excuses[0] + 32 * core_period < $realtime)
        void'(rx_drop_excuses.pop_front());
      if (rx_drop_excuses.size() > 0)
        void'(rx_drop_excuses.pop_front());
      else
        fail(rx_valid ? "receive beat changed while it waited" : "rx_valid fell without a transfer");
    end
    rx_waiting      = rx_valid && !rx_ready;
    rx_waiting_beat = {rx_last, rx_channel, rx_data};
  end

  // Outputs and state of each domain change only at its own clock edges
  // Each group is sampled 1 ps after its clock edge and 1 ps after any
  // event between edges. Comparing values rather than events ignores the
  // zero-time steps that a simulator takes through combinational blocks.

  bit            edge_check = 1'b0;
  realtime       core_edge_time = 0;
  realtime       tx_edge_time = 0;
  realtime       rx_edge_time = 0;
  logic [2:0]    port_group_edge;
  logic [63:0]   replay_group_edge;
  logic [2:0]    drain_group_edge;

  function automatic logic [2:0] port_group();
    return {tx_ready, rx_valid, cfg_ready};
  endfunction

  always @(posedge clk_core) begin
    core_edge_time = $realtime;
    #0.001;
    port_group_edge = port_group();
  end

  always @(tx_ready or rx_valid or cfg_ready) begin
    if (edge_check && $realtime != core_edge_time) begin
      #0.001;
      if (port_group() !== port_group_edge)
        fail($sformatf("tx_ready, rx_valid, cfg_ready went from %b to %b %0.3f ns after a clk_core edge",
                       port_group_edge, port_group(), $realtime - core_edge_time));
    end
  end

  // Check the replay state and the receive drain from inside the design
  // Only run.py defines LINK_BENCH_PROBES. Sign-off's bench must stay at the
  // ports, so there reset_edges checks the ports alone.
`ifdef LINK_BENCH_PROBES
  `include "link_probes.svh"
`endif

  // Test steps

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_tx(input int cycles);
    repeat (cycles) @(posedge clk_tx);
  endtask

  // Wait for the next replay to start on the lanes
  task automatic wait_replay_start(input int limit);
    int start_count;
    int cycles;
    start_count = monitor_replay_starts;
    cycles = 0;
    while (monitor_replay_starts == start_count && cycles < limit) begin
      @(posedge clk_tx);
      cycles++;
    end
    if (monitor_replay_starts == start_count)
      fail("no replay started");
  endtask

  // Wait until packets arrive, such as after the hold-off of a restart
  task automatic wait_packets(input int count, input int limit);
    int target;
    int cycles;
    target = packets_received + count;
    cycles = 0;
    while (packets_received < target && cycles < limit) begin
      @(posedge clk_core);
      cycles++;
    end
    if (packets_received < target)
      fail($sformatf("no packet arrived in %0d cycles", limit));
  endtask

  // Wait until the monitor has judged the frame after a watched control frame
  task automatic wait_watch(input int limit);
    int start_count;
    int cycles;
    start_count = watch_checks;
    cycles = 0;
    while (watch_checks == start_count && cycles < limit) begin
      @(posedge clk_tx);
      cycles++;
    end
    if (watch_checks == start_count)
      fail("the frame after the watched control frame never came");
  endtask

  // With control frames held, the timer replays the window once a period.
  // Release the newest held one so that it reaches the transmitter about
  // offset cycles after the next replay starts.
  task automatic release_during_replay(input int offset);
    longint first_start;
    int     period;
    int     delay;
    wait_replay_start(4000);
    first_start = tx_cycle;
    wait_replay_start(4000);
    period = int'(tx_cycle - first_start);
    delay  = period - 12 + offset;
    wait_tx(delay > 0 ? delay : 0);
    ack_watch      = 1'b1;
    nak_watch      = 1'b1;
    release_newest = 1'b1;
    wait_watch(4000);
    ack_watch = 1'b0;
    nak_watch = 1'b0;
  endtask

  function automatic int count_of(input int value);
    return saturated(value, COUNT_W);
  endfunction

  task automatic start_traffic(input int packets, input int beats);
    max_packet_beats = beats;
    packets_to_send += packets;
    sending = 1'b1;
  endtask

  // Wait until every packet that must arrive has arrived
  function automatic bit packets_pending();
    bit pending;
    pending = packets_to_send > 0 || packet_active;
    for (int i = 0; i < expected_optional.size(); i++)
      if (!expected_optional[i])
        pending = 1'b1;
    return pending;
  endfunction

  task automatic drain(input int limit_cycles);
    int cycles;
    cycles = 0;
    while (cycles < limit_cycles && packets_pending()) begin
      @(posedge clk_core);
      cycles++;
    end
    if (cycles == limit_cycles)
      fail($sformatf("%0d packets still outstanding", expected_length.size()));
    // Let optional packets that are still on their way land
    wait_core(400);
    $display("%t: %0d packets sent, %0d received, %0d lost where allowed",
             $realtime, packets_sent, packets_received, packets_lost);
  endtask

  task automatic power_on();
    rst_core_n = 1'b0;
    rst_tx_n   = 1'b0;
    rst_rx_n   = 1'b0;
    #50;
    rst_tx_n   = 1'b1;
    rst_rx_n   = 1'b1;
    rst_core_n = 1'b1;
    for (int c = 0; c < CHANNELS; c++) begin
      tx_channel_enabled[c] = 1'b1;
      rx_channel_enabled[c] = 1'b1;
    end
  endtask

  // Reset one domain alone, mid-traffic, then use its port in the first
  // cycle that the port is ready again
  localparam int CORE = 0;
  localparam int TX   = 1;
  localparam int RX   = 2;

  task automatic reset_domain(input int domain, input int cycles);
    $display("%t: reset of %s for %0d cycles", $realtime,
             domain == CORE ? "clk_core" : domain == TX ? "clk_tx" : "clk_rx", cycles);
    if (domain == CORE || domain == TX)
      tx_port_in_reset = 1'b1;
    case (domain)
      CORE: begin
        #(random_below(1000) / 100.0);
        rst_core_n = 1'b0;
        mark_all_optional();
        rx_port_in_reset = 1'b1;
        repeat (cycles) @(posedge clk_core);
        rst_core_n = 1'b1;
        for (int c = 0; c < CHANNELS; c++) begin
          tx_channel_enabled[c] = 1'b1;
          rx_channel_enabled[c] = 1'b1;
        end

        // Read the identity register in the first ready cycle
        @(negedge clk_core);
        cfg_valid   = 1'b1;
        cfg_write   = 1'b0;
        cfg_address = ADDR_ID;
        while (!cfg_ready)
          @(negedge clk_core);
        @(negedge clk_core);
        cfg_valid = 1'b0;
        rx_port_in_reset = 1'b0;
        if (!cfg_rvalid || cfg_rdata !== {8'(LANES), 8'(CHANNELS), 8'(MAX_BEATS), 8'h4C})
          fail($sformatf("first read after the core reset returned %h", cfg_rdata));
      end
      TX: begin
        @(posedge clk_tx);
        #(random_below(1000) / 100.0);
        rst_tx_n = 1'b0;
        mark_all_optional();
        repeat (cycles) @(posedge clk_tx);
        rst_tx_n = 1'b1;
      end
      RX: begin
        @(posedge clk_rx);
        #(random_below(1000) / 100.0);
        rst_rx_n = 1'b0;
        mark_all_optional();
        rx_port_in_reset = 1'b1;
        repeat (cycles) @(posedge clk_rx);
        rst_rx_n = 1'b1;
        rx_port_in_reset = 1'b0;
      end
      default: fail("unknown domain");
    endcase

    // Offer a beat in the first cycle the transmit port is ready again
    if (domain == CORE || domain == TX) begin
      @(negedge clk_core);
      while (!tx_ready)
        @(negedge clk_core);
      tx_port_in_reset = 1'b0;
      if (!tx_valid)
        fail("no beat offered in the first ready cycle");
    end
  endtask

  // Lane observer: alignment beats and control frames as sent

  longint            lane_beat = 0;
  longint            last_com_beat = -1;
  int                com_count = 0;
  int                com_gap = 0;
  int                com_gap_busy = 0;
  int                busy_since_com = 0;
  bit                sdp_before = 1'b0;
  int                acks_sent [1 << SEQ_W];

  always @(posedge clk_tx) begin
    lane_beat++;
    if (all_symbols(tx_lane_data, tx_lane_control, SYM_COM)) begin
      if (last_com_beat >= 0) begin
        com_gap      = int'(lane_beat - last_com_beat);
        com_gap_busy = busy_since_com;
      end
      last_com_beat  = lane_beat;
      busy_since_com = 0;
      com_count++;
    end else if (!all_symbols(tx_lane_data, tx_lane_control, SYM_IDL)) begin
      busy_since_com++;
    end
    if (sdp_before && tx_lane_control == '0 && !tx_lane_data[8])
      acks_sent[int'(tx_lane_data[SEQ_W-1:0])]++;
    sdp_before = all_symbols(tx_lane_data, tx_lane_control, SYM_SDP);
  end

  task automatic wait_com(input int limit);
    int start_count;
    int cycles;
    start_count = com_count;
    cycles = 0;
    while (com_count == start_count && cycles < limit) begin
      @(posedge clk_tx);
      cycles++;
    end
    if (com_count == start_count)
      fail($sformatf("no alignment beat for %0d cycles", limit));
  endtask

  // Check the alignment period on the lanes. A gap that held a frame or a
  // control frame is not judged, because the COM waits for its end.
  task automatic check_com_period(input int interval, input string where);
    int judged;
    judged = 0;
    wait_com(4 * 258);
    for (int gap = 0; gap < 3 && judged == 0; gap++) begin
      wait_com(4 * 258);
      if (com_gap_busy == 0) begin
        judged++;
        if (com_gap != interval + 2)
          fail($sformatf("%s: alignment beats %0d beats apart, SHADOW0 gives interval %0d",
                         where, com_gap, interval));
      end
    end
    if (judged == 0)
      fail($sformatf("%s: the lanes were never idle between alignment beats", where));
  endtask

  // Frames taken at the core transmit port, for the frame content checks

  bit                frame_check = 1'b0;
  logic [31:0]       taken_signatures [$];
  logic [L-1:0]      taken_beats [$];
  int                frame_taken_channel [$];
  int                frame_taken_length [$];
  bit                taken_last [$];
  bit                taken_optional [$];
  logic [L-1:0]      take_beats [$];
  logic [31:0]       take_crc;
  int                take_channel = 0;
  bit                take_optional = 1'b0;
  bit                take_in_packet = 1'b0;
  int                packet_beats_taken = 0;
  int                pause_after_beat = -1;
  int                delivered_beat [CHANNELS];
  bit                delivery_lost [CHANNELS];

  // Signature of a frame: its channel, its length and its beats in order
  function automatic logic [31:0] frame_signature(input int channel, input int length,
                                                  input logic [31:0] beats_crc);
    return crc32_bytes(beats_crc, L'({channel[7:0], length[7:0]}));
  endfunction

  function automatic bit frame_taken(input logic [31:0] signature);
    for (int i = 0; i < taken_signatures.size(); i++)
      if (taken_signatures[i] == signature)
        return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge clk_core) begin
    if (!rst_core_n || !rst_tx_n) begin
      take_beats.delete();
      take_in_packet = 1'b0;
    end else if (frame_check && tx_valid && tx_ready) begin
      if (!take_in_packet) begin
        take_channel       = int'(tx_channel);
        take_optional      = !tx_channel_enabled[take_channel];
        packet_beats_taken = 0;
      end
      take_in_packet = !tx_last;
      packet_beats_taken++;
      take_crc = take_beats.size() == 0 ? crc32_bytes('1, tx_data) : crc32_bytes(take_crc, tx_data);
      take_beats.push_back(tx_data);
      if (tx_last || take_beats.size() == MAX_BEATS) begin
        taken_signatures.push_back(frame_signature(take_channel, take_beats.size(), take_crc));
        frame_taken_channel.push_back(take_channel);
        frame_taken_length.push_back(take_beats.size());
        taken_last.push_back(tx_last);
        taken_optional.push_back(take_optional);
        while (take_beats.size() > 0)
          taken_beats.push_back(take_beats.pop_front());
      end
      // Hold the driver so that a commit lands after a chosen beat
      if (take_in_packet && packet_beats_taken == pause_after_beat)
        stall_percent = 100;
    end
  end

  // Every data frame on the lanes with a good check sequence carries the
  // beats of one frame that the core port took, in order
  int                lane_check_state = 0;
  int                lane_check_left = 0;
  int                lane_check_channel = 0;
  logic [31:0]       lane_check_crc;
  int                lane_check_beats = 0;
  logic [31:0]       lane_check_content;

  always @(posedge clk_tx) begin
    if (!frame_check || !rst_tx_n) begin
      lane_check_state = 0;
    end else if (all_symbols(tx_lane_data, tx_lane_control, SYM_STP)) begin
      lane_check_state = 1;
    end else if (tx_lane_control != '0) begin
      lane_check_state = 0;
    end else if (lane_check_state == 1) begin
      lane_check_channel = int'(tx_lane_data[15:13]);
      lane_check_left    = int'(tx_lane_data[11:8]) + 1;
      lane_check_crc     = fcs_beat('1, tx_lane_data);
      lane_check_beats   = 0;
      lane_check_state   = 2;
    end else if (lane_check_state == 2) begin
      lane_check_crc     = fcs_beat(lane_check_crc, tx_lane_data);
      lane_check_content = lane_check_beats == 0 ? crc32_bytes('1, tx_lane_data)
                                                 : crc32_bytes(lane_check_content, tx_lane_data);
      lane_check_beats++;
      lane_check_left--;
      if (lane_check_left == 0)
        lane_check_state = 3;
    end else if (lane_check_state == 3) begin
      lane_check_state = 0;
      if (32'(tx_lane_data[FCS_W-1:0]) === lane_check_crc
          && !frame_taken(frame_signature(lane_check_channel, lane_check_beats, lane_check_content)))
        fail($sformatf("frame of %0d beats on channel %0d on the lanes, with a good check sequence, is no frame that the core port took",
                       lane_check_beats, lane_check_channel));
    end
  end

  // Beats at the core receive port are whole frames that the core port took,
  // in order. Frames of a packet that started on a disabled channel may be
  // missing.
  task automatic forget_frame(input int index, input int offset);
    for (int i = 0; i < frame_taken_length[index]; i++)
      taken_beats.delete(offset);
    frame_taken_channel.delete(index);
    frame_taken_length.delete(index);
    taken_last.delete(index);
    taken_optional.delete(index);
  endtask

  always @(posedge clk_core) begin
    if (frame_check && rx_valid && rx_ready) begin
      int channel;
      int index;
      int offset;
      bit matched;
      channel = int'(rx_channel);
      matched = delivery_lost[channel];
      // After a wrong beat, look again from the next packet
      if (delivery_lost[channel] && rx_last)
        delivery_lost[channel] = 1'b0;
      while (!matched) begin
        // Find the oldest frame taken on this channel
        index  = 0;
        offset = 0;
        while (index < frame_taken_channel.size() && frame_taken_channel[index] != channel) begin
          offset += frame_taken_length[index];
          index++;
        end
        if (index == frame_taken_channel.size()) begin
          fail($sformatf("beat %h on channel %0d at the receive port was never taken for it", rx_data, channel));
          matched = 1'b1;
          delivery_lost[channel] = !rx_last;
        end else if (delivered_beat[channel] == 0 && taken_optional[index] && taken_beats[offset] !== rx_data) begin
          forget_frame(index, offset);
        end else if (taken_beats[offset + delivered_beat[channel]] !== rx_data) begin
          fail($sformatf("beat %0d of a frame on channel %0d differs from the beat taken",
                         delivered_beat[channel], channel));
          forget_frame(index, offset);
          delivered_beat[channel] = 0;
          delivery_lost[channel]  = !rx_last;
          matched = 1'b1;
        end else begin
          matched = 1'b1;
          delivered_beat[channel]++;
          if (rx_last !== (taken_last[index] && delivered_beat[channel] == frame_taken_length[index]))
            fail($sformatf("rx_last is %b at beat %0d of a frame on channel %0d", rx_last,
                           delivered_beat[channel] - 1, channel));
          if (delivered_beat[channel] == frame_taken_length[index]) begin
            forget_frame(index, offset);
            delivered_beat[channel] = 0;
          end
        end
      end
    end
  end

  // Reset pulses of a few cycles of each port's own clock

  // Let a reset port fall within a quarter cycle after a falling edge of
  // clk_core, clear of the rising edge at which the ready checks sample.
  task automatic before_fall();
    @(negedge clk_core);
    #(CORE_PERIOD * (1 + random_below(4)) / 16.0);
  endtask

  task automatic pulse_ports(input bit core, input bit tx, input bit rx, input int cycles);
    mark_all_optional();
    if (rx)
      rx_port_in_reset = 1'b1;
    before_fall();
    if (core) rst_core_n = 1'b0;
    if (tx)   rst_tx_n   = 1'b0;
    if (rx)   rst_rx_n   = 1'b0;
    if (tx)
      repeat (cycles) @(posedge clk_tx);
    else if (rx)
      repeat (cycles) @(posedge clk_rx);
    else
      repeat (cycles) @(posedge clk_core);
    #(random_below(100) * TX_PERIOD / 100.0);
    rst_core_n = 1'b1;
    rst_tx_n   = 1'b1;
    rst_rx_n   = 1'b1;
    rx_port_in_reset = 1'b0;
  endtask

  // Wait until no domain is in reset and the receive lanes are locked
  task automatic wait_link_up(input int limit);
    logic [31:0] status;
    int polls;
    wait_tx(40);
    polls = 0;
    status = '0;
    while (!((status & 32'h1C) == 32'h10) && polls < limit) begin
      cfg_read_word(ADDR_STATUS, status);
      polls++;
    end
    if ((status & 32'h1C) != 32'h10)
      fail($sformatf("STATUS reads %h after a reset", status));
  endtask

  // Read the shadow after a reset and check that the lanes follow it
  task automatic check_config_follows(input logic [31:0] expected, input string where);
    logic [31:0] shadow0;
    logic [31:0] shadow1;
    wait_tx(40);
    wait_status_clear(32'hD);
    cfg_read_word(ADDR_SHADOW0, shadow0);
    cfg_read_word(ADDR_SHADOW1, shadow1);
    if (shadow0 !== expected)
      fail($sformatf("%s: SHADOW0 reads %h, expected %h", where, shadow0, expected));
    check_com_period(int'(shadow0[23:16]), where);
  endtask

  // Drive rst_core_n low across a reset of rst_rx_n, and of rst_tx_n in some
  // rounds. Each port falls clear of a rising edge of clk_core and rises at a
  // random sixteenth of a core cycle. The receive reset ends up to four core
  // cycles ahead of the core reset, so that the core sees both domains leave
  // reset within a few cycles.
  task automatic overlap_core_reset(input bit with_tx);
    int fall [3];
    int rise [3];
    int rise_step [3];
    int length;
    int last;
    fall[CORE] = 12 + random_below(4);
    rise[CORE] = fall[CORE] + 2 + random_below(10);
    rise[RX]   = rise[CORE] - random_below(rise[CORE] - fall[CORE] < 5 ? rise[CORE] - fall[CORE] : 5);
    fall[RX]   = fall[CORE] - 4 + random_below(rise[RX] - fall[CORE] + 3);
    length     = 2 + random_below(10);
    fall[TX]   = fall[RX] - length + 1 + random_below(rise[RX] - fall[RX] + length - 1);
    fall[TX]   = fall[TX] < 0 ? 0 : fall[TX];
    rise[TX]   = with_tx ? fall[TX] + length : fall[TX];
    last       = 0;
    for (int port = 0; port < 3; port++) begin
      rise_step[port] = random_below(13);
      if (rise[port] > last)
        last = rise[port];
    end
    mark_all_optional();
    rx_port_in_reset = 1'b1;
    for (int cycle = 0; cycle <= last; cycle++) begin
      @(negedge clk_core);
      #(CORE_PERIOD / 16.0);
      if (cycle == fall[CORE]) rst_core_n = 1'b0;
      if (cycle == fall[RX])   rst_rx_n   = 1'b0;
      if (cycle == fall[TX] && with_tx) rst_tx_n = 1'b0;
      for (int step = 0; step < 13; step++) begin
        if (cycle == rise[CORE] && step == rise_step[CORE]) rst_core_n = 1'b1;
        if (cycle == rise[RX] && step == rise_step[RX])     rst_rx_n   = 1'b1;
        if (cycle == rise[TX] && step == rise_step[TX])     rst_tx_n   = 1'b1;
        #(CORE_PERIOD / 16.0);
      end
    end
    rx_port_in_reset = 1'b0;
  endtask

  // Wait until the lanes have carried a number of data frames
  task automatic wait_frames_out(input int count, input int limit);
    int start_count;
    int cycles;
    start_count = monitor_frames_new + monitor_frames_replayed;
    cycles = 0;
    while (monitor_frames_new + monitor_frames_replayed < start_count + count && cycles < limit) begin
      @(posedge clk_tx);
      cycles++;
    end
    if (monitor_frames_new + monitor_frames_replayed < start_count + count)
      fail($sformatf("fewer than %0d frames left on the lanes in %0d cycles", count, limit));
  endtask

  task automatic wait_ack_sent(input int e, input int limit);
    int start_count;
    int cycles;
    start_count = acks_sent[e];
    cycles = 0;
    while (acks_sent[e] == start_count && cycles < limit) begin
      @(posedge clk_tx);
      cycles++;
    end
    if (acks_sent[e] == start_count)
      fail($sformatf("no ACK(%0d) on the lanes in %0d cycles", e, limit));
  endtask

  // A frame in flight across a restart of the replay state, then a packet
  // sent after it
  task automatic restart_frame(input bit tx, input int latency, input bit whole);
    $display("%t: frame in flight across a %s reset, %0d beats of latency%s", $realtime,
             tx ? "rst_tx_n" : "rst_rx_n", latency, whole ? ", whole frames" : "");
    lane_latency = latency;
    whole_frames = whole;
    pulse_ports(1'b0, 1'b1, 1'b1, 4);
    wait_link_up(2000);
    start_traffic(1, 1);
    wait_frames_out(1, 5000);
    pulse_ports(1'b0, tx, !tx, 4);
    wait_tx(300);
    start_traffic(1, 1);
    drain(8000);
  endtask

  // An ACK in flight across a restart, then packets of which the first is
  // damaged on the lanes
  task automatic restart_ack(input bit tx, input int latency);
    int acked;
    acked = WINDOW > 8 ? 7 : WINDOW - 1;
    $display("%t: ACK(%0d) in flight across a %s reset, %0d beats of latency", $realtime,
             acked, tx ? "rst_tx_n" : "rst_rx_n", latency);
    lane_latency = latency;
    whole_frames = 1'b0;
    pulse_ports(1'b0, 1'b1, 1'b1, 4);
    wait_link_up(2000);
    start_traffic(acked, 1);
    wait_ack_sent(acked, 10000);
    pulse_ports(1'b0, tx, !tx, 4);
    forced_fcs_errors = 1;
    start_traffic(10, 1);
    drain(8000);
  endtask

  // Lower the alignment interval after the COM count has passed the new one
  task automatic lower_alignment(input int from, input int to);
    longint last_com;
    longint clear_beat;
    longint deadline;
    int delay;
    configure(512, from, 1'b0, 16'hFFFF, 16'hFFFF);
    wait_com(4 * 258);
    wait_com(4 * 258);
    delay = to + 4 + random_below(from - to - 14);
    cfg_write_word(ADDR_CONFIG0, {7'd0, 1'b0, 8'(to), 16'd512});
    while (lane_beat < last_com_beat + delay)
      @(posedge clk_tx);
    cfg_write_word(ADDR_COMMAND, 32'h1);
    wait_status_clear(32'h1);
    clear_beat = lane_beat;
    last_com   = last_com_beat;
    deadline   = last_com + to + 2 > clear_beat + 4 ? last_com + to + 2 : clear_beat + 4;
    wait_com(4 * 258);
    if (last_com_beat > deadline + com_gap_busy)
      fail($sformatf("interval %0d to %0d, committed %0d beats after an alignment beat: the next came %0d beats after it",
                     from, to, delay, last_com_beat - last_com));
    for (int gap = 0; gap < 2; gap++) begin
      wait_com(4 * 258);
      if (com_gap > to + 2 + com_gap_busy)
        fail($sformatf("interval %0d: alignment beats %0d beats apart", to, com_gap));
    end
  endtask

  // Enable a transmit channel after some beats of a packet on it were taken.
  // The driver may offer one more beat after the pause, so the commit can
  // also land on a frame boundary.
  int mid_frame_commits = 0;

  task automatic enable_mid_packet(input int channel, input int beat);
    int cycles;
    configure(512, 63, 1'b0, ~(16'd1 << channel), 16'hFFFF);

    // Fill the transmit FIFO's slots with frames of other channels
    stall_percent = 20;
    forced_length = MAX_BEATS;
    for (int i = 0; i < 6; i++)
      forced_channels.push_back((channel + 1 + i % (CHANNELS - 1)) % CHANNELS);
    start_traffic(6, MAX_BEATS);
    drain(20000);

    // Start the packet on the disabled channel and hold it after some beats
    forced_length = 3 * MAX_BEATS;
    forced_channels.push_back(channel);
    stall_percent    = 50;
    pause_after_beat = beat;
    start_traffic(1, 3 * MAX_BEATS);
    cycles = 0;
    while (stall_percent != 100 && cycles < 2000) begin
      @(posedge clk_core);
      cycles++;
    end
    if (stall_percent != 100)
      fail($sformatf("the packet on channel %0d never reached beat %0d", channel, beat));
    wait_core(2);

    // Commit the enable and let the packet go on
    configure(512, 63, 1'b0, 16'hFFFF, 16'hFFFF);
    $display("%t: channel %0d enabled after %0d of %0d beats", $realtime, channel,
             packet_beats_taken, 3 * MAX_BEATS);
    if (packet_beats_taken % MAX_BEATS != 0)
      mid_frame_commits++;
    pause_after_beat = -1;
    stall_percent    = 50;
    cycles = 0;
    while ((packet_active || packets_to_send > 0) && cycles < 2000) begin
      @(posedge clk_core);
      cycles++;
    end
    if (packet_active || packets_to_send > 0)
      fail("the packet was not taken");
    forced_length = 0;
  endtask

  // Pulse one reset port low for 200 to 1,600 ps at a random moment
  task automatic pulse_reset(input int domain);
    realtime width;
    width = (200 + random_below(1401)) / 1000.0;
    #(core_period * (100 + random_below(800)) / 1000.0);
    $display("%t: %0.3f ns pulse of %s", $realtime, width,
             domain == CORE ? "rst_core_n" : domain == TX ? "rst_tx_n" : "rst_rx_n");
    if (domain != RX)
      flush_falls.push_back($realtime);
    if (domain != CORE)
      restart_falls.push_back($realtime);
    if (domain != TX)
      rx_drop_excuses.push_back($realtime);
    mark_all_optional();
    case (domain)
      CORE:    rst_core_n = 1'b0;
      TX:      rst_tx_n   = 1'b0;
      default: rst_rx_n   = 1'b0;
    endcase
    #(width);
    rst_core_n = 1'b1;
    rst_tx_n   = 1'b1;
    rst_rx_n   = 1'b1;
  endtask

  // Wait until the core receive port delivers a packet again
  task automatic wait_delivery(input int limit);
    int start_count;
    int cycles;
    start_count = packets_received + packets_partial;
    cycles = 0;
    while (packets_received + packets_partial == start_count && cycles < limit) begin
      @(posedge clk_core);
      cycles++;
    end
    if (packets_received + packets_partial == start_count)
      fail($sformatf("no packet delivered within %0d cycles", limit));
  endtask

  // After a restart of the replay state the transmitter starts no frame and
  // sends no control frame for 1,024 clk_tx cycles, and its first frame after
  // that is number 0. The window opens 16 edges after the reset port falls,
  // which covers the reset's way to the replay state and a frame already on
  // the lanes, and closes 1,024 edges after the fall, before the hold-off can
  // have ended.
  localparam int RESTART_HOLD = 1024;

  longint        hold_from = 0;
  longint        hold_until = -1;
  bit            hold_first_pending = 1'b0;
  bit            hold_after_start = 1'b0;
  longint        hold_edge = 0;
  int            hold_first_checked = 0;

  task automatic watch_restart_hold();
    hold_from          = hold_edge + 16;
    hold_until         = hold_edge + RESTART_HOLD;
    hold_first_pending = 1'b1;
    hold_after_start   = 1'b0;
  endtask

  always @(posedge clk_tx) begin
    bit start;
    bit control_start;
    hold_edge++;
    start         = all_symbols(tx_lane_data, tx_lane_control, SYM_STP);
    control_start = all_symbols(tx_lane_data, tx_lane_control, SYM_SDP);
    if (hold_edge >= hold_from && hold_edge <= hold_until && (start || control_start))
      fail($sformatf("%s starts %0d clk_tx edges after a restart, inside the hold-off",
                     start ? "a frame" : "a control frame", hold_edge - hold_from + 16));
    // The beat after the first start symbol past the window is that frame's header
    if (hold_after_start) begin
      hold_after_start   = 1'b0;
      hold_first_pending = 1'b0;
      hold_first_checked++;
      if (tx_lane_control == '0 && tx_lane_data[SEQ_W-1:0] != '0)
        fail($sformatf("the first frame after a restart carries number %0d",
                       tx_lane_data[SEQ_W-1:0]));
    end else if (hold_first_pending && hold_edge > hold_until && start) begin
      hold_after_start = 1'b1;
    end
  end

  // A receive reset pulse while the replay unit copies a new frame from the
  // transmit FIFO, then a core reset pulse 24 to 41 ns after the receive
  // pulse falls, which can reach the transmit FIFO once the replay state has
  // left its reset and while that copy still runs. The receive pulse falls
  // in the cycle after a copy of a frame of the full length starts, which
  // the probes find, so the test runs only where they are in (run.py).
  task automatic copy_restart_round();
    realtime rx_width;
    realtime core_width;
    realtime gap;
    int cycles;
    cycles = 0;
`ifdef LINK_BENCH_PROBES
    do begin
      @(posedge clk_tx);
      #0.01;
      cycles++;
    end while (!(dut.u_tx.u_replay.copy_q && dut.u_tx.u_replay.copy_beat_q == '0
                 && dut.u_tx.u_replay.copy_last_q == MAX_BEATS - 1) && cycles < 20000);
`else
    fail("reset_copy needs the bench's probes (LINK_BENCH_PROBES)");
    cycles = 20000;
`endif
    if (cycles >= 20000)
      fail("no new frame started in 20,000 clk_tx cycles");
    #(random_below(1000) * tx_period / 4000.0);
    rx_width = (300 + random_below(4701)) / 1000.0;
    gap      = (24000 + random_below(17001)) / 1000.0;
    core_width = (1000 + random_below(2601)) / 1000.0;
    $display("%t: %0.3f ns pulse of rst_rx_n in a copy, then %0.3f ns of rst_core_n %0.3f ns after it fell",
             $realtime, rx_width, core_width, gap);
    // Both pulses flush the receive FIFO, and the core one restarts the
    // drain, so beats at the receive port from the first fall until four
    // clk_core edges after the last rise are dropped from the check
    mark_all_optional();
    restart_falls.push_back($realtime);
    rx_drop_excuses.push_back($realtime);
    watch_restart_hold();
    rx_port_in_reset = 1'b1;
    rst_rx_n = 1'b0;
    #(rx_width);
    rst_rx_n = 1'b1;
    #(gap - rx_width);
    mark_all_optional();
    flush_falls.push_back($realtime);
    rx_drop_excuses.push_back($realtime);
    rst_core_n = 1'b0;
    #(core_width);
    rst_core_n = 1'b1;
    wait_core(4);
    rx_port_in_reset = 1'b0;
  endtask

  // Offer one beat on the core transmit port and return at the edge that
  // takes it
  // The beat is driven and tx_ready sampled at the falling edge, where both
  // are stable, so that no simulator can order the check against the
  // design's update at the rising edge.
  task automatic send_beat(input logic [L-1:0] data, input bit last, input int channel, input int limit);
    int cycles;
    bit taken;
    @(negedge clk_core);
    tx_valid   = 1'b1;
    tx_data    = data;
    tx_last    = last;
    tx_channel = CW'(channel);
    cycles = 0;
    taken  = 1'b0;
    while (!taken && cycles < limit) begin
      taken = tx_ready;
      @(posedge clk_core);
      cycles++;
      if (!taken)
        @(negedge clk_core);
    end
    if (!taken)
      fail($sformatf("beat not taken within %0d cycles", limit));
    #(core_period / 4);
    tx_valid = 1'b0;
    tx_data  = 'x;
    tx_last  = 1'bx;
  endtask

  // Tests

  int max_cycles = 200000;

  initial begin
    logic [31:0] value;
    int seed;
    int skew_offset;
    int period;

    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("period_ns=%f", core_period));
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'(seed) ^ 32'h9E37_79B9;
    void'($value$plusargs("test=%s", test_name));
    // Give neighbouring lanes different skews
    skew_offset = random_below(DESKEW_DEPTH - 1);
    for (int i = 0; i < LANES; i++) begin
      lane_skew[i] = $test$plusargs("test=skew") ? (i + skew_offset) % (DESKEW_DEPTH - 1) : 0;
      if (lane_skew[i] > max_skew)
        max_skew = lane_skew[i];
    end

    $display("link_tb: test %s, %0d lanes, %0d channels, %0d beats a frame", test_name, LANES, CHANNELS, MAX_BEATS);
    check_reference_crcs();
    power_on();
    wait_core(20);
    cfg_read_word(ADDR_ID, value);
    if (value !== {8'(LANES), 8'(CHANNELS), 8'(MAX_BEATS), 8'h4C})
      fail($sformatf("identity register reads %h", value));

    if ($test$plusargs("test=basic")) begin
      configure(400, 63, 1'b0, 16'hFFFF, 16'hFFFF);
      start_traffic(60, 3 * MAX_BEATS);
      drain(40000);
      check_channel_counters();
      read_link_counters();
    end else if ($test$plusargs("test=skew")) begin
      start_traffic(40, 2 * MAX_BEATS);
      drain(40000);
    end else if ($test$plusargs("test=channels")) begin
      // Turn the last channel off at the transmitter and another at the receiver
      configure(400, 31, 1'b0, ~(16'd1 << (CHANNELS - 1)), CHANNELS > 2 ? ~(16'd1 << (CHANNELS - 2)) : 16'hFFFF);
      start_traffic(60, 2 * MAX_BEATS);
      drain(40000);
      check_channel_counters();
    end else if ($test$plusargs("test=errors")) begin
      configure(300, 63, 1'b0, 16'hFFFF, 16'hFFFF);
      corrupt_per_mille      = 20;
      drop_per_mille         = 30;
      drop_control_per_mille = 30;
      start_traffic(80, 2 * MAX_BEATS);
      drain(150000);
      corrupt_per_mille      = 0;
      drop_per_mille         = 0;
      drop_control_per_mille = 0;
      read_link_counters();
      $display("%t: %0d beats corrupted, %0d frames and %0d control frames dropped",
               $realtime, beats_corrupted, frames_dropped, controls_dropped);
      if (beats_corrupted == 0 || frames_dropped == 0)
        fail("the error injector did nothing");
    end else if ($test$plusargs("test=inject")) begin
      monitor_injecting = 1'b1;
      configure(300, 63, 1'b1, 16'hFFFF, 16'hFFFF);
      start_traffic(60, 2 * MAX_BEATS);
      drain(150000);
      read_link_counters();
    end else if ($test$plusargs("test=replay-1")) begin
      // One frame check sequence corrupted in a stream of frames
      configure(4000, 63, 1'b0, 16'hFFFF, 16'hFFFF);
      stall_percent = 0;
      start_traffic(40, MAX_BEATS);
      wait_core(300);
      forced_fcs_errors = 1;
      drain(40000);
      read_link_counters();
      if (corrupted_seq < 0)
        fail("no frame was corrupted");
      if (monitor_replay_starts != 1 || monitor_first_replay != corrupted_seq)
        fail($sformatf("%0d replays, the first at %0d, after frame %0d was corrupted",
                       monitor_replay_starts, monitor_first_replay, corrupted_seq));
      if (tx_count[6] != 0 || tx_count[7] != 0)
        fail("timeouts or protocol errors counted");
    end else if ($test$plusargs("test=replay-2")) begin
      // Control frames held past the replay period, then one released
      configure(60, 63, 1'b0, 16'hFFFF, 16'hFFFF);
      stall_percent = 0;
      start_traffic(40, MAX_BEATS);
      wait_core(200);
      control_hold = 1'b1;
      release_during_replay(4);
      control_hold   = 1'b0;
      release_newest = 1'b1;
      drain(60000);
      read_link_counters();
      if (tx_count[7] != 0)
        fail("protocol errors counted");
    end else if ($test$plusargs("test=replay-3")) begin
      // The whole window replayed after the receiver has taken it. The timer
      // must outlast sending the window, or the replay never gets to its end.
      period = WINDOW * (MAX_BEATS + 4) + 100;
      configure(period, 63, 1'b0, 16'hFFFF, 16'hFFFF);
      stall_percent = 0;
      drop_control_per_mille = 1000;
      start_traffic(WINDOW, MAX_BEATS);
      while (packets_received < WINDOW)
        @(posedge clk_core);
      read_link_counters();
      value = rx_count[3];
      wait_tx(period + WINDOW * (MAX_BEATS + 6));
      drop_control_per_mille = 0;
      drain(40000);
      read_link_counters();
      if (rx_count[3] < 32'(count_of(int'(value) + WINDOW)))
        fail($sformatf("%0d duplicates counted after the window was replayed", rx_count[3]));
      if (tx_count[7] != 0)
        fail("protocol errors counted");
    end else if ($test$plusargs("test=replay-4")) begin
      // NAKs arriving while alignment beats and control frames hold the lanes
      configure(4000, 2, 1'b0, 16'hFFFF, 16'hFFFF);
      stall_percent = 0;
      nak_watch = 1'b1;
      start_traffic(100000, MAX_BEATS);
      for (int round = 0; round < 3; round++) begin
        wait_core(200);
        forced_fcs_errors = 1;
        wait_watch(4000);
      end
      packets_to_send = 10;
      drain(60000);
      read_link_counters();
      if (tx_count[7] != 0)
        fail("protocol errors counted");
    end else if ($test$plusargs("test=replay-5")) begin
      // An ACK released at each cycle of a frame during a timeout replay
      configure(60, 63, 1'b0, 16'hFFFF, 16'hFFFF);
      stall_percent = 0;
      start_traffic(100000, MAX_BEATS);
      for (int offset = -4; offset < 3 * (MAX_BEATS + 3); offset++) begin
        wait_core(100);
        control_hold = 1'b1;
        release_during_replay(offset);
        control_hold   = 1'b0;
        release_newest = 1'b1;
      end
      packets_to_send = 10;
      drain(60000);
      read_link_counters();
      if (tx_count[7] != 0)
        fail("protocol errors counted");
    end else if ($test$plusargs("test=replay-6")) begin
      // A full window replayed while the framer is kept busy
      configure(150, 3, 1'b0, 16'hFFFF, 16'hFFFF);
      stall_percent = 0;
      start_traffic(80, 1);
      while (packets_received == 0)
        @(posedge clk_core);
      wait_core(200);
      drop_control_per_mille = 1000;
      wait_tx(300);
      drop_control_per_mille = 0;
      drain(60000);
      read_link_counters();
      $display("%t: %0d frames cut on the lanes", $realtime, monitor_cuts);
      if (tx_count[6] == 0)
        fail("no timeout replay");
      if (rx_count[1] != 32'(count_of(monitor_cuts)))
        fail($sformatf("%0d bad frames received but %0d cut", rx_count[1], monitor_cuts));
      if (tx_count[4] + tx_count[5] + tx_count[6] < 32'(count_of(monitor_cuts)) && tx_count[4] != 32'(count_of(1 << 30)))
        fail("frames cut without a reload");
    end else if ($test$plusargs("test=replay-7")) begin
      // A NAK arriving at each cycle of a frame
      configure(4000, 63, 1'b0, 16'hFFFF, 16'hFFFF);
      stall_percent = 0;
      nak_watch = 1'b1;
      start_traffic(100000, MAX_BEATS);
      for (int offset = 0; offset < MAX_BEATS + 4; offset++) begin
        wait_core(150);
        control_delay     = offset;
        forced_fcs_errors = 1;
        wait_watch(4000);
      end
      control_delay   = 0;
      packets_to_send = 10;
      drain(60000);
      read_link_counters();
      if (tx_count[7] != 0)
        fail("protocol errors counted");
    end else if ($test$plusargs("test=reset_core") || $test$plusargs("test=reset_tx")
                 || $test$plusargs("test=reset_rx")) begin
      int domain;
      domain = $test$plusargs("test=reset_core") ? CORE : $test$plusargs("test=reset_tx") ? TX : RX;
      start_traffic(1000, MAX_BEATS);
      wait_packets(1, 20000);
      wait_core(300);

      // Take one snapshot, so that the toggle is left high, then a link
      // domain reset must leave the copy as it was
      if (domain != CORE)
        read_link_counters();
      reset_domain(domain, 5 + random_below(20));
      wait_packets(1, 20000);
      wait_core(400);
      if (domain != CORE)
        check_snapshot_held("after the reset");
      reset_domain(domain, 5 + random_below(20));
      packets_to_send = 30;
      drain(100000);
    end else if ($test$plusargs("test=cfg_broadcast")) begin
      // Both link resets together, then the core reset across the receive reset
      configure(900, 30, 1'b0, 16'hFFFF, 16'hFFFF);
      check_com_period(30, "after the commit");
      for (int round = 0; round < 100; round++) begin
        pulse_ports(1'b0, 1'b1, 1'b1, 2 + random_below(6));
        check_config_follows(32'h1E_0384, $sformatf("link reset %0d", round));
        if (round % 20 == 19)
          $display("%t: %0d link resets, %0d errors", $realtime, round + 1, errors);
      end
      for (int round = 0; round < 150; round++) begin
        configure(900, 30, 1'b0, 16'hFFFF, 16'hFFFF);
        overlap_core_reset(random_below(4) == 0);
        check_config_follows(32'h3F_0200, $sformatf("core reset %0d", round));
        if (round % 20 == 19)
          $display("%t: %0d core resets, %0d errors", $realtime, round + 1, errors);
      end
    end else if ($test$plusargs("test=replay_restart")) begin
      configure(4000, 63, 1'b0, 16'hFFFF, 16'hFFFF);
      stall_percent = 0;
      restart_frame(1'b1, 0, 1'b1);
      restart_frame(1'b1, 16, 1'b1);
      restart_ack(1'b1, 40);
      restart_frame(1'b0, 200, 1'b0);
      restart_ack(1'b0, 200);
      lane_latency = 0;
    end else if ($test$plusargs("test=align_lower")) begin
      for (int round = 0; round < 3; round++) begin
        lower_alignment(255, 16);
        lower_alignment(200, 40);
        lower_alignment(63, 20);
      end
    end else if ($test$plusargs("test=channel_enable")) begin
      int channel;
      int rounds;
      int beat;
      channel = random_below(CHANNELS);
      rounds  = 2 * MAX_BEATS - 2 > 8 ? 2 * MAX_BEATS - 2 : 8;
      frame_check      = 1'b1;
      unscored_channel = channel;
      // Pause inside a frame, before the last frame of the packet starts
      for (int round = 0; round < rounds; round++) begin
        beat = 1 + round % (2 * MAX_BEATS - 2);
        enable_mid_packet(channel, beat % MAX_BEATS == 0 ? beat - 1 : beat);
      end

      // Send more on the other channels while the last packet drains
      stall_percent = 20;
      for (int i = 0; i < 6; i++)
        forced_channels.push_back((channel + 1 + i % (CHANNELS - 1)) % CHANNELS);
      start_traffic(6, MAX_BEATS);
      drain(20000);
      if (mid_frame_commits == 0)
        fail("no commit landed inside a frame");
    end else if ($test$plusargs("test=reset_pulses")) begin
      // Short pulses of each reset port in turn, at the design's clock
      // periods, with single-beat packets flowing both ways
      core_period = 1.7;
      tx_period   = 2.8;
      rx_period   = 2.7;
      monitor_injecting      = 1'b1;
      monitor_sequence_check = 1'b0;
      lane_content_check     = 1'b1;
      rx_hold_check          = 1'b1;
      start_traffic(1000000, 1);
      wait_core(300);
      for (int round = 0; round < 20; round++) begin
        for (int domain = CORE; domain <= RX; domain++) begin
          stall_percent = random_below(2) ? 20 : 80;
          pulse_reset(domain);

          // Packets taken before the reset asserts may be flushed
          repeat (64) begin
            @(posedge clk_core);
            mark_all_optional();
          end
          wait_delivery(20000);
          wait_core(random_below(400));
        end
      end
      stall_percent   = 20;
      packets_to_send = 30;
      drain(100000);
    end else if ($test$plusargs("test=reset_double")) begin
      // Two short rst_core_n pulses in mid-traffic at the design's clock
      // periods, the second 6 to 24 ns after the first ends. The second often
      // meets the first one's crossing reset request on its way out.
      core_period = 1.7;
      tx_period   = 2.8;
      rx_period   = 2.7;
      start_traffic(1000000, 1);
      wait_core(300);
      late_check = 1'b1;
      for (int round = 0; round < 40; round++) begin
        realtime gap;
        stall_percent = random_below(2) ? 20 : 80;
        gap = (6000 + random_below(16001)) / 1000.0;
        pulse_reset(CORE);
        #(gap);
        $display("%t: second pulse %0.3f ns after the first", $realtime, gap);
        pulse_reset(CORE);

        // Packets taken before the reset asserts may be flushed
        repeat (64) begin
          @(posedge clk_core);
          mark_all_optional();
        end
        wait_delivery(20000);
        wait_core(random_below(400));
        check_late_beats();
      end
      $display("%t: %0d beats taken after a reset had taken hold, %0d never delivered",
               $realtime, late_count, late_missing);
      if (late_missing > 5)
        fail($sformatf("%0d more such beats never delivered", late_missing - 5));
      stall_percent   = 20;
      packets_to_send = 30;
      drain(100000);
    end else if ($test$plusargs("test=reset_edges")) begin
      // Each reset port falls between clock edges, in mid-traffic. Light
      // traffic with long stalls keeps tx_ready high and beats waiting at
      // the receive port, so that both can be seen to fall.
      stall_percent = 80;
      start_traffic(100000, MAX_BEATS);
      wait_core(300);
      edge_check = 1'b1;
      for (int round = 0; round < 6; round++) begin
        for (int domain = CORE; domain <= RX; domain++) begin
          reset_domain(domain, 5 + random_below(20));
          wait_core(200 + random_below(400));
        end
      end
      edge_check = 1'b0;
      packets_to_send = 30;
      drain(100000);
    end else if ($test$plusargs("test=reset_packet")) begin
      // A transmit reset after two beats of a 32-beat packet, whose later
      // beats carry another channel
      logic [L-1:0] beats [32];
      int first_channel;
      int later_channel;
      int cycles;
      bit ended;
      logic [15:0] header;
      first_channel = 3 % CHANNELS;
      later_channel = 6 % CHANNELS;
      stall_percent = 0;
      own_transmit  = 1'b1;
      for (int i = 0; i < 32; i++)
        beats[i] = random_beat();

      // Expect the whole packet, or its last 30 beats if the first frame is lost
      for (int i = 0; i < 32; i++)
        expected_beats.push_back(beats[i]);
      expected_length.push_back(32);
      expected_channel.push_back(first_channel);
      expected_optional.push_back(1'b1);
      expected_id.push_back(0);
      for (int i = 2; i < 32; i++)
        expected_beats.push_back(beats[i]);
      expected_length.push_back(30);
      expected_channel.push_back(first_channel);
      expected_optional.push_back(1'b1);
      expected_id.push_back(0);
      packets_sent = 1;

      // Send two beats, then reset the transmit domain
      @(posedge clk_core);
      send_beat(beats[0], 1'b0, first_channel, 1000);
      send_beat(beats[1], 1'b0, later_channel, 1000);
      @(posedge clk_tx);
      #(random_below(1000) / 1000.0);
      $display("%t: rst_tx_n asserted after two beats", $realtime);
      rst_tx_n = 1'b0;
      wait_tx(8);
      rst_tx_n = 1'b1;

      // Send the other 30 beats once the port is ready again
      cycles = 0;
      while (!tx_ready && cycles < 20000) begin
        @(posedge clk_core);
        cycles++;
      end
      if (!tx_ready)
        fail("transmit port not ready after the reset");
      @(posedge clk_core);
      for (int i = 2; i < 32; i++)
        send_beat(beats[i], i == 31, later_channel, 20000);

      // Wait for the end of the packet on the lanes and at the core
      cycles = 0;
      ended  = 1'b0;
      while (!ended && cycles < 40000) begin
        @(posedge clk_core);
        cycles++;
        foreach (lane_headers[i]) begin
          header = lane_headers[i];
          if (header[12])
            ended = 1'b1;
        end
      end
      if (!ended)
        fail("the end of the packet never went out on the lanes");
      wait_delivery(40000);
      wait_core(2000);
      $display("%t: %0d frames on the lanes, %0d packets delivered whole, %0d in part", $realtime,
               lane_headers.size(), packets_received, packets_partial);
      foreach (lane_headers[i]) begin
        header = lane_headers[i];
        if (int'(header[15:13]) != first_channel)
          fail($sformatf("frame %0d of %0d beats went out on channel %0d, the packet's channel is %0d",
                         header[7:0], header[11:8] + 1, header[15:13], first_channel));
      end
      // The rest of the packet after the lost frame counts as delivered in part
      if (packets_received + packets_partial != 1)
        fail($sformatf("%0d packets delivered whole and %0d in part, expected 1",
                       packets_received, packets_partial));
    end else if ($test$plusargs("test=reset_copy")) begin
      // A receive reset during the copy of a new frame, then a core reset
      // while that copy is still held or running, at the design's periods,
      // with packets of 1 to MAX_BEATS beats streaming and the receive port
      // always ready. Each round checks the restart hold-off and the first
      // frame number after it on the lanes, and the core port must get every
      // packet once, in order, apart from those that the resets may lose.
      // Packets are of one frame, because a core reset drops the rest of a
      // longer packet, whose frames already sent then never end at the
      // receive port, which its checker cannot tell from a fault. The lane
      // content check stays off: a core pulse shorter than a cycle can cut a
      // packet where the driver does not see it, and that check matches a
      // frame to the whole packet.
      core_period = 1.7;
      tx_period   = 2.8;
      rx_period   = 2.7;
      monitor_injecting      = 1'b1;
      monitor_sequence_check = 1'b0;
      rx_hold_check          = 1'b1;
      stall_percent          = 0;
`ifdef LINK_BENCH_PROBES
      pointer_check = 1'b1;
`endif
      start_traffic(1000000, MAX_BEATS);
      wait_core(300);
      for (int round = 0; round < 40; round++) begin
        copy_restart_round();
        // Packets taken before the reset asserts may be flushed
        repeat (64) begin
          @(posedge clk_core);
          mark_all_optional();
        end
        while (hold_edge <= hold_until)
          @(posedge clk_tx);
        wait_delivery(20000);
        wait_tx(200 + random_below(200));
        if (hold_first_pending)
          fail("no frame started after the hold-off");
      end
      $display("%t: %0d first frames after a restart checked", $realtime, hold_first_checked);
`ifdef LINK_BENCH_PROBES
      // The rounds must reach the case: a transmit FIFO reset while a copy
      // begun before the last restart of the replay state is under way
      $display("%t: %0d transmit FIFO resets found a copy from before a restart", $realtime,
               stale_copy_resets);
      if (stale_copy_resets < 5)
        fail($sformatf("only %0d of 40 rounds reached a copy from before the restart",
                       stale_copy_resets));
`endif
      stall_percent   = 20;
      packets_to_send = 30;
      drain(100000);
    end else begin
      fail("unknown test");
    end


    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    void'($value$plusargs("max_cycles=%d", max_cycles));
    repeat (max_cycles) @(posedge clk_core);
    fail("watchdog expired");
    $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end
