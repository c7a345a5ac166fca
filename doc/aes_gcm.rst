AES-GCM engine
==============

The AES-GCM engine (``aes_gcm_top``) is the second test block of
kupang-scan. It encrypts messages with AES in Galois/Counter Mode as defined
in NIST SP 800-38D, "Recommendation for Block Cipher Modes of Operation:
Galois/Counter Mode (GCM) and GMAC", with a 96-bit IV and a 128-bit tag. Keys
are written on their own clock (``key_clk``) and handed to the core clock
(``clk``), where every message is processed.

The core expands each key once into round-key registers, encrypts an all-zero
block to get the hash subkey H, and then takes messages on a 128-bit
streaming port. For each message it encrypts the counter blocks in a pipeline
of round units, XORs the key stream into the text, and passes the AAD, the
ciphertext and the length block through a digit-serial GHASH multiplier. The
ciphertext leaves on the output port block by block, followed by the tag.

Datapath
--------

AES rounds
~~~~~~~~~~

The cipher (``u_cipher``) is a chain of ``STAGES`` round units. Each stage
holds one block and applies ``ROUNDS/STAGES`` rounds to it, one a cycle, with
the last round of a stage feeding the next stage directly. A block is
therefore in flight in every stage at once, and a stage takes a new block
every ``ROUNDS/STAGES`` cycles. The last round of the last stage skips
MixColumns, and its output is held in a result register.

Each stage keeps its own round keys in a ring of registers that rotates once
per round. After a block has left the stage the ring is back at its start, so
no multiplexer selects a round key. The whitening key (round key 0) sits in
its own register and is added as a block enters the first stage. A stage that
cannot hand its block on holds it before the last round, and its ring stops
with it.

The S-box computes the inverse in the composite field GF((2^4)^2), with
GF(16) on x^4 + x + 1 and the extension polynomial Y^2 + Y + 8. The two basis
changes are constant XOR matrices, and the second one contains the affine map
of the standard. ``tests/cases/aes_gcm/tb/sbox_basis.py`` derives both
matrices and compares all 256 values with the S-box table. On the slow
ASAP7 Liberty one S-box maps to 165 cells, against 383 for a table.

Key expansion
~~~~~~~~~~~~~

The key schedule (``u_schedule``) produces one 32-bit word a cycle from a
window of the last ``KEY_BITS/32`` words, with one SubWord unit of four
S-boxes. It pushes the key's own round keys first (two for AES-256, one for
AES-128) and then every fourth new word group as a round key, into a shift
chain that runs through the whitening register and all the rings. After
``ROUNDS + 1`` pushes every round key is in place. An AES-256 key takes 54
cycles and an AES-128 key 41 cycles. The engine then sends an all-zero block
through the cipher to get H. ``keyed`` rises 71 ``clk`` cycles after the edge
at which the core takes a key (54 at the reduced size).

Counter mode
~~~~~~~~~~~~

The counter block of a message is the IV followed by a 32-bit counter. J0
(the counter at 1) enters the cipher as soon as the header is taken, and its
key stream is kept for the tag. Text block i is encrypted with the counter at
i + 2, and the counter wraps modulo 2^32 as GCM's inc32 does. The plaintext
travels with its counter block through the stages, so the ciphertext is
formed in the cycle the key stream leaves the cipher. Bytes past the text
length are zero in the ciphertext.

GHASH
~~~~~

The multiplier (``u_ghash``) takes ``DIGIT`` bits of the operand a cycle, and
loading a block takes a cycle of its own, so a block takes ``128/DIGIT + 1``
cycles. In each cycle it adds the current power of H into the product for
every set operand bit and multiplies the power by x, with the reduction
constant 0xE1 followed by 120 zero bits in GCM's bit order. It takes the AAD blocks from the input port, then the ciphertext
blocks from the cipher, then the length block (the AAD and the text length in
bits, 64 bits each), and keeps its hash between blocks. The hash is cleared
when a header is taken. Bytes past the AAD length are masked to zero before
they reach GHASH.

Tag
~~~

Once the length block has passed, the tag is the hash XORed with the key
stream of J0. It leaves on the output port with ``out_tag`` set. A message
with no AAD and no text gives only the tag.

Throughput
~~~~~~~~~~

================================  ==========  ==========
Cycles a 128-bit block            Full        Reduced
================================  ==========  ==========
cipher (``ROUNDS/STAGES``)        7           10
GHASH (``128/DIGIT + 1``)         9           33
================================  ==========  ==========

GHASH sets the rate of a long message at both sizes. The engine takes one
message at a time, so the header of the next message is taken once the tag
of the one before has entered the output buffer.

