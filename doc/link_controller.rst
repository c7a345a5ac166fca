Link-layer controller
=====================

The link-layer controller (``link_top``) is the first test block of
kupang-scan. It carries frames from a core-side port over a set of transmit
lanes and takes frames from a set of receive lanes back to the core. Every
frame carries a sequence number and a CRC. The transmitter keeps each frame in
a replay buffer until the far end acknowledges it, and sends it again when the
far end reports an error or stays silent too long. This document gives the
replay rules first, because they were settled and model-checked before the
replay logic was written.

Replay rules
------------

Sequence numbers and window
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sequence numbers are ``SEQ_W`` bits wide and count modulo ``S = 2**SEQ_W``.
The transmitter assigns them to frames in the order in which frames enter the
replay buffer. The window ``W`` is the largest number of frames that the
replay buffer holds unacknowledged, and it must satisfy ``W <= S/2``. With
this bound the receiver can tell a late frame from a duplicate without any
other state. You can take ``d = (seq - expected) mod S`` and read it as
follows.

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

1. A new frame is taken from the core side only when ``F - A < W`` and the
   replay buffer has room for all its beats. Otherwise the core port stalls.
2. An ACK(``e``) or NAK(``e``) is taken only when ``e`` lies between ``A`` and
   ``F``. It frees every slot from ``A`` up to ``e - 1`` and sets ``A = e``. A
   control frame outside that range cannot occur between two controllers that
   follow these rules. It is discarded and counted as a protocol error.
3. If ``N`` trails the new ``A``, it is pulled up to ``A``. This is a reload.
4. A NAK(``e``) also sets ``N = e``. This is a reload, even when ``N`` was
   already ``e``.
5. The replay timer runs while any frame is held. It restarts on every reload
   and whenever an ACK frees a slot. On expiry it sets ``N = A``, which is a
   reload. Its period is set in the configuration registers. A short period
   costs bandwidth but never correctness, because the models let the timer
   expire at any moment.
6. On a reload, the read in flight is dropped and the framer's queue is
   flushed (``queue_flush``), and no beat is issued in that cycle. A frame that
   is on the lanes at that moment is cut short, and the far end discards it as
   a bad frame.

Note that the controller has no replay limit. A link that never recovers
replays forever, and the error counters show it.

Receiver
~~~~~~~~

The receiver keeps the next expected number ``e`` and a NAK-pending flag in
the ``clk_rx`` domain.

1. A frame that fails its CRC or framing is dropped. A NAK(``e``) is
   scheduled unless one is pending, and the flag is set.
2. A frame with ``d = 0`` that the receive buffer can store is delivered, and
   ``e`` advances. The flag is cleared and an ACK is scheduled.
3. A frame with ``d = 0`` that the receive buffer has no room for is handled
   like a bad frame (rule 1).
4. A later frame is dropped and handled like a bad frame.
5. A duplicate is dropped and an ACK is scheduled.
6. A scheduled NAK takes priority over a scheduled ACK. Each control frame
   carries the value of ``e`` at the moment the framer sends it, so several
   scheduled ACKs merge into one.

Control frames from the far end cross from ``clk_rx`` to ``clk_tx`` in
arrival order. The models rely on that order. A crossing that reorders ACKs
would let a stale ACK fail rule 2 of the transmitter.

Transmit pipeline
~~~~~~~~~~~~~~~~~

The replay buffer is a single-port SRAM whose read data appears in the cycle
after the address (and is undefined after a cycle without access), so a read
beat must be taken into the framer's queue in the next cycle. In each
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
6      Otherwise, if ``N != F``, a beat of frame ``N`` is read, provided the
       queue will still have room for it in the next cycle.
7      Otherwise, if ``N == F``, a beat of a new frame is written to the replay
       buffer and into the queue in the same cycle (write-through), provided
       the window has room as judged at the start of the cycle, no read is in
       flight and the queue has room.
=====  =======================================================================

Steps 6 and 7 share the SRAM port, so at most one beat enters the queue in any
cycle. New frames wait in the core-side crossing FIFO during a replay. The
window check in step 7 uses the pointers at the start of the cycle, so a slot
freed in step 2 is first written in the next cycle.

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
of step 6 needs, and it runs without lane faults to stay inside the five-minute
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

Each earlier version of the rules that Rumur rejected is kept as a broken
variant in ``model/run.sh``, which must fail on it. Each is also a case that
the smoke bench must run. The bench loops the transmit lanes back to the
receive lanes through a fault injector that can corrupt a frame, drop or delay
a control frame and hold the lanes, and it checks at the core port that every
payload arrives exactly once and in order.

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
  0. Stream frames back to back and hold the lanes (a control frame or an
  alignment beat) while a corrupted frame's NAK arrives. Check that the first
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
  window while the far end keeps the framer busy with control frames and
  alignment beats. Check that no frame is cut except at a reload and that the
  far end finds every replayed frame's CRC good.

``replay-7``, issue in a reload cycle.
  A version that issued a read from the old ``N`` in the reload cycle sent that
  frame after the flush, out of sequence. This one was run once by hand and is
  not among the broken variants, because it needs a change of several lines.
  Move the arrival of a NAK one cycle at a time across the length of a frame
  and check the lane order as in ``replay-4``.
