Link-layer controller
=====================

The link-layer controller (``link_top``) is the first test block of
kupang-scan. It carries packets from a core-side port over a set of transmit
lanes and takes packets from a set of receive lanes back to the core. On the
way out, the core side cuts each packet into frames, tags each with one of
``CHANNELS`` channels, and passes them through a crossing FIFO to the transmit
domain. There the replay unit gives every frame a sequence number, keeps it in
the replay buffer until the far end acknowledges it, and hands it to the
framer, which adds the start symbol and a CRC and sends one beat a cycle on
all lanes together. On the way in, the
receive domain samples the lanes, aligns them, checks each frame's CRC and
sequence number, stores good frames in the receive buffer and drains them
through a second crossing FIFO to the core. ACK and NAK control frames travel
between the two directions, so that lost or damaged frames are sent again.

A beat is one byte on each lane (``8*LANES`` bits). The core side cuts a
packet into frames of ``MAX_BEATS`` beats from its first beat, and the last
frame holds the rest. Every frame on the lanes is an STP beat, a header beat,
its payload beats and a CRC beat. The header holds the sequence number (bits
7:0), the payload beats less one (11:8), the end of the packet (12) and the
channel (15:13). A control frame is an SDP beat and one beat that holds the
sequence number (bits 7:0), a NAK flag (8) and a CRC-7 (15:9). The other bits
of the control beat are zero, and the receiver drops a control frame in which
any of them is set, as a bad control frame. The framer puts an alignment beat
(COM) on every lane at an interval set in the configuration registers, which
the receive side uses to deskew the lanes.

The control symbols are 8b/10b K-code bytes. Each is sent on every lane at
once, with ``tx_lane_control`` set on every lane.

======  ======  ==============================================================
Symbol  Byte    Use
======  ======  ==============================================================
IDL     0x7C    idle beat
STP     0xFB    start of a frame
SDP     0x5C    start of a control frame
COM     0xBC    alignment beat
SKP     0x1C    never sent. The receive side drops a beat of SKP on every
                lane, which an elastic buffer on the lanes may insert.
======  ======  ==============================================================

The frame CRC is CRC-32 with polynomial 0x04C11DB7, an initial value of all
ones, no reflection and no final XOR. It covers the header and payload beats,
bit ``8*LANES-1`` of each beat first (bit 127 at full size), and is sent in
bits 31:0 of the CRC beat with the other bits zero. Where a beat is narrower
than 32 bits, as at the reduced size, the frame CRC is CRC-16 with polynomial
0x1021 under the same rules, in bits 15:0. The control CRC-7 has polynomial
x^7 + x^3 + 1 and an initial value of all ones, and covers bits 8:0 of the
control beat, bit 8 first.

Configurations
--------------

The parameters default to the full configuration. The reduced one, used in CI,
is set by ``tests/cases/link/reduced.params``. The netlist drop, described at
the end of this document, is a second version of two RTL files, kept in
``tests/cases/link/drop/``, and takes the same parameters.

================  ======  =======  ==================================================
Parameter         Full    Reduced  Meaning
================  ======  =======  ==================================================
``LANES``         16      2        lanes in each direction
``CHANNELS``      8       2        core channels (at most 8)
``MAX_BEATS``     8       2        payload beats in a frame
``WINDOW``        32      4        frames held in the replay buffer
``SEQ_W``         8       4        sequence number bits
``TX_FIFO``       16      4        beats in the core-to-transmit crossing FIFO
``RX_FIFO``       16      2        beats in the receive-to-core crossing FIFO
``RX_DEPTH``      512     256      beats in the receive buffer
``DESKEW_DEPTH``  8       4        receive delay line, removes skew of up to
                                   ``DESKEW_DEPTH`` - 1 beats between lanes
``COUNT_W``       32      4        width of the statistics counters
``LANE_COUNT_W``  16      2        width of the lane error counters
``SCAN_CHAINS``   16      4        scan chains and scan ports
================  ======  =======  ==================================================

Ports
-----

A transfer takes place on a clock edge where valid and ready are both high.

=========================  ===  ===================  =========  ============================================
Port                       Dir  Width                Clock      Meaning
=========================  ===  ===================  =========  ============================================
``clk_core``               in   1                               core clock
``clk_tx``                 in   1                               transmit clock
``clk_rx``                 in   1                               receive clock
``rst_core_n``             in   1                    async      core reset, active low
``rst_tx_n``               in   1                    async      transmit reset, active low
``rst_rx_n``               in   1                    async      receive reset, active low
``test_mode``              in   1                    static     test mode
``scan_en``                in   1                    static     scan enable, unused in the RTL
``scan_in``                in   ``SCAN_CHAINS``                 scan inputs, unread in the RTL
``scan_out``               out  ``SCAN_CHAINS``                 scan outputs, tied low in the RTL
``tx_valid``               in   1                    clk_core   transmit beat valid
``tx_ready``               out  1                    clk_core   transmit beat taken
``tx_data``                in   ``8*LANES``          clk_core   transmit beat
``tx_last``                in   1                    clk_core   last beat of a packet
``tx_channel``             in   ``log2(CHANNELS)``   clk_core   channel, taken from a packet's first beat
``rx_valid``               out  1                    clk_core   receive beat valid
``rx_ready``               in   1                    clk_core   receive beat taken
``rx_data``                out  ``8*LANES``          clk_core   receive beat
``rx_last``                out  1                    clk_core   last beat of a packet
``rx_channel``             out  ``log2(CHANNELS)``   clk_core   channel of the beat
``cfg_valid``              in   1                    clk_core   register access valid
``cfg_ready``              out  1                    clk_core   register access taken
``cfg_write``              in   1                    clk_core   1 for a write, 0 for a read
``cfg_address``            in   8                    clk_core   register address
``cfg_wdata``              in   32                   clk_core   write data
``cfg_rvalid``             out  1                    clk_core   read data valid, one cycle after the read
``cfg_rdata``              out  32                   clk_core   read data
``tx_lane_data``           out  ``8*LANES``          clk_tx     one symbol a lane
``tx_lane_control``        out  ``LANES``            clk_tx     1 where the symbol is a control symbol
``rx_lane_data``           in   ``8*LANES``          clk_rx     one symbol a lane, sampled on the falling edge
``rx_lane_control``        in   ``LANES``            clk_rx     1 where the symbol is a control symbol
=========================  ===  ===================  =========  ============================================