Message format
--------------

A message is a header beat, the AAD blocks and the text blocks, with no gap
in the count. The header holds the IV in bits 127:32, the AAD length in bytes
in bits 31:16 and the text length in bytes in bits 15:0. The number of AAD
blocks is the AAD length divided by 16 and rounded up, and likewise for the
text. Byte 0 of a block is in bits 127:120. The last block of the AAD or of
the text can be partial, and you can put any value in the bytes past its
length.

The output is one beat a text block, then the tag beat.

Ports
-----

A transfer takes place on a rising clock edge where valid and ready are both
high.

===============  ===  =======================  =========  ===================================================
Port             Dir  Width                    Clock      Meaning
===============  ===  =======================  =========  ===================================================
``clk``          in   1                                   core clock
``rst_n``        in   1                        async      core reset, active low
``key_clk``      in   1                                   key-load clock
``key_rst_n``    in   1                        async      key-load reset, active low
``test_mode``    in   1                        static     test mode
``scan_en``      in   1                        static     scan enable, unused in the RTL
``scan_in``      in   ``SCAN_CHAINS``                     scan inputs, unread in the RTL
``scan_out``     out  ``SCAN_CHAINS``                     scan outputs, tied low in the RTL
``in_valid``     in   1                        clk        message beat valid
``in_ready``     out  1                        clk        message beat taken
``in_data``      in   128                      clk        header, AAD or text block
``out_valid``    out  1                        clk        output beat valid
``out_ready``    in   1                        clk        output beat taken
``out_data``     out  128                      clk        ciphertext block or tag
``out_tag``      out  1                        clk        1 on the tag beat
``keyed``        out  1                        clk        1 while a key and its H are in use
``key_valid``    in   1                        key_clk    key word valid
``key_ready``    out  1                        key_clk    key word taken
``key_index``    in   ``log2(KEY_BITS/32)``    key_clk    word index, 0 for key bytes 0 to 3
``key_data``     in   32                       key_clk    key word, first key byte in bits 31:24
``key_last``     in   1                        key_clk    commit the key with this word
===============  ===  =======================  =========  ===================================================

``in_ready`` and ``key_ready`` depend on registers only, never on the valid
input of their own port. Once ``out_valid`` is high, it stays high with the
same beat until the transfer, except across ``rst_n``.

Configurations
--------------

The parameters default to the full configuration. The reduced one, which CI
runs, is set by ``tests/cases/aes_gcm/reduced.params``.

===============  ======  =======  ==================================================
Parameter        Full    Reduced  Meaning
===============  ======  =======  ==================================================
``KEY_BITS``     256     128      key length (128 or 256), 14 or 10 rounds
``STAGES``       2       1        round units in the cipher, must divide the rounds
``DIGIT``        16      4        operand bits a GHASH cycle, must divide 128
``SCAN_CHAINS``  7       4        scan chains and scan ports
===============  ======  =======  ==================================================

The RTL stops at elaboration on a key length other than 128 or 256, a stage
count that does not divide the rounds and a digit that does not divide 128.

Clocks and resets
-----------------

================  ==============  ==================================================
Clock             Reset           Logic
================  ==============  ==================================================
``clk``           ``rst_n``       message port, key schedule, cipher, GHASH, output
                                  buffer, message state
``key_clk``       ``key_rst_n``   key port, its write register and the committed key
both              both            the key hand-over (request, acknowledge and the
                                  send state)
================  ==============  ==================================================

The two clocks are asynchronous to each other. Each reset port reaches its
logic through a reset synchronizer (``aes_gcm_reset_sync``). Its first two
stages are cleared by the port asynchronously, so they catch a pulse of any
width and hold it, and two more stages without a reset bring the held state to
the clock. The output is the last stage. It asserts two edges after the port
falls and releases four edges after the port rises, so every reset that logic
sees changes only at an edge of its own clock. The first two stages of each
synchronizer are the only registers with an asynchronous reset. Every other
register that needs a reset has a synchronous one, and the datapath registers
have none. Outside test mode, no other logic sees a reset port or an
asynchronously cleared stage.

