# Full-size link controller runs

Each run below took the full link controller from its start database through
both branches: the baseline (OpenROAD's own scan insertion) and the candidate
(`kupang-scan stitch`). The start, baseline, candidate and reorder folders
beside this file hold the figures of the runs that completed. Logs are under
`build/link-full/<branch>/logs/`.

## Run 1: core at 65% before stitching, hold margin 20 ps

The start database was sized by `CORE_UTILIZATION = 65` (start key
dbe36d81). Both branches stopped in the tree stage, in the
flow's own hold repair after the tree.

```
candidate  Design area 12246 um^2 76% utilization.
candidate  [INFO RSZ-0046] Found 8893 endpoints with hold violations.
candidate  [INFO RSZ-0032] Inserted 592 hold buffers.     (first attempt, 65%)
candidate  [ERROR DPL-0036] Detailed placement failed.
candidate  [INFO RSZ-0032] Inserted 10434 hold buffers.   (58% core, 20 ps margin)
candidate  [ERROR RSZ-0060] Max buffer count reached.
baseline   [INFO RSZ-0032] Inserted 10291 hold buffers.   (58% core, 20 ps margin)
baseline   [ERROR DPL-0036] Detailed placement failed.
```

Nearly every scan hop (a QN pin driving the next SI pin, often in the next
site) fell a few picoseconds short of the flow's 20 ps hold margin. The repair
log shows a worst slack of -16 ps but a total of -7,700 ps over 8,000 to
9,000 endpoints, so most hops missed by about 1 ps. The margin was cut to
10 ps in the branch steps (`flow/branch.mk`), because placement-estimated hold
slack on the scan hops lay within 6.1 ps of the routed figure at the 99th
percentile and 12.6 ps at most on the reduced block, and the SDC already
carries 10 ps of hold uncertainty and the 5% derates. The core was first
resized to 58% before stitching (`tests/cases/link/orfs/config_full.mk`).

## Run 2: core at 58%, hold margin 10 ps

The start was rebuilt at 58% (start key 854361bb).

| Stage | Baseline | Candidate |
|---|---|---|
| edit (scan insertion) | 13 s | 43 s (stitch, load and legalization included) |
| repair and detailed placement | 231 s | 245 s |
| tree and repair | 788 s | 880 s |
| hold endpoints below margin after the tree | 5,391 | 6,535 |
| hold buffers after the tree | 4,934 | 6,242 |
| design area after the tree | 12,253 um2 (67%) | 12,246 um2 (67%) |
| global route and repair | 1,618 s | failed |

The candidate failed to legalize six cells after the repair that follows
global routing:

```
[INFO DPL-0034] Detailed placement failed on the following 6 instances:
[INFO DPL-0035]  hold8287
[INFO DPL-0035]  output581
[INFO DPL-0035]  output586
[INFO DPL-0035]  u_rx_fifo.mem\[6\]_reg\[1\]
[INFO DPL-0035]  output598
[INFO DPL-0035]  hold7945
[ERROR DPL-0036] Detailed placement failed.
```

The candidate's chains are ordered for the shortest wire, so more of its hops
fall short of the hold margin than the baseline's, and its 1,300 extra hold
buffers crowded the rows beside the output ports. The fixes that followed:

- The core is sized at 55% before stitching.
- The scan ports are timed against every clock in the flow SDC. A chain that
  starts on the transmit or receive clock had no hold check on its first hop
  in the flow, whose clock groups are asynchronous.
- The candidate runs `kupang-scan reorder` after the tree, which repairs shift
  hold on the scan-only branch before the flow's own repair.

## Run 3: core at 55% with 4 um SRAM halos

The baseline of run 2 went on through global routing (1,618 s, 505 more hold
buffers) and then stopped in detailed routing, which could not reach the data
pins of one replay SRAM through its 10 um channel:

```
[ERROR DRT-0255] Maze Route cannot find path of net net5196 in worker of routeBox ( 71820 95760 ) ( 75810 99750 ).
Failed to find a path between pin u_tx.u_replay.u_buffer.g_row\[0\].g_column\[1\].u_macro/wd_in[27] and source aps:
```

The start was rebuilt at 55% with 12 um channels and rows held 4 um from each
SRAM (start key 78f98733). Both the baseline and the candidate then stopped in
the tree stage, with 52 and 99 cells that the legalizer could not place within
its default reach after 5,185 and 6,960 hold buffers. The reorder branch on the
same start passed the tree stage, because the reorder pass had put 2,688 delay
cells into free sites before the flow's repair, which then added 1,649 hold
buffers. The legalizer of the branch steps may now move a cell four times as
far as its default (`flow/branch_repair.tcl`), for every branch alike.

| After the tree, run 3 start | Baseline | Candidate (stitch) | Reorder |
|---|---|---|---|
| hold endpoints below 10 ps before repair | 4,565 | 5,687 | 2,270 |
| delay cells from kupang-scan | 0 | 0 | 2,688 |
| hold buffers from the flow | 5,185 | 6,960 | 1,649 |
| legalization | failed, then passed with the wider reach | failed, then passed with the wider reach | passed |

### Where run 3 stopped

With the wider legalizer reach, the baseline and the candidate passed the tree
stage on the third start (709 s and 745 s). The baseline then stopped in
global routing with congestion left after the repair that follows it:

```
[INFO GRT-0096] Final congestion report:
Total          2546888        760650           29.87%            12 / 17 / 2363
[ERROR GRT-0116] Global routing finished with congestion.
```

The candidate was still in the same overflow iterations when the run was
stopped. The reorder branch, with 2,688 delay cells of its own and 1,649 hold
buffers from the flow in place of the baseline's 5,185, passed global routing
in 1,160 s (227 more hold buffers) and was in detailed routing, with 25,612
violations after the first pass and 16.7 GB in use, when it was stopped.

| Third start | Baseline | Candidate (stitch) | Reorder |
|---|---|---|---|
| tree stage | 709 s | 745 s | 537 s |
| global route | GRT-0116, 2,363 overflow | overflow iterations | 1,160 s |
| detailed route | not reached | not reached | stopped with the session |

## Run 4: delay cells for hold repair, a BUFx12 tree

Of the baseline's 2,363 overflow, 2,199 lay in one 20 x 20 um window at the
top left corner of the core, the transmit FIFO's register array. In that
window's 480 um2 of rows the baseline held 586 scan flip-flops, 853 hold
buffers (762 of them on scan hops, two or three BUFx2 a hop) and 141 BUFx24
of the clock tree, 92% of the rows, against 56% at the start. Each FIFO entry
has its own clock gate, and the hops between entries saw about 40 ps of skew
between the gated subtrees at the fast corner.

```
u_tx_fifo.mem[12]_reg[34]/CLK (SDFHx1_ASAP7_75t_R)   166.0  (launch)
hold10328/Y (BUFx2_ASAP7_75t_R)                       230.8
hold6448/Y (BUFx2_ASAP7_75t_R)                        247.0
u_tx_fifo.mem[0]_reg[34]/CLK (SDFHx1_ASAP7_75t_R)    205.6  (capture)
```

Two fixes went into the branch steps of every branch (`flow/branch.mk`,
`flow/branch_repair.tcl`), with the start database unchanged (key 78f98733):

- The hold repairs may use the platform's delay cells HB1xp67 to HB4xp67,
  which the platform's dont-use list bars with every *xp* cell. Setup is
  repaired first with the platform's list. The repair then took HB4xp67
  (0.102 um2) for about two BUFx2 (0.073 um2 each).
- The tree is built from BUFx12 in place of BUFx24 (half the area).

The shift SDC now also holds the resets inactive and bounds the SRAM inputs
that other domains feed, and the final stage connects the dont-touch
registers' supply pins. These change no placement.

| Run 4, commit 073a43d | Baseline | Candidate (stitch) | Reorder |
|---|---|---|---|
| tree stage | 476 s | 502 s | 502 s |
| hold cells from the flow after the tree | 3,787 | 4,797 | 514 |
| delay cells from kupang-scan | 0 | 0 | 3,461 |
| standard-cell area after the tree | 8,055 um2 | 8,156 um2 | 7,974 um2 |
| global route | 1,196 s, no overflow | 1,194 s, no overflow | GRT-0116, 3 overflow after the repair |

The baseline and the candidate passed global routing with no overflow. The
reorder branch's first global route had no overflow either, but the
incremental route after the flow's repair (122 hold buffers) left 3 gcells
over capacity by one track, at the receive FIFO on the right edge, and the
flow stops on any overflow there:

```
violation type: Horizontal congestion
	srcs: net:_09791_ net:rx_fifo_wdata\[104\] net:clknet_4_15__leaf__41523_ net:ks_9_56 net:ks_9_362
	comment: capacity:14 usage:15 overflow:1
	bbox = (126.5400, 67.2600) - (127.1100, 67.8300) on Layer -
```

The candidate's chains needed more hold repair than the stock chains. At
placement 5,492 of its 10,858 hops join registers on different clock nets
(behind different clock gates), against 4,348 of the stock chains', and the
hold cells after the tree differ in the same proportion (4,797 against
3,787).

### The stitch order after run 4

The stitch order now weighs each hop between two clock nets as 10 um of wire,
the weight that the reorder pass gives a delay cell (`doc/specification.rst`,
"Islands and distance"). The candidate was rebuilt with that stitch at commit
ba3f985, from a start rebuilt from the same sources in another checkout (the
stage keys then hashed paths), through the same branch steps.
The two start databases were compared instance by instance (name, master and
location) in OpenROAD: all 49,933 instances match.
Its detailed routing took the memory of the first candidate's, which was
stopped in its third pass. The reorder branch was rebuilt at commit 6df3c32,
which keeps the flow's port buffers, and this time passed global routing.

| After the tree | Baseline | Candidate, distance order (073a43d) | Candidate, clock-net weight (ba3f985) | Reorder (6df3c32) |
|---|---|---|---|---|
| hops between clock nets at placement | 4,348 | 5,492 | 2,044 | 5,492 before the reorder |
| register-to-register wire at placement | 19,906 um | 12,078 um | 19,014 um | 12,427 um before the reorder (pass estimate) |
| hold cells from the flow, tree stage | 3,787 | 4,797 | 1,969 | 510 |
| delay cells from kupang-scan | 0 | 0 | 0 | 3,461 |
| worst setup slack after the tree's repair | -107 ps | -164 ps | -18 ps | -12 ps |
| standard-cell area after the tree | 8,055 um2 | 8,156 um2 | 7,873 um2 | 7,973 um2 |
| hold cells from the flow, global-route stage | 124 | 153 | 91 | 120 |
| global route | no overflow | no overflow | no overflow | no overflow |

The first two rows come from `flow/chain_hops.py` on the stitched databases:
Manhattan sums between register centres in chain order, ports and lockup
latches left out, and the hops whose registers take their clock from
different nets. Given a database that lacks a chain's register it stops with
an error (run on the reduced start with the full chains). The routed scan wire
comes from `kupang-scan scan-wire`.


### Run 4 routed

The baseline and the candidate with the clock-net weight both routed with no
violation (8,642 s and 7,427 s of detailed routing on five cores, about 17 GB
each). Their sign-off figures stand side by side in
`runs/link/candidate/README.md`. The first candidate (stitch by distance
alone) was stopped in its third pass of detailed routing, because a third
detailed route beside the other two would have needed more memory than the
machine has. The reorder branch of the second checkout passed global routing
and was in detailed routing at the last commit, and one noise rerun of the
baseline had been started.

| Branch | Start key | Stitch | Tree | Global route | Detailed route | Final |
|---|---|---|---|---|---|---|
| baseline | 78f98733 | 11 s | 476 s | 1,196 s | 8,642 s, 0 violations | 213 s |
| candidate, clock-net weight | 9ed3b8ea (same placement) | 48 s | 494 s | 1,234 s | 7,427 s, 0 violations | 257 s |

### Reorder branch, routed after the last summary

The reorder branch of the second checkout (stitch by distance alone, reorder
pass at commit 6df3c32) finished detailed routing with 0 violations (13,382 s,
of which about 90 minutes stopped to free memory for the candidate). Its
checks ran with the tool at 3d28a18:

| Check | Result |
|---|---|
| shift bench on the routed netlist | 16 of 16 chains pass |
| `verify` | 73 faults: chain 12 is not traced past its lockup latch, so 35 registers count as left off and the balance fails |
| `verify --timing` | the same faults, and shift hold misses at 4 hops from scan-in ports (worst -12.2 ps); none between registers |
| routed scan wire | 33,061 um, against the baseline's 21,696 um |

Sign-off (`--only timing,placement,grid,routing,crossings,structure` at
3d28a18) passes routing, placement, grid, crossings and structure, and the
port-buffer item now passes, so the reorder keeps the scan ports' buffers at
full size. It fails slack and slew:

```
fail setup/func/SS: -0.018827 ns (at least 0), u_deskew.tap_q[1]_reg[21]/QN to u_rx.crc_q_reg[23]/D; 22 of 22382 endpoints miss, by 0.2221 ns in all
fail output_setup/func/SS: -0.062548 ns (at least 0), u_rx_fifo.read_q_reg[1]/QN to rx_data[91]; 10 of 328 endpoints miss, by 0.34 ns in all
fail hold/shift/FF: -0.011963 ns (at least 0), scan_in[5] to u_rx_fifo.u_read_sync.stage_q[0]_reg[4]/SI; 4 of 11603 endpoints miss, by 0.02678 ns in all
fail slew/func/SS: 192 pins over; worst wire5281/A 0.4704 ns (at most 0.32), u_rx_fifo.mem[4]_reg[22]/SE 0.4702 ns (at most 0.32)
```

The lockup latch `ks_lockup_12_0` is intact in the netlist (from
`u_rx_fifo.mem[3]_reg[58]/QN` through its D and Q and a BUFx12 to the SI of
`u_tx_port.config_value_reg[11]`), but the flow's repair resized it from
DLLx1 to DLLx2, which verify does not take as a lockup latch. The shift bench
shifts through it. The scan wire is half again the baseline's, because the
reorder's 3,461 delay cells stand on scan-only branches.


## Run 5: port hops, the noise band and the reorder branch on the clock-net weight

The start database and branch steps are those of run 4. Three changes to the
tool came first, each from a miss of run 4: the reorder pass times the hop
from each scan-in port and repairs it (the candidate's 4 shift hold misses
were all port hops, which no flow repair sees), verify takes a lockup latch
that the flow resized (the reorder branch's 73 faults), and the pass puts a
delay cell where it adds the least wire. The noise band's three reruns ran
beside the reorder branch, two detailed routes at a time.

| Branch, commit | Detailed route | Shift hold, FF | Register setup, SS | Routed scan wire |
|---|---|---|---|---|
| baseline, 073a43d | 8,642 s | -7.3 ps | -13.9 ps | 21,696 um |
| noise reruns 1 to 3 | 6,450 s, 7,247 s, 4,800 s | -8.1, -7.2, -20.0 ps | -5.6, +0.1, -2.0 ps | not measured |
| candidate, ba3f985 | 7,427 s | -17.9 ps | -19.5 ps | 20,007 um |
| reorder, 95737b6 | 3,701 s | -2.7 ps | -4.6 ps | 24,311 um |

The reorder branch meets hold on every hop between registers and misses only
behind `scan_in[7]`, whose hop the pass had repaired to the 10 ps margin at
placement. Its functional figures are within the noise band, and better than
the baseline's, but its scan wire is 12% above the baseline's. The records are
in `reorder/README.md` ("Full size on the clock-net-weighted stitch") and
`noise/README.md` ("Full size").

Two fixes followed (commit f36701f): delay cells beside the capturing
register, with a move charged the 1.9 um that a routed delay cell measured
in place of 10 um, and port hops repaired to twice the margin. That branch,
rebuilt in a third checkout, meets shift hold at sign-off (worst +7.3 ps at
FF) and on every scan hop by `verify --timing` (worst +4.6 ps), with register
setup at -5.5 ps inside the noise band, but its routed scan wire rose to
25,465 um (`reorder/README.md`, "Full size at f36701f").

## Run 6: the release run

The hops of the f36701f branch were traced through the routed netlists
(`reorder/scan_wire_cause.md`). The pass's delay cells stood 2.2 um from both
registers, because it took free sites with every other cell held, and each
repaired hop cost 4.35 um of routed scan wire against 1.81 um for the flow's
hold buffers, which is the whole gap to the candidate. The pass now leaves
hops within one clock to the flow's hold repair (`--flow-hold-repair`, commit
2384126) and keeps repairing port hops and hops between clocks.

`make release-full` then ran from a clean checkout of 9b979b9, with stages
keyed on content alone (`release/README.md`):

| Branch, commit | Detailed route | Shift hold, FF | Register setup, SS | Routed scan wire |
|---|---|---|---|---|
| baseline, 9b979b9 | 10,502 s | -7.3 ps | -13.9 ps | 21,696 um |
| release flow, 9b979b9 | 8,279 s | +3.5 ps | -7.8 ps | 19,486 um |

Every bar is met. The baseline rebuilt to the same scan wire as in run 4, to
the last digit. Sign-off's electrical check fails on slew at cloned cells in
both branches.