Once ``rx_valid`` is high, it stays high with the same beat until the
transfer. It falls without a transfer only across a reset of the logic behind
the port, and when a commit disables the channel of the waiting beat, which is
then dropped. You may hold ``rx_ready`` low at any beat.

A packet on a channel that is disabled in the configuration is accepted and
dropped, in either direction. On transmit the enable is read at the first beat
of each frame and holds for the whole frame, its beats and its counters, so a
changed enable applies from the next frame that starts at the core port. On
receive it is read for each beat as the beat reaches the port.

Registers
---------

Reads return ``cfg_rdata`` with ``cfg_rvalid`` in the next cycle. Configuration
writes go to staging registers. The commit command copies them to the shadow
registers and sends the shadow to the transmit and receive domains, which take
it when it has crossed. The shadow is also sent again when the core, the
transmit domain or the receive domain leaves reset. A broadcast waits until
both domains have acknowledged the one before, and STATUS bit 0 is set while a
broadcast waits or is not yet acknowledged.

=============  ==========  ===================================================================
Address        Name        Content
=============  ==========  ===================================================================
0x00           ID          ``LANES`` (31:24), ``CHANNELS`` (23:16), ``MAX_BEATS`` (15:8),
                           0x4C (7:0)
0x01           STATUS      broadcast busy (bit 0), snapshot busy (1), transmit in reset (2),
                           receive in reset (3), receive lanes locked (4)
0x02           CONFIG0     replay timeout in ``clk_tx`` cycles (15:0, reset 512), alignment
                           interval (23:16, reset 63), error injection enable (24)
0x03           CONFIG1     transmit channel enables (from bit 0), receive channel enables
                           (from bit 16), all enabled at reset
0x04, 0x05     SHADOW0/1   the shadow registers, read only
0x06           COMMAND     commit the staging registers (bit 0), take a statistics
                           snapshot (bit 1)
0x40 + 8c + k  channel c   core counter k of channel c: frames sent, beats sent, frames
                           dropped on transmit, frames received, beats received, frames
                           dropped on receive
0x80 + n       transmit n  snapshot of transmit counter n: new frames, replayed frames,
                           underruns, control frames sent, ACKs taken, NAKs taken,
                           timeouts, protocol errors
0xA0 + n       receive n   snapshot of receive counter n: frames accepted, bad frames,
                           frames without room, duplicates, later frames, control frames
                           taken, bad control frames, lock losses
0xC0 + n       lane n      snapshot of the error counter of lane n
=============  ==========  ===================================================================

A commit while STATUS bit 0 is set is ignored. While the transmit or receive
domain is held in reset, the bit depends on the broadcast toggle, which
changes with every broadcast. If the last broadcast left it high, the
domain's acknowledge stays low, the bit stays set and every commit is ignored
for the whole reset. If it left it low, the bit is clear and one commit is
taken. Its broadcast raises the toggle, so the bit is then set until the
domain has left reset and acknowledged it. Read SHADOW0/1 back to see
whether a commit was taken. Writes to read-only and unused addresses are
ignored, and reads of unused addresses return 0.

A COM goes out the alignment interval plus 2 beats after the one before, or
at the end of the frame or control frame then on the lanes. Every interval
from 0 to 255 is allowed. A new value applies to the period in progress, so
the next COM goes out at once if the count has already passed it.

Set the replay timeout above the time to send a full window plus the round
trip of the lanes, so that the timer does not expire while the ACKs of the
window are on their way. A full window takes at least
``WINDOW * (MAX_BEATS + 3)`` beats, 352 at full size. Lanes at the latency
bound of the restart hold-off (256 beats each way) add a round trip of 512
cycles, so the least value that keeps such a link making progress is above
864 cycles plus the latency of the two controllers. The reset value of 512 is
below it and leaves at most 160 cycles for the round trip, so you must raise
the timeout before traffic on slower lanes. A shorter period replays frames
whose ACK is still on its way. A period of 0 stops all progress, and so can
any period shorter than a full frame on the lanes (``MAX_BEATS + 3`` cycles),
because every replay of such a frame is then cut short.

Every counter saturates at its largest value. The channel counters count at
the core ports. Frames and beats sent are those taken on an enabled channel,
and frames dropped on transmit are those taken on a disabled one. Frames and
beats received are those delivered to the core, and frames dropped on receive
are those whose receive channel is disabled. The frame that the core port is
building when ``rst_tx_n`` falls is counted neither as sent nor as dropped,
though its beats stay counted as sent. The transmit count of new frames
includes a frame that a core reset takes back. Underruns are frames cut short
on the lanes, by a reload or because the next beat was not in the framer's
queue. The error counter of a lane counts each beat, while the lanes are
locked, in which that lane carries a control symbol other than IDL, STP, SDP,
COM and SKP, or lacks a COM that another lane carries. A snapshot reads the
same until the next snapshot command, across transmit and receive resets too.

Clocks and resets
-----------------

The block has three clock domains, which are asynchronous to each other in
functional mode.