Both sides of the hand-over must restart together, so they share one crossing
reset (``aes_gcm_crossing_reset``), fed by the AND of both reset ports. The
core side leads, because it reads the hand-over, and it alone sees the ports,
through its own reset synchronizer. Its reset is a register, which asserts at
the third ``clk`` edge after a port falls. When that synchronizer asserts, the
core side enters reset and raises a request, which crosses to the key side
through a two-flop synchronizer. If the acknowledge of the previous request is
still high, the core side enters reset but raises the request only once the
acknowledge has fallen, because that stale acknowledge would end the new
request early. At the edge after the key side sees the request, it enters
reset and raises an acknowledge, which crosses back the same way. Once its
synchronizer has released and the acknowledge has arrived, the core side
drops the request. The key side drops the acknowledge at the edge after it
sees the request fall and leaves reset one edge later, and the core side
leaves reset when it sees the acknowledge fall. A new assertion at any point
starts the sequence again. Each side is therefore cleared after the port
fell, and neither side leaves reset while the other may still hold a request
or acknowledge from before the reset.

After ``rst_n`` falls, the hand-over's core-side reset asserts one ``clk`` edge
after the core reset, so the core also refuses an offered key while the core
reset is asserted.

In test mode every synchronizer and both sides of the crossing reset pass the
port straight through.

Key hand-over
~~~~~~~~~~~~~

You write the key a word at a time in ``key_clk`` into the write register
and commit it with ``key_last`` on any word, usually the last one. The commit
copies the write register, with the word written with ``key_last``, into the
committed key, and only the committed key is offered to the core. Words
written after a commit change the write register alone. The key port offers
the key by toggling ``request``, which crosses to ``clk`` through a two-flop
synchronizer. The core takes the key by copying the committed key into its
schedule window and toggling ``acknowledge``, which crosses back through
another two-flop synchronizer. ``key_ready`` is low from the commit until the
acknowledgement has arrived, so the committed key is stable for the whole time
that the core may read it.

The core takes an offered key only between messages, that is while it has no
key at all or is idle. A key committed while a message is in flight is held
in the key port, the message finishes with the key that it started with, and
the new key is taken before the next header. ``keyed`` is low from the take
until the new H is in place, and ``in_ready`` is low while ``keyed`` is low.
A header that waits while a key is offered is taken with the new key. Each
message therefore uses the key that the core held when its header was taken.

The hand-over has the three paths below, and its crossing reset adds a request
and an acknowledge, each through a two-flop synchronizer. The first stages of
these synchronizers are the only registers that capture another clock's
signal.

=====================================  ==========================================================
Path                                   Bound
=====================================  ==========================================================
``request`` to ``u_request_sync``      two-flop synchronizer, ``set_max_delay -datapath_only``
                                       of one ``clk`` period
``acknowledge`` to                     two-flop synchronizer, ``set_max_delay -datapath_only``
``u_key_port.u_acknowledge_sync``      of one ``key_clk`` period
committed key to the schedule window   ``set_max_delay -datapath_only`` of one ``clk`` period.
                                       The committed key last changed at least one ``key_clk``
                                       cycle before ``request`` toggled and holds until the
                                       acknowledgement has returned, and the core samples it
                                       two or more ``clk`` cycles after ``request`` toggled,
                                       so the bound leaves at least one ``clk`` period of
                                       margin against the request path. A key reset clears it
                                       only while the key side of the hand-over is in reset,
                                       when the core takes no key.
=====================================  ==========================================================

The reset ports, their AND gate and the asynchronous reset pins of the
synchronizers are asynchronous to both clocks and have no timing check
beyond the recovery and removal checks of the synchronizer registers.

Resetting one domain
~~~~~~~~~~~~~~~~~~~~

You can reset either domain while the other keeps running. No port accepts a
transfer while the logic behind it is in reset.

===============  ====================================================  ==================================
Reset port       Effect                                                Ports held off
===============  ====================================================  ==================================
``rst_n``        The core returns to its reset state without a key.    ``in_ready``, ``out_valid`` and
                 Messages in flight and beats in the output buffer     ``keyed`` are low. ``key_ready``
                 are lost. The hand-over restarts on both sides, and   is low while the key side of the
                 the key port offers its last committed key again, so  hand-over is in reset, and after
                 the core expands it and goes on without a new write.  the reset until the core has
                 Words written since that commit are not offered. If   taken any key that is offered
                 no key was committed since the last key reset, the    again.
                 core stays without a key.
``key_rst_n``    The key port forgets its last commit. The write       ``key_ready`` is low.
                 register is cleared at once and the committed key
                 once the key side of the hand-over is in reset. A
                 commit that the core has not taken by then is lost.
                 The core keeps the round keys and H that it holds,
                 and messages go on without a pause.
===============  ====================================================  ==================================

``in_ready`` and ``out_valid`` are low from the third ``clk`` edge after
``rst_n`` falls. ``key_ready`` is low from the third ``key_clk`` edge after
``key_rst_n`` falls, and from the fourth ``key_clk`` edge after the core side
raises its request, which it does at the third ``clk`` edge after ``rst_n``
falls. A key word taken before that is kept, and a commit taken then is
offered after the reset.

