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

  task automatic new_packet();
    int length;
    int frames;
    length         = 1 + random_below(max_packet_beats);
    packet_channel = random_below(CHANNELS);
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

    // Drop the packet in progress when the port goes through a reset
    if (!rst_core_n || !rst_tx_n) begin
      if (packet_active || (tx_valid && tx_ready))
        expected_optional[expected_optional.size() - 1] = 1'b1;
      packet_active = 1'b0;
    end

    if (!packet_active && sending && packets_to_send > 0)
      new_packet();

    if (packet_active && (tx_port_in_reset || random_below(100) >= stall_percent)) begin
      tx_valid   <= 1'b1;
      tx_data    <= packet_beats[packet_index];
      tx_last    <= packet_index == packet_beats.size() - 1;
      tx_channel <= CW'(packet_channel);
    end else begin
      tx_valid   <= 1'b0;
      tx_data    <= 'x;
      tx_last    <= 1'bx;
    end
  end

  // Core receive checker

  logic [L-1:0]  received_beats [$];
  int            received_channel;
  bit            rx_port_in_reset = 1'b0;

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

  always @(posedge clk_tx) begin
    logic [L-1:0]     data;
    logic [LANES-1:0] control;
    bit               push;
    bit               cut_end;
    data    = tx_lane_data;
    control = tx_lane_control;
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
      wait_core(300);
      reset_domain(domain, 5 + random_below(20));
      wait_core(400);
      reset_domain(domain, 5 + random_below(20));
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