============  ================  ==============================================================
Clock         Reset             Logic
============  ================  ==============================================================
``clk_core``  ``rst_core_n``    core ports, registers, channel counters, one side of each data
                                crossing FIFO
``clk_tx``    ``rst_tx_n``      replay unit and replay buffer, framer, error injector,
                                transmit lane registers, transmit counters
``clk_rx``    ``rst_rx_n``      lane capture and deskew, frame parser, sequence check,
                                receive buffer, receive counters
============  ================  ==============================================================

Each reset port reaches its logic through a reset synchronizer in each domain
(``link_reset_sync``). Its first two stages are cleared by the port
asynchronously, so they catch a pulse of any width and hold it, and two more
stages without a reset bring the held state to the clock. The output is the
last stage. It asserts at the second edge after the port falls and releases at
the fourth edge after the port rises, so every reset that logic sees changes
only at an edge of its own clock. A port edge inside the setup and hold window
of a clock edge can be taken at that edge or at the next one, so the output
asserts at the second or third edge and releases at the fourth or fifth. Every
edge count given below for a port fall is the one for a port edge clear of that
window, and can be one more in silicon. The first two stages of each
synchronizer are the only registers with an asynchronous reset. Every other
register that needs a reset has a synchronous one. Outside test mode, no other
logic sees a reset port or an asynchronously cleared stage.

The two sides of a crossing must restart together, so each crossing has one
crossing reset (``link_crossing_reset``), fed by the AND of both domains'
reset ports. The side that reads the crossing leads. A writing side that
cleared its pointer while the reader still ran would let the reader take
entries that were never written.

=====================================================  ============  ==============
Crossing                                               Leading side  Following side
=====================================================  ============  ==============
transmit FIFO                                          ``clk_tx``    ``clk_core``
receive FIFO                                           ``clk_core``  ``clk_rx``
replay state (replay unit, sequence check, control     ``clk_tx``    ``clk_rx``
FIFO and the Gray-coded ACK and NAK counts)
=====================================================  ============  ==============

The replay state restarts on ``rst_tx_n`` and ``rst_rx_n`` because the
transmitter and the receiver must restart their sequence numbers together.

The leading side catches the port with its own reset synchronizer. Its reset
is a register, which asserts at the third (or fourth) edge of its clock after
the port falls. A crossing reset works as follows.

1. When the synchronizer asserts, the leading side enters reset and raises a
   request, which crosses to the following side through a two-flop
   synchronizer. If the acknowledge of the previous request is still high,
   the leading side enters reset but raises the request only once the
   acknowledge has fallen, because that stale acknowledge would end the new
   request early.
2. At the edge after the following side sees the request, it clears its
   side of the crossing (``follow_reset``) and raises an acknowledge, which
   crosses back through a two-flop synchronizer.
3. Once its synchronizer has released and the acknowledge has arrived, the
   leading side drops the request and stays in reset.
4. The following side drops the acknowledge at the edge after it sees the
   request fall, and leaves reset one edge later.
5. The leading side leaves reset when it sees the acknowledge fall.

If the synchronizer asserts again at any step, the leading side goes back to
step 1. Each side is therefore cleared after the port fell, and neither side
leaves reset while the other may still hold pointers from before the reset.
The request is a level held until it is acknowledged, so no clock ratio can
lose it.

The following side's pointers must wait for the request, because the leading
side may still be reading them. Its logic must stop at once, however, so the
following side also catches the port with a reset synchronizer of its own,
used only to hold that logic (``follow_hold``). The hold asserts at the third
(or fourth) edge of the following clock after the port falls. It ends once the
following side has left reset, its own synchronizer has released and it has
seen, through a two-flop synchronizer, that the leading side has left reset.
The request alone cannot end it, because a second pulse that reaches the
following side while the first request is still high there leaves no mark on
that side, while the leading side stays in reset through it. It holds the core
transmit port in the transmit FIFO's crossing reset and the receive drain in
the receive FIFO's. The replay state's crossing reset has no hold. In test
mode every output of a crossing reset takes the port itself.

Resetting one domain
~~~~~~~~~~~~~~~~~~~~

You can reset any domain while the other two keep running. A reset port may
be low for any time, however short. From the edge at which a reset reaches a
port, given below, the port accepts no transfer until the logic behind it has
left reset on both sides of its crossing. The first transfer can take place in
the first cycle after the reset has passed through its synchronizer or
crossing reset.

The core ports follow a reset port within a few ``clk_core`` edges.
``cfg_ready`` is low from the third or fourth edge after ``rst_core_n`` falls.
``tx_ready`` and ``rx_valid`` are low from the third or fourth edge after
``rst_core_n`` falls, ``tx_ready`` from the fourth or fifth edge after
``rst_tx_n`` falls and ``rx_valid`` from the fourth or fifth edge after
``rst_rx_n`` falls. Beats transferred at the edges before that are among those
that the reset may lose.

==============  ===============================================  =================================
Reset port      Effect                                           Ports held off
==============  ===============================================  =================================
``rst_core_n``  Core logic and registers return to their reset   ``tx_ready``, ``rx_valid``,
                values. Both data crossing FIFOs are flushed,    ``cfg_ready`` and ``cfg_rvalid``
                so beats in them are lost. A frame that the      are low
                replay unit was copying from the transmit FIFO
                is taken back, unless the replay state has
                restarted since the copy began, and frames held
                for replay are still sent. The receive buffer
                stops draining, and after the reset it drains
                again from the first frame that had not passed
                whole into the receive FIFO. When the core
                leaves reset, the reset configuration is sent
                to the other domains again.