After ``key_rst_n`` is released, ``key_ready`` rises once the key port's
synchronizer and the hand-over's crossing reset have both released. After
``rst_n`` is released, ``in_ready`` stays low until ``keyed`` rises, and a
header held from the release is taken in the first cycle in which ``keyed`` is
high, unless a key is offered then.

You can reset the key port while a commit is pending. The core can still
take the offered key until its own side of the hand-over enters reset, at the
third ``clk`` edge after ``key_rst_n`` falls, and the key side enters reset
after it. The committed key is cleared only then, so the core ends up with
either its old key or the newly committed one, whole. If it took the new
key, ``keyed`` falls and rises again as after any take.

Sizes
-----

Registers
~~~~~~~~~

The register count follows from the datapath. A block in flight carries its
state, its text, a byte count, a kind and a round counter.

=====================================  ===============================  ======  =======
Registers                              Derivation                       Full    Reduced
=====================================  ===============================  ======  =======
round-key rings and whitening key      128 x (rounds + 1)               1,920   1,408
cipher stages and result register      267 a stage, 264 for the result  798     532
key schedule window and counters       ``KEY_BITS`` + 17                273     145
GHASH (H, operand, power, hash)        4 x 128 + counter and busy       516     518
message state and J0 key stream        IV, counter, lengths, tag mask   328     328
output buffer                          2 x 129 + pointers               262     262
key port with the committed key        2 x ``KEY_BITS`` + 6             518     262
core side of the hand-over             request synchronizer, ack        3       3
crossing reset                         state, handshake, synchronizers  10      10
reset synchronizers                    3 x 4, 2 of each asynchronous    12      12
total                                                                   4,640   3,480
=====================================  ===============================  ======  =======

The Yosys count below gives 4,648 and 3,488. Its RTL lacks the key port's
clear flag, and it is 9 more than the table without that flag at both sizes. The reduced stage has 268 registers, because its round counter
needs 4 bits.

Cells
~~~~~

At full size the cells come mostly from the registers and the two round
units. One round unit maps to 3,477 cells alone (16 S-boxes, MixColumns and
the key addition), and GHASH adds about 2 x 128 x ``DIGIT`` gates for the
partial products and their sum. Every register is a ``DFFHQNx1`` with an
inverted output, which costs an inverter on most of them, and the registers
that load from more than one source need a multiplexer. The sum of these
parts was not derived cell by cell. The measured counts are the following,
from ``tests/cases/aes_gcm/tb/count_cells.py`` at the RTL of commit
``ca1e2d2``. The script runs generic Yosys synthesis, the flow's register
legalization and ``clockgate`` with a minimum bank of 8, and maps to the
slow-corner RVT Liberty with the flow's dont-use list.

==========  ======  =========  ============================  ===========
Size        Cells   Registers  Asynchronous reset registers  Clock gates
==========  ======  =========  ============================  ===========
full        25,099  4,648      6                             17
reduced     15,152  3,488      6                             14
==========  ======  =========  ============================  ===========

The flow's own synthesis script maps adders differently and targets the clock
period in ABC, so its counts will differ somewhat.

Core clock period
~~~~~~~~~~~~~~~~~

The longest path of one cycle is a round: the state register, an S-box
(about twelve gate levels in the composite field), MixColumns (three XOR
levels), the final-round multiplexer, the key addition and the state load
multiplexer. The full netlist of the cell count at commit ``dc580b0``, which
had 23,437 cells, was buffered with
OpenROAD ``repair_design`` (maximum fanout 16, no placement, no wire load) and
timed at the slow corner with a 1,000 ps clock. About 460 endpoints then
arrive between 1,000 and 1,300 ps, and the path printed for one of them runs
through an S-box and MixColumns (22 cells, 1,150 ps including clock to
output). Almost every other endpoint arrives before 700 ps. The three worst
paths, up to 1,360 ps, end in a chain of OR gates in the control logic, an
adder or comparator mapped as a ripple chain. The unnamed netlist does not
show which one, and whether the flow's Kogge-Stone adder map and
delay-driven ABC shorten it was not checked. The first estimate of the core
clock is therefore 1,300 ps, which the flow run must confirm or move. The
key-load domain has at most 460 ps of logic in the same run, so ``key_clk``
is far from its limit at any period above 1,000 ps.

Scan
----

=============  ===============================================================
Port           Use
=============  ===============================================================
``test_mode``  1 in every test mode. Each reset synchronizer and both sides
               of the crossing reset then pass their port straight through.
