-- Transmit pipeline, cycle by cycle

const
  SEQ_SPACE : 4;
  WINDOW : 2;
  QUEUE_DEPTH : 2;
  CHANNEL_DEPTH : 2;
  PAYLOADS : 5;
  FAULT_BUDGET : 2;
  FLUSH_ON_RELOAD : true;

type
  seq_t : 0..SEQ_SPACE-1;
  distance_t : 0..SEQ_SPACE-1;
  slot_t : 0..WINDOW-1;
  payload_t : 0..PAYLOADS-1;
  count_t : 0..PAYLOADS;
  depth_t : 0..CHANNEL_DEPTH;
  position_t : 0..CHANNEL_DEPTH-1;
  queue_count_t : 0..QUEUE_DEPTH;
  queue_position_t : 0..QUEUE_DEPTH-1;

  frame_t : record
    seq : seq_t;
    payload : payload_t;
    bad : boolean;
  end;

  control_kind_t : enum { ACK, NAK };

  control_t : record
    kind : control_kind_t;
    seq : seq_t;
  end;

var
  -- replay state
  tx_acked : seq_t;
  tx_send : seq_t;
  tx_next : seq_t;
  tx_offered : count_t;
  replay_buffer : array [slot_t] of payload_t;

  -- read stage and output queue
  read_valid : boolean;
  read_frame : frame_t;
  queue : array [queue_position_t] of frame_t;
  queue_count : queue_count_t;
  lane_next : seq_t;

  -- far-end receiver
  rx_expected : seq_t;
  rx_nak_pending : boolean;
  rx_nak_due : boolean;
  rx_ack_due : boolean;
  rx_delivered : count_t;

  -- lanes
  forward : array [position_t] of frame_t;
  forward_count : depth_t;
  reverse : array [position_t] of control_t;
  reverse_count : depth_t;
  faults : 0..FAULT_BUDGET;

function distance(origin : seq_t; target : seq_t) : distance_t;
begin
  return (target + SEQ_SPACE - origin) % SEQ_SPACE;
end;

function slot(seq : seq_t) : slot_t;
begin
  return seq % WINDOW;
end;

function held(seq : seq_t) : boolean;
begin
  return distance(tx_acked, seq) < distance(tx_acked, tx_next);
end;

procedure push_queue(frame : frame_t);
begin
  assert queue_count < QUEUE_DEPTH "read data lost, output queue full";
  queue[queue_count] := frame;
  queue_count := queue_count + 1;
end;

procedure pop_queue();
begin
  for i : queue_position_t do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure pop_forward();
begin
  for i : position_t do
    if i + 1 < forward_count then
      forward[i] := forward[i + 1];
    end;
  end;
  forward_count := forward_count - 1;
  undefine forward[forward_count];
end;

procedure pop_reverse();
begin
  for i : position_t do
    if i + 1 < reverse_count then
      reverse[i] := reverse[i + 1];
    end;
  end;
  reverse_count := reverse_count - 1;
  undefine reverse[reverse_count];
end;

procedure free_slot();
begin
  assert replay_buffer[slot(tx_acked)] < rx_delivered "slot freed before its frame was delivered";
  undefine replay_buffer[slot(tx_acked)];
  tx_acked := (tx_acked + 1) % SEQ_SPACE;
end;

procedure crc_error();
begin
  if !rx_nak_pending then
    rx_nak_pending := true;
    rx_nak_due := true;
  end;
end;

startstate
begin
  tx_acked := 0;
  tx_send := 0;
  tx_next := 0;
  tx_offered := 0;
  undefine replay_buffer;

  read_valid := false;
  undefine read_frame;
  undefine queue;
  queue_count := 0;
  lane_next := 0;

  rx_expected := 0;
  rx_nak_pending := false;
  rx_nak_due := false;
  rx_ack_due := false;
  rx_delivered := 0;

  undefine forward;
  forward_count := 0;
  undefine reverse;
  reverse_count := 0;
  faults := 0;
end;

-- One clk_tx cycle. The inputs are the lane's ready, one control word from
-- the crossing FIFO, the replay timer and a new frame from the core side.
-- A reload may cut short the frame that the lane is sending (cut), and the
-- far end then sees a bad frame.
ruleset lane_ready : boolean; take_control : boolean; timeout : boolean; offer : boolean;
        cut : boolean do
rule "transmit cycle"
  (!lane_ready | (queue_count > 0 & forward_count < CHANNEL_DEPTH))
  & (!cut | (lane_ready & (take_control | timeout)))
  & (!take_control | reverse_count > 0)
  & (!timeout | tx_acked != tx_next)
  & (!offer | tx_offered < PAYLOADS)
==>
var
  control : control_t;
  freed : distance_t;
  reload : boolean;
  read_in_flight : boolean;
  window_open : boolean;
  frame : frame_t;