``rst_tx_n``    Transmit logic returns to its reset values and   ``tx_ready`` is low, because the
                the lanes send idle symbols. The transmit FIFO   core side of the transmit FIFO
                is flushed. The frame that the core port is      is held until the transmit side
                building is lost, and the rest of its packet     is seen out of reset
                goes out in new frames from its next beat, on
                the packet's channel. The replay state of both
                directions restarts, so frames held for replay
                are lost. Frames already in the receive buffer
                still reach the core. The shadow is sent to
                the domain again when it leaves reset, so it
                runs the reset configuration only until that
                broadcast is done.
``rst_rx_n``    Receive logic returns to its reset values and    ``rx_valid`` is low, because the
                the lanes must lock again. The receive FIFO is   core side of the receive FIFO is
                flushed, and the replay state of both            in reset
                directions restarts, so frames held for replay
                are lost. Frames waiting in the transmit FIFO
                are sent after the reset with new sequence
                numbers. The shadow is sent to the domain
                again when it leaves reset, so it runs the
                reset configuration only until that broadcast
                is done.
==============  ===============================================  =================================

Restart hold-off
~~~~~~~~~~~~~~~~

Frames and control frames sent before the replay state restarts can still be
on the lanes after it. To keep them from being taken against the new sequence
numbers, each side holds off for 1,024 cycles of its own clock after its side
of the replay state leaves reset.

- The receiver drops every frame and control frame for 1,024 ``clk_rx``
  cycles. It sends no ACK or NAK for them, delivers none of them and changes
  no receive counter other than the lock losses and the lane error counters.
- The transmitter starts no frame and sends no control frame for 1,024
  ``clk_tx`` cycles. ACK and NAK requests of the local receiver wait, and go
  out after the hold-off with the expected number of that moment.

The hold-off also follows power-on. The first frame then leaves 1,024
``clk_tx`` cycles after the replay state leaves reset, which is about a dozen
cycles more after the reset ports rise.

The hold-off covers the lanes only if they deliver every beat within 256
beats (``clk_tx`` cycles) of its sending and ``clk_rx`` runs at most twice as
fast as ``clk_tx``. A stale beat then arrives within 512 ``clk_rx`` cycles of
the restart, and in loopback the receiver's hold-off ends about 500 cycles
later (1,024 - 512 - 12). Lanes with a longer latency are outside this
specification.

``clk_rx`` must also run at least as fast as ``clk_tx``. With a slower
``clk_rx`` the receiver's hold-off outlasts the transmitter's, so the first
new frames after a restart reach the receiver inside its hold-off. They are
dropped without a NAK, and the link waits for the replay timeout.

In the smoke bench the transmit lanes are looped back to the receive lanes, so
both ends of the link are the same block. A far end that is a separate device
must restart its replay state with this one. A frame or control frame that
either end sends before its restart must reach the other end inside that
end's hold-off, and the first one that either end sends after its hold-off
must reach the other end after its restart.

Memories
--------

All memories are ``fakeram7_256x32`` macros, single-port with a write or a read
in each cycle and read data in the next cycle. The platform's Verilog model ORs
a write into the old word, so the smoke bench uses its own model with the
same ports. ``link_sram`` builds a memory of any width and depth from rows of
macros.

============================  ======================================  ============  ============
Instance                      Holds                                   Full          Reduced
============================  ======================================  ============  ============
``u_tx.u_replay.u_buffer``    the replay buffer: payload beats of     4 macros      1 macro
                              held frames, ``MAX_BEATS`` beats for    (256 x 128)   (256 x 16)
                              each window slot
``u_rx.u_buffer``             the receive buffer: accepted frames,    8 macros      1 macro
                              each with a descriptor beat ahead of    (512 x 128)   (256 x 16)
                              its payload
============================  ======================================  ============  ============

The frame headers of held frames stay in registers beside the replay buffer
(one descriptor a window slot), so a replay can send a header without a read.

Replay rules
------------

Sequence numbers and window
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sequence numbers are ``SEQ_W`` bits wide and count modulo ``S = 2**SEQ_W``.
The transmitter assigns them to frames in the order in which frames enter the
replay buffer. The window ``W`` (``WINDOW``) is the largest number of frames
that the replay buffer holds unacknowledged. It must be a power of two with
``W <= S/2``, and ``SEQ_W`` is at most 8, the width of the header field. The
RTL stops at elaboration on any other values. Because ``W <= S/2``, the
receiver can tell a late frame from a duplicate without any other state. You
can take ``d = (seq - expected) mod S`` and read it as follows.

=====================  ============================  ===========================
``d``                  Meaning                       Receiver action
=====================  ============================  ===========================
0                      the expected frame            deliver, send ACK
1 to ``S/2 - 1``       a later frame, so one was     drop, send NAK unless one
                       lost                          is pending
``S/2`` to ``S - 1``   a duplicate of a delivered    drop, send ACK
                       frame
=====================  ============================  ===========================

Both control frames carry the receiver's next expected sequence number ``e``.
An ACK(``e``) says that every frame before ``e`` has been delivered. A
NAK(``e``) says the same and asks for a replay that starts at ``e``. ACKs are
cumulative, so one ACK may stand for several frames and a lost ACK is made good
by the next one.

Transmitter
~~~~~~~~~~~

The transmitter keeps three pointers in the ``clk_tx`` domain.

===============  ================================================================
Pointer          Meaning
===============  ================================================================
acked (``A``)    oldest frame not yet acknowledged
send (``N``)     next frame to put on the lanes, new or replayed
next (``F``)     sequence number of the next new frame
===============  ================================================================

They always stand in the order ``A <= N <= F`` within the window, and
``F - A <= W``. A frame's slot in the replay buffer is held from the cycle in
which the frame is written until an ACK or NAK passes it, and never longer.
The rules are these.

1. A new frame is started only when ``F - A < W`` and the whole frame has
   crossed into the transmit FIFO. Otherwise it waits there, and the core port
   stalls once the FIFO is full.