``scan_en``    1 while shifting. The RTL leaves it unconnected.
``scan_in``    one input a chain, unread in the RTL
``scan_out``   one output a chain, tied low in the RTL
=============  ===============================================================

The full configuration has 4,642 registers with a scan twin (the 4,648
counted less the 6 synchronizer registers with an asynchronous reset). With a
budget of about 700 shift cycles a chain, 4,642 / 700 = 6.6, so the block has
7 chains of 663 or 664 registers. The reduced configuration has 4 chains of
870 or 871.

Flow and constraints
--------------------

The engine goes through the same stock flow as the link controller (ORFS on
ASAP7, with the slow and fast corners for repair) up to the start database
after detailed placement. You build it, with its register census, from the
project's root:

::

    make BLOCK=aes_gcm link-census-full
    make BLOCK=aes_gcm link-census-reduced

The start database is ``build/aes_gcm/link-full/start/start.odb``, with the
synthesized netlist ``synth.v`` and the census ``census.txt`` beside it. The
settings are in ``tests/cases/aes_gcm/orfs/`` and the constraints in
``tests/cases/aes_gcm/sdc/``.

================================  ==================  ==================
Setting                           Full                Reduced
================================  ==================  ==================
``clk`` period                    1,460 ps            1,460 ps
``key_clk`` period                2,920 ps            2,920 ps
ABC target                        1,460 ps            1,460 ps
core utilization at floorplan     55%                 53%
corners for repair                slow and fast       slow and fast
hold margin in repair             20 ps               20 ps
================================  ==================  ==================

Synthesis keeps DFFHQx4 and DFFLQx4 out, as for the link controller, so that
every register without an asynchronous reset maps to ``DFFHQNx1``, and gates
banks of 8 or more registers with one enable by ``ICGx1``.

Utilization
~~~~~~~~~~~

The core is sized so that the routed block sits near 65%. The link
controller's baseline went from 55% at its start to 65.1% routed (cells, taps
and SRAMs over the core, as sign-off counts them). That is 10 points of a core
of about 19,000 um2, or about 0.17 um2 for each of its 10,872 scannable
registers, of which 0.073 um2 is the scan twin itself (``SDFHx1`` against
``DFFHQNx1``) and the rest the clock tree, hold cells and repair. The growth
comes with the registers, so the engine's own growth is taken as that figure
times its scannable registers.

==============================  ===========  ===========
Figure                          Full         Reduced
==============================  ===========  ===========
core area                       7,824 um2    4,951 um2
cells and taps at the start     4,283 um2    2,621 um2
utilization at the start        54.7%        52.9%
scannable registers             4,367        3,335
growth at 0.17 um2 a register   742 um2      567 um2
expected routed utilization     64.2%        64.4%
==============================  ===========  ===========

The engine's registers sit in long arrays (the round-key rings, the cipher
stages, the GHASH operands), where most scan hops join neighbouring sites and
need hold cells. Its growth a register can therefore be above the link
controller's, and the first routed branch must confirm these figures.

Core clock period
~~~~~~~~~~~~~~~~~

The core period is the shortest at which the full start database meets setup
after placement, in the slow corner with ideal clocks and the flow SDC. It was
found by building the full start at trial periods, with the same period in
ABC and in the SDC. The first row was built at 52% utilization, the others at
55%.

=========  ===================  ===================================================
Period     Worst setup slack    Worst path
=========  ===================  ===================================================
1,300 ps   -110.9 ps            ``in_valid`` to ``counter_q_reg[30]``
1,420 ps   -17.1 ps             round, ``g_stage[1].state_q`` to ``state_q``
1,460 ps   -4.9 ps              round, ``g_stage[1].state_q`` to ``state_q``
1,500 ps   +13.2 ps             round, ``g_stage[1].state_q`` to ``state_q``
=========  ===================  ===================================================

The period is 1,460 ps, at which the start misses by 4.9 ps at one endpoint.
The flow's repair after the tree has not been run on it yet, so whether it
closes that miss is still open. The round path
(S-box, MixColumns and the key addition) needs about 1,405 ps from the clock
edge at the slow corner with placement wires, against 1,150 ps in the
estimate above without wires, and the 30 ps setup uncertainty and the
register's setup time come on top. The ripple chain of the estimate is the
message counter's increment (``counter_q``), which ``in_valid`` reaches through
``text_take``. It arrives after the 30% input budget, so it binds at 1,300 ps
and has 22 ps of slack at 1,460 ps. ABC wrote the same netlist at every period
tried, so the period is set by placement alone. ``runs/aes_gcm/clock_limit.md``
has the report lines.