begin
  read_in_flight := read_valid;
  -- Judge the window at the start of the cycle. A slot that an ACK frees
  -- now is written in the next cycle at the earliest.
  window_open := distance(tx_acked, tx_next) < WINDOW;
  reload := false;

  -- send the queue head
  if lane_ready then
    assert queue[0].seq = lane_next "frame sent out of sequence";
    forward[forward_count] := queue[0];
    forward_count := forward_count + 1;
    lane_next := (queue[0].seq + 1) % SEQ_SPACE;
    pop_queue();
  end;

  -- take an ACK or NAK
  if take_control then
    control := reverse[0];
    pop_reverse();
    freed := distance(tx_acked, control.seq);
    assert freed <= distance(tx_acked, tx_next) "ACK or NAK outside the held frames";
    -- Pull the send pointer up to an ACK that passes it, so that it never
    -- trails the acked pointer and the freed slots are never read.
    if freed > distance(tx_acked, tx_send) then
      tx_send := control.seq;
      reload := true;
    end;
    for i : distance_t do
      if i < freed then
        free_slot();
      end;
    end;
    if control.kind = NAK then
      tx_send := control.seq;
      reload := true;
    end;
  end;

  -- reload on timeout
  if timeout then
    tx_send := tx_acked;
    reload := true;
  end;

  -- cut the frame on the lane
  if reload & cut then
    forward[forward_count - 1].bad := true;
  end;

  -- move read data into the queue
  if read_valid & !(reload & FLUSH_ON_RELOAD) then
    push_queue(read_frame);
  end;
  read_valid := false;
  undefine read_frame;

  -- flush the pipeline on reload
  if reload then
    lane_next := tx_send;
    if FLUSH_ON_RELOAD then
      undefine queue;
      queue_count := 0;
    end;
  end;

  -- issue a read or write a new frame through
  if !reload then
    if tx_send != tx_next then
      if queue_count < QUEUE_DEPTH then
        assert !isundefined(replay_buffer[slot(tx_send)]) "frame read from a free slot";
        read_valid := true;
        read_frame.seq := tx_send;
        read_frame.payload := replay_buffer[slot(tx_send)];
        read_frame.bad := false;
        tx_send := (tx_send + 1) % SEQ_SPACE;
      end;
    elsif offer & window_open & !read_in_flight & queue_count < QUEUE_DEPTH then
      assert isundefined(replay_buffer[slot(tx_next)]) "held slot overwritten";
      replay_buffer[slot(tx_next)] := tx_offered;
      frame.seq := tx_next;
      frame.payload := tx_offered;
      frame.bad := false;
      push_queue(frame);
      tx_next := (tx_next + 1) % SEQ_SPACE;
      tx_send := tx_next;
      tx_offered := tx_offered + 1;
    end;
  end;
end;
endruleset;

-- far-end receiver
rule "receive frame"
  forward_count > 0
==>
var
  frame : frame_t;
  ahead : distance_t;
begin
  frame := forward[0];
  pop_forward();
  ahead := distance(rx_expected, frame.seq);

  if frame.bad then
    crc_error();
  elsif ahead = 0 then
    assert frame.payload = rx_delivered "payload out of order or altered";
    rx_delivered := rx_delivered + 1;
    rx_expected := (rx_expected + 1) % SEQ_SPACE;
    rx_nak_pending := false;
    rx_nak_due := false;
    rx_ack_due := true;
  elsif ahead < SEQ_SPACE / 2 then
    assert frame.payload > rx_delivered "duplicate taken for a later frame";
    crc_error();
  else
    assert frame.payload < rx_delivered "later frame taken for a duplicate";
    rx_ack_due := true;
  end;
end;

-- The receive buffer may be full at any time. An in-order frame that it
-- can't take is dropped and handled like a bad frame.
rule "receive frame without room"
  forward_count > 0 & forward[0].seq = rx_expected
==>
begin
  pop_forward();
  crc_error();
end;

rule "receive corrupted frame"
  forward_count > 0 & faults < FAULT_BUDGET
==>
begin
  pop_forward();
  faults := faults + 1;
  crc_error();
end;

rule "lose frame"
  forward_count > 0 & faults < FAULT_BUDGET
==>
begin
  pop_forward();
  faults := faults + 1;
end;

rule "send control"
  (rx_nak_due | rx_ack_due) & reverse_count < CHANNEL_DEPTH
==>
begin
  if rx_nak_due then
    reverse[reverse_count].kind := NAK;
  else
    reverse[reverse_count].kind := ACK;
  end;
  reverse[reverse_count].seq := rx_expected;
  reverse_count := reverse_count + 1;
  rx_nak_due := false;
  rx_ack_due := false;
end;

rule "lose control"
  reverse_count > 0 & faults < FAULT_BUDGET
==>
begin
  pop_reverse();
  faults := faults + 1;
end;

-- properties
invariant "pointers in window order"
  distance(tx_acked, tx_send) <= distance(tx_acked, tx_next)
  & distance(tx_acked, tx_next) <= WINDOW;

invariant "held slots hold their frames, free slots are empty"
  forall s : seq_t do
    held(s) -> (!isundefined(replay_buffer[slot(s)])
                & replay_buffer[slot(s)] % SEQ_SPACE = s)
  end
  & forall k : slot_t do
      isundefined(replay_buffer[k])
      | exists s : seq_t do held(s) & slot(s) = k end
    end;

invariant "frames in flight carry their own payload"
  forall i : queue_position_t do
    i < queue_count -> queue[i].payload % SEQ_SPACE = queue[i].seq
  end
  & forall i : position_t do
    i < forward_count -> forward[i].payload % SEQ_SPACE = forward[i].seq
  end;

liveness "every frame delivered and acknowledged"
  rx_delivered = PAYLOADS & tx_offered = PAYLOADS & tx_acked = tx_next;