2. An ACK(``e``) or NAK(``e``) is taken only when ``e`` lies between ``A`` and
   ``F``. It frees every slot from ``A`` up to ``e - 1`` and sets ``A = e``. A
   control frame outside that range cannot occur between two controllers that
   follow these rules over lanes within the latency bound of the restart
   hold-off. It is discarded and counted as a protocol error.
3. If ``N`` trails the new ``A``, it is pulled up to ``A``. This is a reload.
4. A NAK(``e``) also sets ``N = e``. This is a reload, even when ``N`` was
   already ``e``.
5. The replay timer runs while any frame is held. It restarts on every reload
   and whenever an ACK frees a slot. On expiry it sets ``N = A``, which is a
   reload. Its period is set in CONFIG0. Too short a period can stop all
   progress (see Registers), but no period loses, doubles or reorders a
   frame, because the models let the timer expire at any moment.
6. On a reload, the read in flight is dropped and the framer's queue is
   flushed (``queue_flush``), and no beat is issued in that cycle. A frame that
   is on the lanes at that moment is cut short and ends with an idle beat, and
   the far end discards it as a bad frame.

Note that the controller has no replay limit. A link that never recovers
replays forever, and the error counters show it.

Receiver
~~~~~~~~

The receiver keeps the next expected number ``e`` and a NAK-pending flag in
the ``clk_rx`` domain.

1. A frame that fails its CRC or framing is dropped. A NAK(``e``) is
   scheduled unless one is pending, and the flag is set. A control beat (idle,
   STP, SDP or COM) inside a frame ends it as bad and is dropped with it, so a
   channel must never delete a beat of a frame or the idle beat that ends a cut
   frame. A start symbol in that place would be lost with the cut frame, and the
   replay behind it would go unseen until the replay timer expires.
2. A frame with ``d = 0`` that the receive buffer can store is delivered, and
   ``e`` advances. The flag is cleared and an ACK is scheduled.
3. A frame with ``d = 0`` that the receive buffer has no room for is handled
   like a bad frame (rule 1).
4. A later frame is dropped and handled like a bad frame.
5. A duplicate is dropped and an ACK is scheduled.
6. A scheduled NAK takes priority over a scheduled ACK. Each control frame
   carries the value of ``e`` at the moment the framer sends it, so several
   scheduled ACKs merge into one.

Control frames from the far end cross from ``clk_rx`` to ``clk_tx`` through a
small FIFO, in arrival order. The models rely on that order, because a
crossing that reorders ACKs would let a stale ACK fail rule 2 of the
transmitter. A control frame that finds this FIFO full is lost, which the
protocol treats like a control frame lost on the lanes. The local receiver's
requests reach the framer as Gray-coded counts with the expected number, and
the framer sends one control frame for any number of requests seen since the
last one.

Transmit pipeline
~~~~~~~~~~~~~~~~~

The replay buffer is a single-port SRAM whose read data appears in the cycle
after the address (and is undefined after a cycle without access), so a read
beat must be taken into the framer's queue in the next cycle. The queue holds
two beats. In each
``clk_tx`` cycle the transmit side does the following, in this order.

=====  =======================================================================
Step   Action
=====  =======================================================================
1      The framer sends the head of its queue if the lanes are free (not in an
       alignment or control frame).
2      One ACK or NAK is taken from the crossing FIFO (rules 2 to 4).
3      The replay timer may expire (rule 5).
4      The beat read in the previous cycle enters the queue, unless this cycle
       reloads.
5      On a reload the queue is flushed and nothing else happens.
6      Otherwise, while a new frame is being copied, its next payload beat is
       written to the replay buffer and into the queue in the same cycle
       (write-through), provided the queue has room.
7      Otherwise, if ``N != F``, a beat of frame ``N`` is read, provided the
       queue will still have room for it in the next cycle. The header comes
       from the frame's descriptor, and only payload beats are read.
8      Otherwise, if ``N == F``, a new frame is started. Its header, with
       ``F`` as its sequence number, goes into the queue and its descriptor
       into its slot, provided the window has room as judged at the start of
       the cycle, no read is in flight, the queue has room, the whole frame
       is in the transmit FIFO and the restart hold-off has ended.
=====  =======================================================================

Steps 6 to 8 share the SRAM port, so at most one beat enters the queue in any
cycle. New frames wait in the core-side crossing FIFO during a replay. The
window check in step 8 uses the pointers at the start of the cycle, so a slot
freed in step 2 is first written in the next cycle. A reload in the middle of
a copy stops its beats going into the queue, but the copy into the replay
buffer completes, so the frame can be replayed. A restart of the replay state in
the middle of a copy also lets the copy into the replay buffer complete, so
that the transmit FIFO gives up the frame's other beats, but the frame then
belongs to the old count: its beats go no more into the queue, and a core
reset that finds the copy still under way ends it without taking a frame back
from the new count. The models treat a frame as
one unit, so steps 6 and 8 appear there as a single write-through.

Model checking
~~~~~~~~~~~~~~

Two Murphi models in ``model/`` check these rules, and ``model/run.sh`` runs
them with Rumur (Debian package ``rumur``). It compiles each generated verifier
with ``cc -O2 -mcx16``, stops any run after five minutes, and exits non-zero
on an error, a time-out or a broken variant that passes. Both models count a
message that a state does not expect as an error.

``replay_protocol.m`` is the message-level protocol. A transmitter and a
receiver exchange frames and control frames over two lanes modelled as FIFOs.
A bounded fault budget lets the lanes lose a frame, corrupt a frame or lose a
control frame, and the receive buffer may refuse an in-order frame at any
time. The replay timer may expire whenever a frame is held.