The key-load clock runs at exactly twice the core period. Its own logic needs
under 800 ps, so the value only matters for the paths between the domains.
The hand-over carries its own bounds (below), and the only other paths
between the domains are the scan hops that a chain may make from one domain
to the other. These are timed in functional mode too, since ASAP7's scan cells
keep their ``SI`` checks with the scan enable at 0, and at an exact ratio of
two each such hop gets a whole core period.

Modes
~~~~~

===============  ========================================  ================================
SDC              Test controls                             Clocks
===============  ========================================  ================================
``flow.sdc``     free, arriving with ``clk``               1,460 and 2,920 ps
``func.sdc``     ``scan_en`` 0, ``test_mode`` 0            1,460 and 2,920 ps
``shift.sdc``    ``test_mode`` 1, 1 at every scan          10,000 ps on both, one waveform
                 register's ``SE``, both resets held at 1
===============  ========================================  ================================

The flow reads ``flow.sdc`` from floorplan to the final report, and again
after the tree. Its test controls are free so that the flow's hold repair sees
the shift paths. Sign-off reads ``func.sdc`` and ``shift.sdc`` as its two
modes, and kupang-scan's shift view reads ``shift.sdc``. The shift mode
follows the link controller's: the ``D`` pins of scan registers get a bound of
one shift period and no hold check, and no exception of that file names an
``SI`` pin, a lockup latch or a scan port. The engine has no SRAM, so it needs
no other shift exception.

Every data port has a budget of 30% of its own clock's period on input and
output, counted from the registers' mean clock arrival, with a ``BUFx4``
driver and a 5 fF load. The message port and ``keyed`` are on ``clk`` and
the key port on ``key_clk``. The scan ports are timed against both clocks in
the flow and shift SDCs, because a chain may start or end in either domain,
and on ``clk`` in the functional SDC. The reset ports have a bound of one core
period and no hold check, since both enter through reset synchronizers.

Key hand-over constraints
~~~~~~~~~~~~~~~~~~~~~~~~~

The three crossings of the hand-over and the two of its crossing reset have
these exceptions in ``flow.sdc`` and ``func.sdc``. Each bound is a
``set_max_delay -ignore_clock_latency``, which is OpenSTA's form of
``-datapath_only``, with a ``set_false_path -hold`` on the same paths.

==================================  ===========================================================  ========
From                                To                                                           Bound
==================================  ===========================================================  ========
``u_key_port.request_q_reg``        ``D`` of ``u_request_sync.stage_q_reg[0]``                   1,460 ps
``acknowledge_q_reg``               ``D`` of ``u_key_port.u_acknowledge_sync.stage_q_reg[0]``    2,920 ps
``u_key_port.key_q_reg[*]``         ``D`` of ``u_schedule.window_q_reg[*]``                      1,460 ps
``u_link_reset.request_q_reg``      ``D`` of ``u_link_reset.u_request_sync.stage_q_reg[0]``      2,920 ps
``u_link_reset.acknowledge_q_reg``  ``D`` of ``u_link_reset.u_acknowledge_sync.stage_q_reg[0]``  1,460 ps
==================================  ===========================================================  ========

Every exception ends on ``D`` pins, not on whole registers. Once
the chains are stitched, a capture register of the hand-over can take its
``SI`` from the very register that launches the crossing, and an exception to
the register would remove the setup and hold checks of that scan hop too.
This was checked on both start databases: the three capture registers
were stitched by hand with ``SI`` on the launching register's ``QN``, and
under each of the three SDCs the ``D`` pin showed the bound and no hold
check, while ``SI`` kept both checks. A copy of ``func.sdc`` whose key
exception named the window registers instead of their ``D`` pins failed the
same check. The early sign-off run (sdc, constrained, exceptions) passes on
both start databases. Sign-off's crossings check finds every crossing of the
start under the block's entries (``signoff/aes_gcm.limits.toml``), and fails
only on the entry for the scan outputs, which matches nothing until the chains
are stitched.

Scan configuration
~~~~~~~~~~~~~~~~~~

``tests/cases/aes_gcm/scan_full.toml`` and ``scan_reduced.toml`` name the RTL's
scan ports, ``scan_en`` as the scan enable and ``test_mode`` at 1 as the only
other test control. The specification asks for no pre-ordered segment and no
dont-touch group, so neither file has one. Balance puts every chain at L or
L+1 registers.

=============================  ==============  ==============
Figure                         Full            Reduced
=============================  ==============  ==============
scannable registers (census)   4,367           3,335
chains                         7               4
chain lengths                  623 and 624     833 and 834
=============================  ==============  ==============

