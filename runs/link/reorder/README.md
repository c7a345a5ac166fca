# Reorder branch of the link controller

The reorder branch is the candidate branch with `kupang-scan reorder` added after clock-tree synthesis. It takes the candidate's stitch of the start database and runs the same branch steps. The pass runs in the flow's own OpenROAD session, after the post-tree hook has hung the SRAM clocks on the register tree, restored the dont-touch flags and reread the flow SDC with the tree built, and just before the flow's timing repair. `flow/reorder_pre_repair.tcl` calls `ks::reorder_in_session`, which runs the pass on a copy of the database in a second OpenROAD and replays its change list in the session under an ECO journal. The hook then estimates parasitics again so that the repair sees the new nets.

The pass writes a new chain file and SCANDEF into `build/link-<cfg>/reorder/reorder/`. Verify, the shift timing check, the shift bench and the scan-wire measurement of this branch read those files.

## Running it

You build the reduced branch and its checks from the project's root:

```
make reorder-reduced BRANCH_CORES_reduced=4
make reorder-full BRANCH_CORES_full=4
```

| Target | Result in `build/link-<cfg>/reorder/` |
|---|---|
| `reorder-stitch-<cfg>` | `stitch/` (copied from the candidate when its stitch has the same key) and `edit/3_3_place_gp.odb` |
| `reorder-routed-<cfg>` | the branch through the final report, with `reorder/` written in the tree stage and the pass's lines in `logs/4_1_cts.log` |
| `reorder-picture-<cfg>` | `chains.png`, the reordered chains over the placement after the tree |
| `reorder-verify-<cfg>` | `verify/`, the chains traced in `6_final.v` |
| `reorder-timing-<cfg>` | `timing/`, `kupang-scan verify --timing` on `6_final.odb` with `6_final.spef` for both corners |
| `reorder-bench-<cfg>` | `bench/`, the shift bench on `6_final.v` in Icarus |
| `reorder-scan-wire-<cfg>` | `scan_wire/reorder.json` |
| `reorder-<cfg>` | all of the above, then a summary from `flow/reorder_figures.py` |

The stitch key follows the candidate's key, and the tree stage's key also hashes the hook. The scan-wire target measures this branch alone. The baseline's figure comes from the candidate's `scan-wire-<cfg>` target, so that a reorder run never starts a baseline branch of its own. The ORFS extraction writes one SPEF, which the timing check reads for both corners.

## Reduced block

The reduced branch was built from the start database with key 9eba7726 (branch edit key db6fbdc1). The candidate had no reduced stitch, so the branch ran its own. The pass ran in the session as intended:

```
branch: sourcing /work/main/flow/reorder_pre_repair.tcl before timing repair
kupang-scan: timed 1026 hops in 0.7 s, 0 without a hold check
kupang-scan: fitted the hold model on 1021 hops: leaf 25.3 ps (rms 6.6 ps, 568 hops), tree 13.0 ps (rms 8.2 ps, 453 hops), 0.714 ps/um
kupang-scan: reordered 46 registers: predicted hold misses 139 before and 95 after
kupang-scan: planned 782 edits: 0 lockup latches added, 0 removed, 104 delay cells, 0 hops left open
kupang-scan: retimed 1026 hops: worst shift hold 0.01 ns, 0 below the margin
kupang-scan: change list checked: 843 edits in 0.2 s
kupang-scan: reordered link_top in the session
reorder: pass done in 26 s
```

The pass's own figures, all with placement-estimated parasitics after the tree, are below.

| Figure | Before the pass | After the pass |
|---|---|---|
| Hops below the 10 ps margin | 139 of 1026 | 0 |
| Worst shift hold at the fast corner | -12.6 ps | +10.0 ps |
| Worst shift setup at the slow corner | | 4.69 ns |
| Scan wire estimate | 1,692 um | 1,785 um |
| Registers moved | | 46 |
| Lockup latches added, removed | | 0, 0 |
| Delay cells added | | 104 (80 BUFx2, 19 HB2xp67, 5 HB1xp67) |