``transmit_pipeline.m`` is the transmit side cycle by cycle. It has the three
pointers, the replay buffer, the read stage with its one-cycle latency, the
framer's queue and the steps of the table above, with the far-end receiver and
the lanes of the first model around it. In each cycle the lanes may be busy, a
control frame may arrive, the timer may expire, a new frame may be offered and
a reload may cut the frame on the lanes.

Both models check the following.

=============  ===============================================================
Property       Check
=============  ===============================================================
ownership      a slot is written only when free and freed only after the
               receiver has delivered its frame, and a held slot holds its own
               frame
data           the receiver delivers every payload exactly once, in order and
               unaltered, and classifies each frame correctly as expected,
               later or duplicate
order          pointers stay in window order, and (pipeline) the lanes carry
               consecutive sequence numbers between reloads, starting each
               reload at ``N``
progress       no deadlock, and from every reachable state all frames can
               still be delivered and acknowledged (Rumur ``liveness``)
=============  ===============================================================

The following results come from one run of ``model/run.sh`` with four threads
on the project's build machine.

=======================  =====  =====  =====  ======  ======  =========  ======
Run                      ``S``  ``W``  Queue  Frames  Faults  States     Time
=======================  =====  =====  =====  ======  ======  =========  ======
replay_protocol          4      2      n/a    6       2       37,395     0.4 s
replay_protocol_wide     8      4      n/a    10      3       676,932    17 s
transmit_pipeline        4      2      2      5       2       245,217    10 s
transmit_pipeline_wide   8      4      2      9       0       1,035,926  64 s
=======================  =====  =====  =====  ======  ======  =========  ======

Every run passed. Each lane holds two frames. The smallest runs are the
smallest size at which a replay, an ACK and new frames collide in one window.
The wide pipeline run has a window larger than the queue, which the queue rule
of step 7 needs, and it runs without lane faults to stay inside the five-minute
limit. Its bad frames come from cut frames and a full receive buffer alone.

The models leave out the following.

- A frame is one unit. Beats, the framer's states and the beat-level room
  check of the replay buffer are not modelled, and a cut frame stands for the
  framer's underrun.
- The replay buffer holds one frame a slot, indexed by ``seq mod W``.
- The timer's period, the alignment beats and the crossings themselves are not
  modelled. The crossing is taken as an in-order FIFO.
- Resets are not modelled.

Decisions made while modelling
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ACK and NAK carry the next expected number rather than the last one
  received, so a NAK also acknowledges, and the transmitter needs one range
  check for both.
- The window bound is ``W <= S/2``. The transmitter alone would be safe up to
  ``W = S - 1``, and a misclassified frame only costs a replay, but the bound
  keeps the receiver's classification exact.
- An ACK that passes ``N`` pulls ``N`` up and counts as a reload, so every
  change of ``N`` other than ``+1`` takes the same path.
- A NAK that is scheduled but not yet sent may be withdrawn when an in-order
  frame arrives, or sent with the newer ``e``. Both versions were run and pass,
  so the RTL may do either.
- The window check for new frames uses the pointers at the start of the
  cycle, and a write-through waits for a read in flight. A version with the
  check after step 2 and one without the wait (the read beat entering the
  queue first) were both run once and pass. The chosen rules keep the check on
  registered values and one beat a cycle into the queue.

Counterexamples and bench cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The broken variants in ``model/run.sh`` are the deliberate one of
``replay-1`` and each alternative rule that Rumur rejected while the rules were
settled, and the script fails unless every one of them fails. Each is also a
case that the smoke bench must run. The bench loops the transmit lanes back to
the receive lanes through a fault injector that can corrupt a frame and drop
or delay a control frame, and it checks at the core port that every payload
arrives exactly once and in order. The framer's lanes are kept busy by
control frames and by a short alignment interval (CONFIG0 bits 23:16).

The stimulus, the monitors and the reference model are shared by two
testbench tops. ``link_tb`` instantiates ``link_top`` with its default
parameters and is the one that sign-off builds with Verilator. It runs the
design's clock periods (``clk_core`` 1.7 ns, ``clk_tx`` 2.8 ns and ``clk_rx``
2.7 ns), and ``+period_ns`` sets the core period. ``link_tb_sized`` passes its
own parameters to the design, so ``run.py`` builds the reduced configuration
from it with Icarus, at periods of 3.1 ns, 4.3 ns and 3.7 ns. Note that the
loopback has no flow control, so the receive clock must stay faster than the
transmit clock. The periods therefore drift by less than 1% at the design's
periods and by up to 3% in the sized top. The loopback deletes idle beats
while other beats wait, as an elastic buffer would, but keeps the idle beat
that ends a cut frame.

``replay-1``, NAK frees the replayed slot (broken variant ``broken_free_on_nak``).
  A NAK that frees the slot of the frame it asks for lets the core overwrite
  it before the replay. Corrupt the CRC of one frame in a stream of back-to-back
  frames. Check that exactly one replay starts at that frame and that the
  replayed frame carries its original payload.

``replay-2``, ACK during a timeout replay (``broken_no_pull_up``).
  Frames 0 and 1 are sent and 0 is delivered. The timer expires and sets
  ``N = 0``, then ACK(1) arrives. Without the pull-up, ``N`` trails ``A`` and
  the replay reads the freed slot of frame 0, which already holds a new frame.
  Set a short replay period, delay every control frame by more than that
  period, and release one ACK while the replay is under way. Check that the
  lanes go on at the ACK's number and that no protocol error is counted.

``replay-3``, window above half the sequence space (``broken_window``).
  With ``S = 8`` and ``W = 5``, frames 1 to 4 arrive after frame 0 was lost,
  and frame 4 (``d = 4``) is taken for a duplicate and ACKed instead of NAKed.
  The RTL must reject parameters with ``W > S/2`` at elaboration. On the
  bench, fill the window, drop every control frame for one timer period so
  that the whole window is replayed after the receiver has taken it, and check
  that every replayed frame is counted as a duplicate and answered by an ACK.