The flow's synthesis of the start database kept 4,375 flip-flops, so its
full chains hold 623 or 624 registers, within the budget of 700 shift cycles. A pattern
then loads in 6.24 us at the 10 ns shift period.

Start database
~~~~~~~~~~~~~~

======================================  ===============  ===============
Figure                                  Full             Reduced
======================================  ===============  ===============
cells after synthesis                   33,524           19,713
instances at the start (taps included)  33,453           19,813
die                                     92.7 x 92.7 um   74.6 x 74.6 um
flip-flops                              4,375            3,343
scannable                               4,367            3,335
without a scan twin                     8                8
dont-touch                              0                0
behind a clock gate (all scannable)     3,887            2,984
clock gates                             17               14
in synchronizer runs                    4                4
``clk`` rising, all and scannable       4,110 and 4,106  3,206 and 3,202
``key_clk`` rising, all and scannable   265 and 261      137 and 133
======================================  ===============  ===============

The census ends in ``CENSUS PASS`` at both sizes. The engine has no
falling-edge register, so its block file asks the census for scannable
registers behind clock gates only, where the link controller also asks for
falling-edge ones.

The flow's synthesis gives 33,524 cells at full size against the 23,437 of
the count script at commit ``dc580b0``, mostly buffers and inverters that the delay-driven ABC
script adds. Without the 2,889 buffers that is 1.2 times the 25,000 planned,
which sign-off allows up to 1.5.

Smoke bench
-----------

You run the bench on the reduced size with

::

    python3 tests/cases/aes_gcm/tb/run.py

It writes the stimulus and the expected values with
``tests/cases/aes_gcm/tb/make_vectors.py``, which calls the reference model
``tests/cases/aes_gcm/model/aes_gcm_model.py``, compiles the bench with
Icarus (``iverilog -g2012``) and runs the tests on up to four cores (``--jobs``, 3 by default). It ends
with a line such as ``12 passed, 0 failed`` and exits non-zero on any failure.
``--full`` builds the full size, ``--test NAME`` runs one test and
``--seed N`` reruns them with another seed. Logs go to
``build/aes_gcm_tb/``. The tests are in ``aes_gcm_bench.svh``, which two tops
include: ``aes_gcm_tb.sv`` at full size with the RTL's own parameters, which
sign-off also runs, and ``aes_gcm_tb_sized.sv``, which takes the reduced
parameters. The bench drives every input and reads every output at the
falling edge of its clock, and counts a transfer at the rising edge that
follows, so that no simulator can order a read against the design's update
at that edge.

The vectors hold three keys, a fourth made of key 0 with word 1 of key 1, and
33 messages: 16 with set lengths (empty, whole blocks, partial last blocks of
AAD and text, one byte), 16 with random lengths up to 64 bytes of AAD and 128
bytes of text, and one of 32 text bytes that only the reset tests send. The
bytes past each length are random. For every message the file holds the
ciphertext and tag under each key, and the bench checks every output beat
against the key that the core held when the header was taken. It takes that
key from the rise of ``keyed``. At full size the clocks run at the design's
periods, 1.46 ns and 2.92 ns, and at the reduced size at 2.0 ns and 3.3 ns.
``reset_core_short`` and ``reset_core_key_edge`` draw the ``key_clk`` period
for each round, and ``reset_key_after_commit`` runs ``key_clk`` at the ``clk``
period.

==========================  ============================================================
Test                        Case
==========================  ============================================================
``basic``                   every message back to back, no stalls, one key
``stalls``                  random gaps on ``in_valid``, ``out_ready`` and ``key_valid``
                            (seeds 1 and 2)
``key_reload``              two new keys committed while a message is in flight, with
                            stalls. Each message must match the key it started with, and
                            messages must complete under both new keys.
``reset_core``              two core resets in mid-traffic, with a key write held during
                            each. Messages in flight are dropped from the expected list,
                            the core must key itself again from the committed key, and a
                            header held from the release must be taken in the first
                            keyed cycle.
``reset_key``               a key reset in mid-traffic. No message may be lost and
                            ``keyed`` must not fall. A key write held from the release
                            must be taken at ``key_clk`` edge 5 + floor(4T/K) to 5 +
                            ceil(5T/K) after it, where T and K are the ``clk`` and
                            ``key_clk`` periods, and later messages must
                            use the new key.
``reset_core_short``        24 rounds of a commit followed 0.1 to 0.9 ns later by a core
                            reset of 0.05 to 1.95 ns (16 rounds) or 2 to 4 ``clk``
                            cycles, with ``key_clk`` at 5 to 8 ns and a header held from
                            the release. ``keyed`` must rise once and stay high for 300
                            cycles, the header must be taken in the first keyed cycle,
                            ``key_ready`` must rise within 16 ``key_clk`` cycles of
                            ``keyed``, and the message must use the committed key.