The flow's repair after the tree then found 123 hold endpoints below its own 10 ps margin under the flow SDC and inserted 122 hold buffers. The endpoints in its log are SRAM data and address pins, D pins and one SI pin (`u_cfg.staging_q_reg[15]/SI`, 1.2 ps short).

The routed block was checked as follows.

| Check | Result |
|---|---|
| Shift bench (4 chains of 257, 321 cycles) | pass, 0 mismatches |
| Verify on `6_final.v` | fail, 18 synchronizer faults (below) |
| Shift timing on `6_final.odb` | fail, 2 hold faults on scan-in port hops |
| Worst shift hold over register hops | +7.7 ps (`u_tx.nak_sample_q_reg[3]` to `u_tx.ack_seen_q_reg[0]`) |
| Worst shift setup at the slow corner | 1.84 ns |
| Delay cells of the pass in the routed netlist | 104 of 104, masters unchanged |
| Hold buffers in the routed netlist | 186 |
| Routed scan-only wire | 1,668.8 um on 1,162 nets |

For comparison, the reduced baseline branch (stock DFT, edit key 801baaaa, same start database) has 706 hold buffers in its routed netlist and 1,864.5 um of scan-only wire. That wire figure was measured here with `kupang-scan scan-wire` on its `6_final.odb` and is not the output of a make target. No reduced candidate branch existed, so the effect of the pass alone on hold buffers and routed wire at this size was not measured.

![Reordered chains of the reduced block](chains_reduced.png)

The picture was drawn by `flow/candidate_picture.py` from the pass's snapshot and chain file. Each chain has its own colour, and the SRAMs are grey.

### Synchronizer faults

Verify reports 18 faults of this form:

```
FAULT synchronizer [chain0, u_deskew.fall_q[0]_reg[4]]: synchronizer u_deskew.fall_q[0]_reg[4] > u_deskew.rise_q[0]_reg[4] > u_deskew.line_q[0]_reg[31] is split across chains
```

The same 18 faults appear when verify runs on the stitch's own netlist, SCANDEF and chain file, so the reorder pass did not cause them. Each run starts at a falling-edge register of `clk_rx` that captures a receive lane and continues on the rising edge. The stitch planner builds runs within one clock and edge, while verify follows a run across both edges of one clock. The candidate branch will fail verify in the same way.

### Scan-in hold faults

```
FAULT shift_hold [chain1, position 0, u_tx_port.config_value_reg[12]]: hold slack -0.0216 ns at the fast corner on the hop from scan_in[1] to u_tx_port.config_value_reg[12]/SI
FAULT shift_hold [chain3, position 0, u_rx_fifo.mem[1]_reg[0]]: hold slack -0.0200 ns at the fast corner on the hop from scan_in[3] to u_rx_fifo.mem[1]_reg[0]/SI
```

The reorder pass leaves out the hops from scan-in ports and expects the flow's repair to fix them. Both ports are timed against `clk_core`, but the first cells of these chains are on `clk_tx` and `clk_rx`. The flow SDC removes the hold checks between different clocks, so the flow never repaired these two hops. The shift SDC relates every clock, and there they fail.

The shift timing check also lists 16 functional hold endpoints at the transmit replay SRAM's `wd_in` pins (worst -20.7 ps). The shift SDC leaves those pins timed, and the check does not count them as faults.

## Full-size block

`make -k reorder-full BRANCH_CORES_full=4` was started beside the full baseline and candidate branches. The candidate's full stitch had been built with an older shift SDC, so its key differed and the branch ran its own stitch (50 s). Placement took 272 s. In the tree stage the pass stopped before any edit:

```
kupang-scan: timed 10858 hops in 11.4 s, 0 without a hold check
kupang-scan: fitted the hold model on 10853 hops: leaf 25.1 ps (rms 5.6 ps, 3899 hops), tree 4.3 ps (rms 9.4 ps, 6954 hops), 0.585 ps/um (0.3 s)
kupang-scan: reordered 1160 registers: predicted hold misses 5160 before and 4087 after (89.7 s)
kupang-scan: error: row ROW_0_3 segment [65.502, 71.442] um cannot take 1 new cells and 0 wider scan twins: they need 5 sites, and 2 are free there and in the rows within 3 rows
kupang-scan: error: the planner stopped with status 3
Error: cts.tcl, 90 the reorder pass stopped: child process exited abnormally
```

