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

### State at the last commit

With the wider legalizer reach, the baseline and the candidate passed the tree
stage on the third start (709 s and 745 s). The baseline then stopped in
global routing with congestion left after the repair that follows it:

```
[INFO GRT-0096] Final congestion report:
Total          2546888        760650           29.87%            12 / 17 / 2363
[ERROR GRT-0116] Global routing finished with congestion.
```

The candidate was still in the same overflow iterations. The reorder branch,
with 2,688 delay cells of its own and 1,649 hold buffers from the flow in place
of the baseline's 5,185, passed global routing in 1,160 s (227 more hold
buffers) and was in detailed routing, with 25,612 violations after the first
pass and 16.7 GB in use. No full-size branch has reached sign-off, so every
full-size bar after routing is still open. The stages are keyed on content, so
`make link-full` resumes each branch at the stage it lost once the cause of
the congestion is fixed.

| Third start, at the last commit | Baseline | Candidate (stitch) | Reorder |
|---|---|---|---|
| tree stage | 709 s | 745 s | 537 s |
| global route | GRT-0116, 2,363 overflow | overflow iterations | 1,160 s |
| detailed route | not reached | not reached | running |