``reset_core_key_edge``     8 rounds of a core reset falling 0.15 to 0.85 of a
                            ``key_clk`` cycle into a write of key word 1, with
                            ``key_clk`` at 3 to 8 ns. ``key_ready`` must change only at
                            ``key_clk`` edges, and a message after the next commit must
                            use the key that the write implies (key 0 with word 1 of key
                            1 if the write was taken).
``reset_core_partial_key``  a core reset of 3.4 and of 0.35 ``clk`` cycles after words 0
                            to 2 of another key were written without a commit. The next
                            message must use the committed key.
``reset_key_after_commit``  66 rounds of a commit followed 0.6 to 1.4 ``key_clk`` cycles
                            later (steps of 0.025) by a key reset of half a cycle, with
                            ``key_clk`` at the ``clk`` period and its edges 0.1 (33
                            rounds) and 0.4 (33 rounds) of a period after those of
                            ``clk``. After each round ``key_ready`` must rise within 64
                            ``key_clk`` cycles, and a message must use the old key or,
                            if ``keyed`` fell, the new one. No key may be taken after
                            that. Both outcomes must occur.
==========================  ============================================================

In every test the bench also checks that ``in_ready`` and ``out_valid`` are
low from the third ``clk`` edge after ``rst_n`` falls, that ``key_ready`` is
low from the third ``key_clk`` edge after ``key_rst_n`` falls and from
3 T + 3 K after ``rst_n`` falls, that ``in_ready`` is low while ``keyed`` is
low, and that no key is in use before the first commit. The runner also
checks that a stage count of 3 is refused at elaboration, and runs the unit
bench of the crossing reset (``aes_gcm_crossing_reset_tb``), which must pass
on ``aes_gcm_crossing_reset`` and fail on two independent reset
synchronizers.

``--mutants`` plants each fault below in a copy of the RTL and passes only if
the bench catches every one.

================================  ==================================================  ==========================
Fault                             Change                                              Caught by
================================  ==================================================  ==========================
``sbox_affine``                   affine constant 0x62 instead of 0x63                ``basic``
``ghash_reduction``               reduction constant 0xE0 instead of 0xE1             ``basic``
``counter_start``                 first text counter 1 instead of 2                   ``basic``
``length_before_ciphertext``      length block sent before the last ciphertext        ``basic``
``key_taken_mid_message``         key taken in any state                              ``key_reload``
``key_port_open_in_core_reset``   ``key_ready`` ignores the hand-over reset           ``reset_key``
``key_cleared_at_key_reset``      committed key cleared by the key reset alone        ``reset_key_after_commit``
================================  ==================================================  ==========================

Results
~~~~~~~

At commit ``fb13377`` in Icarus, ``run.py`` passed 13 of 13 at the reduced
size (1 min 5 s) and ``run.py --full`` 13 of 13 (1 min 14 s): the ten tests, the
stage-count check, and the crossing-reset unit bench, which passed on
``aes_gcm_crossing_reset`` and failed as it must on two independent
synchronizers. ``run.py --mutants`` caught all 7 faults at the reduced size.
``reset_key_after_commit`` failed 20 of its 66 rounds at both sizes on the
key port before the committed key waited for the hand-over reset, and passed
all 66 at that commit, with the new key taken whole in 54 rounds. Sign-off's
design and bench checks (Verilator, full size) were last run at commit
``cc6f9e5``, where they passed 14 of 14 and 13 of 13 once ``run.py --full``
had written the vectors that the bench reads. They were not run with the
tenth bench run.
``key_port_open_in_core_reset`` is caught by ``reset_key`` alone, because
``reset_core`` passes with it. ``verilator --lint-only -Wall`` reports
nothing on either configuration with ``DECLFILENAME`` and ``UNUSEDSIGNAL``
turned off, the latter because the scan inputs are unread. No other seed was
run. At full size the two clocks keep a fixed phase, because 2.92 ns is twice
1.46 ns, so drift between the domains is exercised at the reduced size and in
the two tests that draw their own ``key_clk`` period.

Known limits
~~~~~~~~~~~~

- The reduced size is 15,152 cells, far above the few thousand that CI
  wants. AES-128 needs 1,408 round-key registers, and a 128-bit block
  datapath needs about 1,900 more, so a reduced size of a few thousand cells
  would need a narrower round unit (for example one column a cycle), which
  this RTL does not have.
- The engine takes one message at a time. The next header waits until the
  tag has entered the output buffer.