Before the pass, 5,160 of the 10,858 hops were below the 10 ps margin and 2,037 were below zero, with the worst at -45.2 ps. The segment that stopped the plan lies in the 6 um gap between the halos of two bottom-row SRAMs (x from 55.1 to 63.5 um and from 73.5 to 81.9 um). The planner refuses the whole plan when one segment cannot take its delay cells, so the tree stage failed and nothing after it ran. The session's database was left unedited.

At the same point in the tree stage, the flow's own repair inserted 6,242 hold buffers in the full candidate branch and 4,934 in the full baseline. That repair may move other cells during legalization, while the reorder pass holds every other instance in place. The full branch cannot go on until the planner leaves a hop that has no room for its delay cells to the flow's repair, or finds room further away.

## Not run

- Sign-off (`signoff run signoff/link.toml`) was not run on the reorder branch.
- The equivalence check and the functional simulation with forced lockup latches were not run.
- No reduced candidate branch was run, so there is no like-for-like comparison of the pass at reduced size.
- No full-size figures after the tree exist, because the pass stopped.

## Reduced run after the verify and SDC fixes

The reduced branch was run again at commit 6f4d7f1 (`make -k reorder-reduced`,
four cores), after the planner and verify were given the same synchronizer
rule (a run ends where the clock edge changes) and the scan ports were timed
against every clock. Both earlier failures are gone.

| Figure | Value |
|---|---|
| hops below the 10 ps margin, before and after the pass | 156, 0 |
| worst shift hold before and after the pass (placement estimate) | -24.8 ps, +10.0 ps |
| registers moved, delay cells added | 69, 105 |
| delay cells and hold buffers in the routed netlist | 105, 153 |
| verify on `6_final.v` | 0 faults, 4 chains of 257 with 2 lockup latches |
| `verify --timing` on `6_final.odb` with `6_final.spef` | 0 faults, worst routed shift hold +4.2 ps, worst shift setup 1.834 ns |
| shift bench on `6_final.v` | 4 of 4 chains pass, 0 mismatches |
| routed scan-only wire | 1,768.8 um |
| stage times | stitch 14 s, place 33 s, tree 68 s, global route 97 s, detailed route 1,317 s, final 38 s |

Sign-off was not run on this branch. The scan wire is not compared with a
reduced baseline here, because no reduced baseline was built at the same start
and hold margin.

![Reordered chains of the reduced block](chains_reduced.png)

### Sign-off timing of that run

`signoff run signoff/link.toml -D size=reduced -D branch=reorder -D scan=candidate --only timing`
(out folder `build/signoff/link-reduced-reorder-timing`) gave:

| Figure | func | shift |
|---|---|---|
| setup slack, slow | +0.359 ns | -1.618 ns (`rst_core_n` to `tx_ready`, an output port) |
| hold slack, fast | +0.008 ns | -0.018 ns (SRAM input `wd_in[5]` of the replay buffer) |

Every register endpoint in shift mode meets hold at the fast corner, the
worst being +5.5 ps (`u_rx_fifo.mem[1]_reg[0]`). The 15 failing shift hold
endpoints are all data and address pins of one replay SRAM, fed from the
core-to-transmit FIFO's registers. That path crosses clocks, so the flow,
whose clock groups are asynchronous, never repairs it, while the shift mode
relates every clock and times it. The shift setup miss is a reset-to-output
path of the same kind. The electrical check also fails on `scan_out[3]`,
which the reorder pass reconnected after the flow had buffered the port. None
of these three is a scan hop, but each is a sign-off failure and stays listed.

## Reduced run with the clock-net weight and port-hop repair