``replay-4``, reload without a flush (``broken_no_flush``).
  Two new frames wait in the framer's queue while the lanes are busy, and the
  timer expires. Without the flush, frame 1 leaves before the replay of frame
  0. Stream frames back to back with a short alignment interval, so that the
  lanes are often busy, and corrupt one frame so that its NAK arrives while
  beats wait in the queue. Check that the first
  frame header after the NAK carries the NAK's number and that sequence numbers
  on the lanes are consecutive between reloads.

``replay-5``, pull-up without a flush (``broken_pull_up_no_flush``).
  During a timeout replay from 0, ACK(1) pulls ``N`` up to 2 while frame 1 is
  being read, and frame 1 reaches the lanes after the pull-up. Repeat
  ``replay-2`` with the ACK's release moved one cycle at a time across the
  length of a frame, and check the lane order as in ``replay-4``.

``replay-6``, read without room in the queue (``broken_queue_full``).
  With ``W = 4`` and a queue of 2, a replay that issues reads while the lanes
  are busy loses read data, because the SRAM output is not held. Replay a full
  window while receive traffic and a short alignment interval keep the framer
  busy with control frames and alignment beats. Check that no frame is cut except at a reload and that the
  far end finds every replayed frame's CRC good.

``replay-7``, issue in a reload cycle.
  A version that issued a read from the old ``N`` in the reload cycle sent that
  frame after the flush, out of sequence. This one was run once by hand and is
  not among the broken variants, because it needs a change of several lines.
  Move the arrival of a NAK one cycle at a time across the length of a frame
  and check the lane order as in ``replay-4``.

Test and scan
-------------

Test controls
~~~~~~~~~~~~~

=============  ===============================================================
Control        Use
=============  ===============================================================
``test_mode``  1 in every test mode. Each reset synchronizer and each side
               of a crossing reset then passes its port straight through, so
               the tester controls every reset and no shift clock can release
               one.
``scan_en``    1 while shifting. The RTL leaves it unconnected. The stitcher
               connects it to the SE pin of every scan register and clock
               gate.
``scan_in``    one input a chain, unread in the RTL
``scan_out``   one output a chain, tied low in the RTL until the stitcher
               connects the chains
=============  ===============================================================

In shift mode all three clock ports get the same 10 ns clock, ``test_mode``
is 1 and the reset ports are held high. The shift SDC holds 1 at the SE pin of
every scan register rather than at ``scan_en``, so that the clock gates' SE
pins stay free and the timer passes the clock through them. Register banks
with a load enable, such as the statistics snapshot copies, are gated by
``ICGx1`` cells that synthesis inserts with SE tied low. The first two
stages of each reset synchronizer have an asynchronous reset and no scan twin,
so they are left off the chains with the reason ``no_scan_twin``.

Number of chains
~~~~~~~~~~~~~~~~

The shift budget of the block is 1,000 shift cycles a pattern, which is 10 us
at the shift period. A Yosys count of the RTL's registers (``read_slang``,
``synth -flatten``, SRAM macros as black boxes) gives 10,967 registers with a
scan twin at full size, beside 16 synchronizer registers with an asynchronous
reset, so at least 11 chains are needed. The count does not include the
two-flop synchronizers that bring the leading side's reset to the following
side in the two FIFO crossing resets, which add four registers. Synthesis
removes the unused following-side synchronizers of the replay state's
crossing reset, which has no hold, so 8 of the 9 reset synchronizers
remain. The block has 16 chains, which keeps each chain near 690 registers
and leaves room for the registers
that the second release adds to the replay path. The same count gives 1,120
registers with a scan twin for the reduced configuration, which would fit in
two chains. It has four, so that CI sees several balanced chains, chains that
mix domains and a segment that shares its chain with other registers.

Shift period
~~~~~~~~~~~~

The shift period is 10 ns. The tightest shift hop is a falling-to-rising one,
which has half a period. At the slow corner the Liberty tables give at most
0.43 ns from clock to QN for ``SDFHx1``, 0.39 ns through ``DLLx1`` and 0.40 ns
for ``HB4xp67``, at their largest slew and load. A hop with a lockup latch and
four delay cells therefore takes at most 2.6 ns with the 5% derate, which
leaves 2.4 ns of the 5 ns half period for wire and for skew between the clock
trees. Shift setup is thus met by construction, and shift hold is the figure
that matters. At 686 registers a chain, a pattern takes about 6.9 us to load.

In shift mode the D pins of scan registers are deselected, so their setup
check is replaced by a bound of one shift period (10 ns) and their hold check
is removed. That bound is the longest ``set_max_delay`` of the block. The
functional crossings keep their own, shorter bounds.

Two more shift-mode constraints follow from the test conditions. The reset
ports are held at 1 by case analysis, because the tester holds them inactive
while shifting and test mode routes them around their synchronizers. Without
that, the bypass makes a path from ``rst_core_n`` to ``tx_ready`` that no
functional mode has. The SRAMs hold no scan state, so the paths that reach an
SRAM input from another domain get the same treatment as the D pins: a bound
of one shift period and no hold check. Only the replay buffer has such inputs,
the transmit FIFO's words from the core clock, which the flow times as an
asynchronous crossing and never repairs for hold. Paths into an SRAM from its
own domain keep their checks.

Falling-edge capture
~~~~~~~~~~~~~~~~~~~~

