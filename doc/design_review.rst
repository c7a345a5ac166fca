Design review
=============

The plan was reviewed once before design work. Each finding below is a case
on which the plan as first written gave a wrong or illegal result. The table gives the fix that the
design now carries and the test or run that covers it. A second set of cases
(S1 to S3) came from a later reading of the plan, with nothing run. The third
set (F1 to F6) is the review of the reorder option that leaves hops within one
clock to the flow's hold repair (``--flow-hold-repair``), given only the
requirements and the changed plan. The fourth set (P1 to P4) is the review of
the incremental stitch (``stitch --previous``) on the same terms. The fifth
(V1 to V7) is the review of the test blocks' reset scheme (reset
synchronizers, crossing resets, the restart hold-off and the configuration
broadcast), given the requirements, both specifications and the RTL; V1 and
V2 were shown in simulation, the rest reasoned. The last two rows (X1 and X2)
are no review findings. They came from full-size runs of the release flow,
and are kept here because each changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Shift mode relates every clock, and ``SDFH`` and ``SDFL`` carry D setup
       and hold arcs with no condition. A transmit register that drives a core
       synchronizer's first stage fails shift hold at the fast corner once the
       two trees differ by about 35 ps.
     - high
     - The shift SDC removes the checks at the D pins of scan registers, with
       the reason written. No exception reaches an SI pin, a lockup latch or a
       scan port, and ``verify --sdc-shift`` rejects one that does.
     - ``tests/unit/test_verify.py`` (exception reaching the scan path rejected, cross-clock D path not an SI hold path), ``tests/unit/test_shift_exception.py`` (proof that D is deselected), ``tests/checks_dev/test_verify_timing.py`` (D-pin checks left in are caught), ``tests/unit/test_shift_exception_ends.py`` (an exception from a clock that ends on plain pins passes, one that ends on an SI pin or a clock is rejected); the full-size shift-mode hold reports of run 4 list no scan register's D pin among their worst endpoints
   * - R2
     - Falling-edge registers synthesize to ``DFFLQx4``, which has no twin, so
       every falling register is left off.
     - high
     - Synthesis keeps ``DFFHQx4`` and ``DFFLQx4`` out.
     - the start database's register census in ``runs/link/start/README.md`` (144 falling-edge scannable registers at full size)
   * - R3
     - ASAP7 stores the inverted value, so a test on next state finds no scan
       cell.
     - medium
     - The scan library compares output functions with the enable low and
       high.
     - ``tests/unit/test_library.py`` (twin table from the installed Liberty, twin judged by output function)
   * - R4
     - A hop that ends in a delay cell counts only the short stub to SI, so the
       scan-wire figure shrinks as hold fixes grow.
     - high
     - Scan wire is traced back through scan-only cells to the first pin shared
       with functional logic. Delay cells go beside the launching register.
     - ``tests/unit/test_scan_wire.py`` (hop through a lockup and two delay cells, measured by hand); ``kupang-scan scan-wire`` on both routed full-size branches of run 4 (baseline 21,696 um, candidate 20,007 um, ``runs/link/candidate/README.md``)
   * - R5
     - A reseeded baseline shows almost no spread, because the only seed reaches
       detailed routing alone, while the candidate moves the tree and repair.
     - high
     - The noise band is the spread over three or more baseline reruns with
       neutral changes that pass through every step, each with its own router
       seed.
     - ``make link-noise`` (``flow/noise.mk``); measured on the reduced block in ``runs/link/noise/``, open at full size
   * - R6
     - Two SRAMs flush with the core edge with touching halos close a pocket. A
       blocked grid path gives an infinite distance.
     - high
     - Distance is Manhattan plus a penalty per macro crossed, finite
       everywhere.
     - ``tests/unit/test_islands.py`` (enclosed pocket)
   * - R7
     - With every gate's SE tied to scan enable and held at 1, OpenSTA passes no
       edge, so gated registers read as unclocked and are excused.
     - high
     - One shift-clock routine applies the shift values at the registers' SE
       pins and leaves the gates' enables free. A pass stops if a gated
       register shows no clock.
     - ``tests/unit/test_clock_gates.py`` and ``tests/unit/test_database.py`` (gated registers through stitch and verify)
   * - R8
     - After a netlist drop no pass can keep the old chains.
     - high
     - ``stitch --previous`` keeps the previous chains and takes in new
       registers.
     - ``tests/unit/test_previous_smoke.py`` on synthetic blocks (an unchanged design keeps every chain, a drop with registers gone, new and moved keeps them on their chains and balances, the margin decides each chain's order, bad SCANDEFs and a stitched design are refused), ``tests/unit/test_previous.py`` from the specification (five cases are expected failures, README known issue 20) and ``tests/unit/test_previous_review.py``; the full-size drop's stitch ran (``runs/link_drop/release/stitch_previous.md``, the plain stitch taken); a CI case on the reduced drop and the drop's routed release run are open
   * - R9
     - A chain ends on stage 2 of a three-stage synchronizer, or splits it.
     - medium
     - The whole run is one ordered unit with no lockup inside and never ends a
       chain.
     - ``tests/unit/test_synchronizer.py`` and ``tests/unit/test_sync_realistic.py`` (three stages beside a scan-out port, with inverters and reset gating)
   * - R10
     - A full channel between SRAM halos cannot take the larger scan twins, and
       legalization fails after the edits.
     - medium
     - Row capacity is checked before any edit. File runs write nothing until
       legalization succeeds. The change list records every moved cell.
     - ``tests/unit/test_capacity.py`` and ``tests/unit/test_database.py`` (full rows stop the pass, replay equals the pass's database)
   * - R11
     - A release run takes about 5 hours, and three branches at once need more
       memory than the machine has.
     - medium
     - Branches run two at a time, and every stage is a file target that
       resumes.
     - the stage times of the full-size runs in ``runs/link/README.md``; a release run from a clean checkout is open
   * - R12
     - A 5,000-cell reduced block leaves no room in CI for the planted faults.
     - medium
     - The reduced block is about 3,000 cells. Tool faults are caught by unit
       tests.
     - CI's own time in ``runs/ci/README.md``
   * - S1
     - Sign-off's shift mode holds scan enable at 1, so every clock gate whose
       SE is on scan enable passes no rising edge. Hold on a hop between two
       gated registers is then never checked and reads as zero violations.
     - high
     - The shift SDC sets its case values at the scan cells' SE pins and leaves
       the gates' enables free.
     - ``tests/checks_dev/test_verify_timing.py`` (scan enable held at the port loses the gated SI checks and is caught) and ``verify --timing``
   * - S2
     - With chains filled domain by domain, a netlist drop that adds only core
       registers leaves a receive-only chain short, and moves within one domain
       cannot restore balance.
     - medium
     - Rebalancing may open a new domain segment in a chain, with the lockup
       latches that the chain rules require.
     - ``tests/unit/test_previous_smoke.py`` (a chain that alone holds the transmit registers gets a new domain segment with its lockup latches, traced and balanced) and ``tests/unit/test_previous.py`` (four short-chain cases with DLLx1, DHLx1 or no latch)
   * - S3
     - A SCANDEF with FLOATING and ORDERED groups loses the chain order, so the
       incremental pass cannot keep it and ``verify`` accepts a wrong order.
     - medium
     - Each chain is one ORDERED list in traced order, lockup latches at
       ``BITS 0``, and ``verify`` compares the order exactly.
     - ``tests/unit/test_outputs.py`` (SCANDEF in traced order, read back) and ``tests/unit/test_verify.py`` (order compared exactly)
   * - F1
     - A hop that is within one clock in the shift view is not timed by the
       flow, for example where the flow SDC puts a generated clock on a clock
       gate's output or a divider that test mode bypasses, or where a flow
       exception reaches the SI pin. Neither the pass nor the flow repairs it.
     - high
     - After its edits the pass times every left hop in the flow view (the
       flow SDC, or in a session the constraints the session has loaded,
       written with ``write_sdc``). A hop with no hold path from its launching
       register to the SI pin is repaired by the pass in a second plan and
       listed in ``not_left_to_flow``.
     - ``tests/reorder_dev/test_flow_view.py`` (a hold false path to the SI pin
       in the flow SDC gives the hop delay cells, retimed above the margin; an
       alike flow SDC keeps it with the flow; the session writes and uses its
       own constraints) and ``tests/unit/test_flow_view.py`` (the judging and
       the planner's second plan)
   * - F2
     - The flow times the hop with a better slack than the shift mode (a clock
       mux that test mode switches, more hold uncertainty in the shift SDC, a
       pass margin above the flow's), so the flow stops short of the pass's
       margin.
     - high
     - The same check rejects a left hop whose flow slack exceeds the retimed
       shift slack by more than 1 ps. On the reduced link block the flow view
       gave the shift slack of all 16 left hops to 0.1 ps.
     - ``tests/reorder_dev/test_flow_view.py`` (a flow SDC without the 5%
       derate is rejected) and ``tests/unit/test_flow_view.py``. The flow's
       own session saw more slack than a fresh load of the same database and
       SDC on the reduced block (see F3), which this check cannot see
   * - F3
     - The flow's hold repair is off, or repairs another corner or without
       the derate, so every hop left to it stays open.
     - medium
     - ``reorder --check-left`` (``flow/reorder_post_repair.tcl`` in the
       session) times the left hops in the shift view after the flow's
       repair and fails on each one below the margin, with its reason. The
       hook is not yet called by the block flow.
     - ``tests/unit/test_flow_view.py``, ``tests/reorder_dev/test_flow_view.py``
       (no repair after the pass fails the check), and a run on the reduced
       link block's databases: before the repair all 16 left hops fail, after
       it 6 are still 7.6 to 9.8 ps although the flow's log gives 10.07 ps as
       its worst hold slack
   * - F4
     - The hop into a scan-out port is repaired by nobody when the shift SDC
       checks hold there and the reorder gives a chain a new last register.
     - medium
     - The pass times the hop from each last cell to its scan-out port,
       predicts it for a new last register and repairs it like a scan-in port
       hop, to twice the margin. A port without buffers on a net of its own
       name is listed instead.
     - ``tests/unit/test_scan_out_hop.py`` (delay cells between the last
       register and the port, none where the hop meets the margin, a
       dont-touch last register listed); not run through a full flow
   * - F5
     - A dont-touch hop would be listed as left to the flow, which cannot edit
       it.
     - low
     - The kept-hop and dont-touch reasons are decided first, so such a hop
       keeps its own reason.
     - ``tests/unit/test_flow_view.py`` (a dont-touch capture register keeps
       its reason and is not counted as left to the flow)
   * - F6
     - The move search still charged 2 um a cell for a miss that the flow's
       cheaper buffer will repair, so it could take moves that add wire.
     - low
     - With the option, a miss between registers of one clock costs 1.1 um a
       cell, the flow's measured detour.
     - ``runs/link/reorder/scan_wire_cause.md`` (the measured figure); no test
       of the search's choice
   * - P1
     - Kept registers never leave their chains, and each chain's kept order
       is compared only with a fresh order of the same registers. Take two
       chains of one domain, chain0 with four registers at x = 10 um (y = 10
       to 40 um) and chain1 with four at x = 90 um (y = 50 to 80 um). The drop
       is placed anew with the upper two of chain0 at x = 90 um and the lower
       two of chain1 at x = 10 um. Counting the wire between registers, any
       order of either chain crosses the die once, so both keep their order
       at 110 um each and the margin passes. The pass writes 220 um of scan
       wire where a plain stitch of the new placement needs 100 um. The
       margin's derivation (19,485.5 um x 1.05 against the baseline's
       21,696.1 um) holds only while the kept chains cost what a plain stitch
       would, which no step checks, so the scan routing bar against the
       drop's own baseline can fail.
     - high
     - The pass also plans a plain stitch of the new design and compares the
       totals by the stitch's cost. Where the kept chains cost more than the
       margin above it, registers of one domain are exchanged between chains
       toward the plain stitch, largest estimated saving first, in at most
       eight rounds, and every exchanged register is reported as changed. If
       the exchanges do not get there, the plain stitch is taken and the
       report says so (``plain_stitch_taken``). The margin is derived against
       the plain stitch of the drop's placement.
     - ``tests/unit/test_previous_review.py`` (the case above ends at 100 um
       between registers with four registers exchanged, and the same two
       chains placed as before keep every register and order); on a
       synthetic drop of 55,000 registers the pass took 74.5 s in the planner
       and kept its chains at 4.9% over a plain stitch
       (``tests/planner_dev/run_previous_large.py``); the full-size drop run
       is open
   * - P2
     - The fresh order is made as the stitch orders, with 10 um added for
       each hop between clock nets, but the two orders are compared by
       distance alone, and new registers are inserted by distance alone. Take
       a chain of 100 registers in one row at a 2 um pitch, kept in row order,
       where the drop puts every second register behind a new clock gate. The
       row order is the shortest possible between registers (198 um), so the
       pass keeps it with 99 hops between clock nets, whatever the fresh
       order is. An order that takes each gate's registers together costs
       394 um with one such hop, and by the stitch's own weight the grouped
       and the row order cost 404 um and 1,188 um. New registers behind a
       gate of their own are likewise inserted one by one between kept
       registers. That weight cut the flow's hold cells after the tree from
       4,797 to 1,969, so the kept chains can bring such cells back.
     - medium
     - Insertion points and the comparison of the two orders use the weight
       that the stitch orders by, and a new register beside another clock net
       moves next to a register of its own net where that costs less. The
       report still gives both orders' wire by distance alone, and their cost
       beside it.
     - ``tests/unit/test_previous_review.py`` (the row above takes the grouped
       order, with one hop between clock nets where the row order has 99,
       and six new registers behind their own gate along a kept chain of 40
       join into one run with two such hops)
   * - P3
     - The drop makes the middle one of three rising registers of the
       pre-ordered segment capture on the falling edge. One rule sends a kept
       register whose domain changed to its new domain's segment, which
       splits the pre-ordered segment. The other keeps the segment whole in
       the configuration's order, which leaves a falling register inside a
       rising part of the chain against the falling-before-rising rule. The
       plan does not say which rule wins, and the first breaks the segment
       that must be honored.
     - medium
     - The pre-ordered segment stays one whole unit whatever the domains of
       its members. Lockup latches inside it follow the chain rules, and the
       falling-before-rising rule orders the registers outside it.
     - ``tests/unit/test_previous_review.py`` (a three-register segment whose
       middle register turns falling stays whole and in order through
       ``stitch --previous`` on an OpenROAD database, with one DLLx1 after its
       first register and the falling register outside it ahead of the rising
       ones, and ``verify`` passes it)
   * - P4
     - After ``stitch --previous`` keeps a chain, the ``reorder`` that follows
       may move any of its registers inside its domain run, or swap one with
       a register of the same domain in another chain, to cut a predicted
       hold miss. It does not read the previous SCANDEF, so a kept register
       can still leave the chain of its scan-in port. The final SCANDEF that
       the test team gets then differs from the previous one by more than
       ``registers_changed`` says, and no report compares the two.
     - low
     - ``reorder`` takes the same ``--previous F``, leaves out of its search
       the swaps that would take a register of that file off its chain, and
       reports the final chains against the previous SCANDEF in a
       ``previous`` section of its own.
     - ``tests/unit/test_previous_review.py`` (a late register that a swap
       takes to the other chain without the option stays on its chain with
       it and is counted as changed in position, registers that the stitch
       moved count as changed chain, and a SCANDEF of another design is
       refused); the drop's flow does not yet give the option to the reorder
   * - V1
     - Link controller, transmit FIFO crossing (leading side ``clk_tx`` at
       2.8 ns, following side ``clk_core`` at 1.7 ns): a second short pulse
       on the combined reset port arrives while the following side still
       sees the first request. The leading side withdraws that request
       before it has caught the second pulse, and the following side leaves
       its hold while the leading side is in reset. ``tx_ready`` is high for
       about five core cycles, and the beats taken then are cleared by the
       next request, never sent, yet counted as sent.
     - high
     - The following side holds its logic until it has seen, through a
       two-flop synchronizer, that the leading side's reset has fallen.
     - ``tests/cases/link/tb/link_crossing_reset_tb.sv`` (fails on any write
       lost after the third edge past the last port fall; failed 20 of 20
       seeds before the mend), ``reset_double`` in the smoke bench (12 to 17
       beats lost before the mend)
   * - V2
     - AES-GCM engine: ``key_rst_n`` falls a little over one ``key_clk``
       cycle after a commit, with both clocks at 2.92 ns. The key port clears
       the committed key before the core side of the hand-over is in reset,
       and the core takes the cleared key and expands it.
     - medium
     - The key port clears the committed key only at an edge where its own
       side of the hand-over is in reset, which follows the core side's.
     - ``reset_key_after_commit`` in the smoke bench (20 of 66 rounds failed
       before the mend)
   * - V3
     - Link controller: a transmit or receive reset after an odd number of
       snapshot commands resets the domain's acknowledge, which looks like a
       new command, and the counters' snapshot is written again while the
       core copies it.
     - low
     - The snapshot acknowledge carries no reset and follows the
       synchronized toggle.
     - ``reset_tx`` and ``reset_rx`` read every snapshot word again after the
       reset
   * - V4
     - Link controller: while ``rst_tx_n`` or ``rst_rx_n`` is held low,
       STATUS bit 0 and the refusal of commits depend on the broadcast
       toggle's value.
     - low
     - Stated in ``doc/link_controller.rst``.
     - none, a document change
   * - V5
     - A reset port edge inside a clock edge's setup and hold window makes a
       synchronizer assert after 2 or 3 edges and release after 4 or 5, so
       every edge count in the specifications was one short in silicon.
     - low
     - The specifications give the ranges.
     - none, a document change; simulation has no metastability
   * - V6
     - The unit bench of the link controller's crossing reset counted every
       write that the following side cleared as an allowed loss, and the
       smoke bench checked ``tx_ready`` only while a port was low, so neither
       saw V1.
     - medium
     - As in V1.
     - as in V1
   * - V7
     - The restart hold-off's stated reason was wrong, and a ``clk_rx``
       slower than ``clk_tx`` let the first new frames after a restart land
       in the receiver's hold-off, to be replayed only after the replay
       timeout.
     - low
     - The specification gives the margin (about 500 ``clk_rx`` cycles in
       loopback) and requires ``clk_rx`` at least as fast as ``clk_tx``.
     - none, a document change
   * - X1
     - The stitch put each scan-out port on its last register's own output
       net. On the drop that net ran 100 um to the core's edge, the flow's
       design repair buffered it, and the register's functional path into an
       SRAM's write-data pin ended up behind the first repair buffer. The
       flow's hold repair at global routing then saw the path as met, and it
       missed hold at FF by 17.6 ps after routing.
     - high
     - The stitch drives each scan-out port through a buffer of its own beside
       the last register, wherever that register drives anything besides the
       chain (``doc/specification.rst``, "Scan-out buffer").
     - ``tests/unit/test_scan_out_buffer.py``, written from the specification
       before the code; the drop's release run at d26148c, where the path met
       hold at +4.0 ps
   * - X2
     - The reorder pass repaired port hops to twice ``hold_ns``. A scan-in
       hop about 115 um long lost 21 to 28 ps between the tree stage and the
       routed SPEF on the link controller and on the drop, because the shift
       SDC times it from another clock's mean arrival, and missed shift hold
       at FF by 1.3 and 4.0 ps. No flow step repairs a port hop after the
       pass.
     - high
     - Port hops are repaired to four times ``hold_ns``, or with the two
       cells of most delay where those reach ``hold_ns`` but not the port
       margin. At e67f0bd, with the wider margin alone, a hop at -27.1 ps that
       the old margin had repaired was left open, which the second rule
       mends.
     - ``tests/reorder_dev/test_port_hops.py`` against the new margin,
       ``tests/unit/test_port_margin.py``; the release runs at 3bbd7fb