The reduced branch was run again with the tool at commit 81a4105 (`make -k
reorder-reduced BRANCH_CORES_reduced=3`). The stitch now charges 10 um for a
hop between clock nets, and the pass times and repairs the hop from each
scan-in port. Before this, the two port hops of the reduced block that missed
at sign-off were left to the flow, which never sees them.

```
kupang-scan: fitted the hold model on 1021 hops: leaf 24.8 ps (rms 6.4 ps, 697 hops), tree 18.9 ps (rms 7.0 ps, 324 hops), 0.672 ps/um
kupang-scan: reordered 2 registers: predicted hold misses 20 before and 18 after
kupang-scan: planned 134 edits: 0 lockup latches added, 0 removed, 21 delay cells, 0 hops left open
kupang-scan: retimed 1030 hops: worst shift hold 0.0086 ns, 1 below the margin
```

Three of the 20 misses were port hops (`scan_in[1]` to `scan_in[3]`, -18.6
to -25.4 ps at placement), and each got delay cells.

| Figure | Run at 6f4d7f1 (distance order) | This run (81a4105) |
|---|---|---|
| hops below the 10 ps margin before the pass | 156 | 20 |
| registers moved, delay cells added | 69, 105 | 2, 21 |
| hold buffers from the flow in the routed netlist | 153 | 70 |
| verify on `6_final.v` | 0 faults | 0 faults |
| `verify --timing` (routed SPEF) | 0 faults, worst shift hold +4.2 ps | 0 faults, worst shift hold +9.9 ps |
| shift bench | 4 of 4 | 4 of 4 |
| routed scan-only wire | 1,768.8 um | 1,804.4 um |
| stage times | | stitch 9 s, place 27 s, tree 52 s, global route 88 s, detailed route 1,125 s, final 36 s |

Sign-off timing (`signoff run signoff/link.toml -D size=reduced -D
branch=reorder -D scan=candidate --only timing`, out folder
`build/signoff/link-reduced-reorder-s6`, at commit c856b6c with the same
SDCs) passes all eight checks, slack 39 of 39 items among them:

```
PASS  slack        39 of 39 items passed, 43 s
figures: period_ns=1.7 setup_slack_ns=0.37407 hold_slack_ns=0.008761 timed_endpoints=4491 exceptions=13 excepted_endpoints=3002 max_delays_ns=14.4
```

The branch was built once more with the tool at commit 95737b6, which places
each delay cell where it adds the least wire on the way to the capturing
register. The pass made the same 21 delay cells, verify and `verify --timing`
again found 0 faults (worst routed shift hold +9.8 ps), the shift bench passed
4 of 4, and sign-off timing (out folder `link-reduced-reorder-s6b`) again
passed all eight checks. The routed scan wire moved from 1,804.4 um to
1,803.9 um.

For scan wire, the reduced baseline was rebuilt through the same branch
steps on the same start and measured with `kupang-scan scan-wire` (not a make
target; `build/link-reduced/baseline/6_final.odb` with its insertion's chain
records). The reorder branch's routed scan wire is 1.2% above it. The
difference is in the order: the stitch's weight of 10 um per hop between
clock nets cuts those hops from 291 to 54, but its register-to-register wire
at placement (`flow/chain_hops.py`) is 1,927.9 um against the stock order's
1,766.6 um.