The far end launches the receive lanes on the rising edge of ``clk_rx``, so
each lane is sampled on the falling edge, in the middle of the symbol, and
retimed to the rising edge in the next register. These capture registers
(``u_deskew.g_lane[i].fall_q``, 9 bits a lane, 144 at full size and 18
reduced) form the falling-edge group of the receive domain. They map to
``DFFLQNx1`` and its scan twin ``SDFLx1``.

Dont-touch group and pre-ordered segment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The error injector of the transmit path (``u_tx.u_dt_inject``) is enabled by
CONFIG0 bit 24. It then flips one bit of each data beat sent while the low
byte of its LFSR is zero, which is about one beat in 257, in runs of up to
eight consecutive beats. It is a dont-touch
instance, named in the ``[dont_touch]`` table of both scan configurations, so
its 16 LFSR registers are left off the chains with the reason ``dont_touch``.

The shadow configuration registers (``u_cfg.shadow_q_reg[0]`` to
``u_cfg.shadow_q_reg[40]`` at full size and to ``[28]`` reduced) form the
pre-ordered segment ``cfg_shadow``. The test program loads a configuration
through the chain at a fixed position, so the segment is kept whole and in
this order, bit 0 nearest the scan input.

Netlist drop
------------

The netlist drop is the block's second netlist. It changes two RTL files, and
their new versions are kept in ``tests/cases/link/drop/``, where they stand in
for the released ``link_top.sv`` and ``link_replay.sv``. The released files
carry no switch that selects the drop, because any edit to the released RTL,
even a parameter that is set to 0, changes the released netlist's synthesis.
The drop's copies follow every change to the released files outside the drop
itself, such as the resets and crossing resets above. A change to the
released RTL invalidates the release's start database, baseline, noise band
and release runs, so these are rebuilt from the current RTL. Every register
of the released netlist keeps its name in the drop.

Registers
~~~~~~~~~

The drop puts a pipeline stage on the replay path. In the released netlist
the replay unit writes each payload beat from the transmit FIFO straight into
the replay buffer in the cycle of its copy, so the FIFO's read data reaches
the SRAM's write-data pins and the address mux in one ``clk_tx`` cycle. The
drop registers the write (``u_tx.u_replay.write_q``), its address and its data
once, and the SRAM is written one cycle later. A copy beat and a replay read
never take the SRAM port in the same cycle. A read follows a header cycle, and
no header is sent while a copy runs, so the delayed write leaves the stage in a
cycle that no read can use.

The drop also carries a two-stage synchronizer (``u_locked_sync``) between
``u_deskew.locked_q`` and bit 4 of STATUS. In the released netlist that bit
crosses from ``clk_rx`` to ``clk_core`` without one.

=======================================  ======  =======  =============================
Registers                                Full    Reduced  Content
=======================================  ======  =======  =============================
``u_tx.u_replay.write_data_q``           128     16       beat written to the buffer
``u_tx.u_replay.write_address_q``        8       8        slot and beat of the write
``u_tx.u_replay.write_q``                1       1        write strobe
``u_locked_sync.stage_q``                2       2        lock status synchronizer
Total added                              139     27
=======================================  ======  =======  =============================

The flow's synthesis of the full-size drop gives 11,116 registers against
10,977 released (census of both start databases), 137 more in
``clk_tx`` and 2 more in ``clk_core``. The write stage's data and address registers are loaded only
on a copy beat, so synthesis puts them behind one new clock gate. Every added
register has a scan twin.

Placement
~~~~~~~~~

The drop is placed anew by the same stock flow, from synthesis on, and no
instance of the released placement is kept. The stock flow has no
incremental placement, and the drop's synthesis renames nets and cells that
placement would have to match. A register therefore keeps its name but not its
neighbours, so the incremental stitch compares the kept chains with a plain
stitch of the new placement and takes the plain stitch where the kept chains
cost more than its margin (``doc/specification.rst``, "Incremental stitch").
The drop keeps the released floorplan: the same die and core boxes, SRAM
positions, row halos and power grid, as a netlist drop late in a project
does. Only the cells are placed anew. A core sized by utilization grew with
the drop's cells and moved every SRAM against the power grid, and the
drop's first baseline on that floorplan could not reach the pins of two
SRAMs (``runs/link_drop/baseline/README.md``).

The rows left of the top band of SRAMs hold the transmit FIFO, which the
placer packs to about 80% in both netlists. The hold repair after the tree
fills them to 93-98%, and the drop's baseline then overflowed global routing
there. Global placement of the drop is therefore held back from these rows
by a blockage of 75% density (x = 2.05 to 26.13 um, y = 100 to 140.4 um),
which is removed after global placement, so that legalization and the
repairs may use the whole corner.

Latency
~~~~~~~

A beat reaches the replay buffer one ``clk_tx`` cycle later than in the
released netlist, and nothing else changes at the ports. The write-through of
a new frame into the framer's queue is unchanged, so frames leave at the same
rate. STATUS bit 4 follows the lock two ``clk_core`` cycles later.

Smoke bench
~~~~~~~~~~~

You run the smoke bench on the drop with ``run.py --drop`` at the reduced size
and ``run.py --drop --full`` at full size. The following results come from
Icarus, seed 1 unless given.

==============  ========  ============================================================
Configuration   Result    Note
==============  ========  ============================================================
full, drop      33 of 33  24 tests, the crossing-reset unit bench (seeds 1 to 8) and
                          the window limit, at commit ``9920835``
reduced, drop   33 of 33  the same
==============  ========  ============================================================

Two planted faults in the drop's write stage were run at the reduced size,
with the 17 tests that the bench had before the reset tests were added, and
have not been run since. With the SRAM written from the FIFO's data instead of
the stage, 11 of 17 tests failed. With replay reads also held off while a
write waits in the stage, every test passed, which agrees with the argument
above that the two never meet, so the RTL has no such hold-off. Verilator and ``--mutants`` were not run on the
drop.