| Reduced, same start | Baseline | Reorder branch (95737b6) |
|---|---|---|
| routed scan-only wire | 1,782.3 um | 1,803.9 um |
| register-to-register wire at placement | 1,766.6 um | 1,927.9 um |
| hops between clock nets at placement | 291 | 54 |
| hold cells in the routed netlist (flow, and the pass's delay cells) | 133 | 70 and 21 |

The shift-mode failures of the run at 6f4d7f1 (the replay SRAM's inputs and
a reset-to-output path) are gone, because the shift SDC now holds the resets
inactive and bounds the crossings into the transmit SRAMs. The electrical
check, which failed there on an unbuffered `scan_out[3]`, passes 13 of 13
items. No other sign-off check was run on this branch.

![Reordered chains of the reduced block, clock-net weight](chains_reduced_weighted.png)

## Full size on the clock-net-weighted stitch

`make -k reorder-full BRANCH_CORES_full=7` ran in the second checkout with the
tool at commit 95737b6, from the same start database as the baseline and the
candidate of run 4 (`runs/link/README.md`). The stitch is the candidate's,
with the clock-net weight, and the pass now repairs port hops.

```
kupang-scan: fitted the hold model on 10852 hops: leaf 23.6 ps (rms 5.4 ps, 5801 hops), tree 11.6 ps (rms 9.1 ps, 5051 hops), 0.787 ps/um
kupang-scan: reordered 278 registers: predicted hold misses 1900 before and 1727 after
kupang-scan: placed 0 lockup latches and 1755 delay cells in free sites, 22 hops without room
kupang-scan: retimed 10874 hops: worst shift hold -0.0087 ns, 29 below the margin
[INFO RSZ-0032] Inserted 277 hold buffers.      (tree stage, after the pass)
[INFO RSZ-0032] Inserted 99 hold buffers.       (global-route stage)
```

Of the 10,874 hops timed before the pass, 559 had negative hold slack, 1,335
less than 5 ps and 1,900 less than the 10 ps margin, with the worst at -60.7
ps on the hop from `scan_in[13]`. Stage times were stitch 30 s, place 141 s,
tree 361 s, global route 501 s, detailed route 3,701 s (0 violations) and
final 174 s.

| Check | Result |
|---|---|
| verify on `6_final.v` | 0 faults; the two lockup latches are traced |
| `verify --timing` (routed SPEF) | 1 fault: `scan_in[7]` to `u_tx_fifo.mem[10]_reg[117]/SI`, -1.4 ps at FF; every hop between registers meets hold |
| shift bench | 16 of 16 chains, 744 cycles |
| routed scan wire | 24,310.7 um on 12,885 nets |

Sign-off at the same commit (`--only timing,placement,macros,grid,routing,antenna,crossings,structure`,
out folder `build/signoff/link-full-reorder-s6` of the second checkout, and
`--only equiv`) gave the figures below, beside run 4's baseline and candidate.

| Figure | Baseline | Candidate (stitch) | Reorder (95737b6) |
|---|---|---|---|
| Setup slack, func, SS, registers | -13.9 ps, 5 endpoints | -19.5 ps, 20 endpoints | -4.6 ps, 7 endpoints, -14 ps in all |
| Setup slack, func, SS, outputs | -125.6 ps, 21 endpoints | -70.1 ps, 9 endpoints | -14.0 ps, 2 endpoints |
| Hold slack, func, FF | -2.1 ps | -10.0 ps | +4.0 ps |
| Shift hold slack, FF | -7.3 ps, 4 endpoints | -17.9 ps, 4 endpoints | -2.7 ps, 2 endpoints, both behind `scan_in[7]` |
| Shift setup slack, SS | +1.600 ns | +1.780 ns | +1.807 ns |
| Cells, cell area | 52,213, 8,112.6 um2 | 50,244, 7,915.9 um2 | 50,114, 7,854.0 um2 (-3.2%) |
| Wire, vias | 315,850 um, 551,136 | 264,794 um, 503,485 | 259,020 um, 498,916 |
| Routed scan wire | 21,696 um | 20,007 um | 24,311 um (+12%) |
| Clock slew (TT) | 67.2 ps (fails 60) | 47.5 ps | 45.4 ps |
| Pins over the slew limit | 165 | 28 | 3 at FF, 1 at SS |
| Equivalence with scan off | pass | pass | pass |

Placement, macros, grid, routing, crossings, structure, parasitics, corners
and clocks pass. The electrical check fails on three cloned cells that timing
repair made (`clone5433/A` 0.333 ns against 0.32 ns).

### Scan wire

The routed scan wire is 4,304 um above the candidate's, on the same stitch.
The pass's own estimate of the order grew from 19,027 um to 19,943 um, so its
moves added about 915 um to save 173 delay cells (5.3 um each). The rest,
about 3,390 um, came with the 1,755 delay cells, about 1.9 um each. The
candidate's 2,060 hold buffers from the flow cost far less: its routed scan
wire is only 993 um above its order's register-to-register wire at placement
(19,014 um). The flow puts each buffer beside the pin it repairs, where the
pass put its cells beside the launching register. `kupang-scan scan-wire` splits the difference: the wire
on shared functional nets grew from 14,570 um to 17,157 um, and the wire of
scan-only nets from 5,437 um to 7,154 um.

Commit f36701f therefore places each delay cell beside its capturing
register, so the functional net reaches no further than without it, charges
a move 2 um for each delay cell (the measured cost), and repairs port hops to
twice the margin, because the hop from `scan_in[7]`, repaired to 10 ps at
placement, routed at -1.4 ps and no later repair sees a port hop. Replanned
on this run's snapshot, the moves fall to 208 and the order's estimate to
18,919 um, with 1,981 delay cells.

![Reordered chains at full size](chains_full.png)

The picture was drawn by `flow/candidate_picture.py` from the pass's snapshot
and chain file.

## Full size at f36701f

The branch was rebuilt in a third checkout with the tool at commit f36701f,
from a start database rebuilt from the same sources (`make -k reorder-full
BRANCH_CORES_full=7`). Delay cells now go beside the capturing register, a
move is charged 2 um per delay cell, and port hops are repaired to twice the
margin.

```
kupang-scan: reordered 208 registers: predicted hold misses 1903 before and 1924 after
kupang-scan: placed 0 lockup latches and 1981 delay cells in free sites, 23 hops without room
kupang-scan: retimed 10874 hops: worst shift hold -0.0168 ns, 33 below the margin
```

Stage times were stitch 40 s, place 180 s, tree 525 s, global route 801 s (no
overflow), detailed route 4,764 s and final 219 s. The flow added 278 and 85
hold buffers.

| Figure | 95737b6 | f36701f |
|---|---|---|
| registers moved, delay cells | 278, 1,755 | 208, 1,981 |
| order's estimate after the pass | 19,943 um | 18,919 um |
| verify on `6_final.v` | 0 faults | 0 faults |
| `verify --timing` (routed SPEF) | 1 fault, -1.4 ps at `scan_in[7]` | 0 faults, worst shift hold +4.6 ps |
| shift bench | 16 of 16 | 16 of 16 |
| routed scan wire | 24,311 um | 25,465 um |
| scan wire on shared functional nets, on scan-only nets | 17,157 um, 7,154 um | 18,016 um, 7,449 um |
| cell area (flow report) | 7,992.8 um2 | 8,027.5 um2 |

Every scan hop, port hops included, now meets shift hold on the routed
database by the pass's own check. The scan wire rose instead of falling: the
order is 1,024 um shorter by the pass's estimate, but the wire on the
functional nets grew by 859 um and the delay cells are 226 more. Putting the
cells beside the capturing register did not give them the cost of the flow's
hold buffers, so the cause of the difference is not yet found, and this
change is not a fix for the scan-wire miss.

Sign-off of this branch (`--only timing,placement,routing`, out folder
`build/signoff/link-full-reorder-s6c` of the third checkout, at commit
f36701f's SDCs) passed slack in 38 of 39 items, shift hold at FF among them,
with the worst shift hold path at +7.3 ps (`timing/shift/FF/hold.rpt`). The
one miss is register setup in the functional mode:

```
FAIL  slack        38 of 39 items passed, 353 s
        fail setup/func/SS: -0.005515 ns (at least 0), tx_channel[1] to g_channel[6].g_count[1].u_count.count_reg[29]/D; 1 of 22382 endpoints miss, by 0.005515 ns in all
FAIL  electrical   7 of 13 items passed, 353 s
        fail slew/func/FF: 20 pins over; worst clone5433/A 0.3449 ns (at most 0.32), clone5408/A 0.3425 ns (at most 0.32)
```

That setup figure is within the noise band (limit -27.9 ps). Placement,
routing, parasitics and corners pass; the clocks check had not finished when
this was written, and equivalence and DRC were not run on this branch.
