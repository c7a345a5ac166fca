# Why the reorder pass cost scan wire

The full-size reorder branch routed 24,311 um of scan wire at 95737b6 and
25,465 um at f36701f, against 20,007 um for the stitch-only candidate and
21,696 um for the baseline, all four from the same start database. The table
follows every hop of each routed netlist from a register's QN pin through
scan-only cells to the next SI pin, and splits the hops into direct ones and
repaired ones (one or more delay cells or hold buffers on the branch). It was
written by `flow/scan_wire_hops.py` from each branch's `6_final.odb`,
`4_cts.odb` and `kupang-scan scan-wire` result:

```
python3 flow/scan_wire_hops.py --out table.md \
  --branch "candidate (stitch, run 4)=<candidate folder>,<candidate folder>/scan_wire/candidate.json" \
  --branch "reorder 95737b6=..." --branch "reorder f36701f=..." --branch "baseline (run 4)=..."
```

<!-- Table written by flow/scan_wire_hops.py at commit 2718e2a. -->

| Figure | candidate (stitch, run 4) | reorder 95737b6 | reorder f36701f | baseline (run 4) |
|---|---|---|---|---|
| Routed scan wire (um) | 20,006.7 | 24,310.7 | 25,464.5 | 21,696.1 |
| Direct hops | 9,002 | 9,014 | 8,815 | 7,251 |
| Direct hop, routed (um) | 1.44 | 1.54 | 1.47 | 1.49 |
| Repaired hops | 1,842 | 1,834 | 2,031 | 3,595 |
| Cells per repaired hop | 1.00 | 1.04 | 1.04 | 1.00 |
| Commonest cells | HB4xp67 1840, BUFx2+BUFx2 1, BUFx6f+BUFx6f 1 | BUFx2 1104, HB2xp67 350, HB4xp67 154 | BUFx2 1260, HB2xp67 367, HB4xp67 158 | HB4xp67 3591, BUFx2 3, BUFx6f+BUFx6f 1 |
| Hop length, placed (um) | 1.10 | 1.28 | 1.15 | 1.46 |
| Cell to launching register (um) | 1.11 | 1.96 | 2.29 | 1.34 |
| Cell to capturing register (um) | 1.06 | 2.10 | 2.17 | 1.28 |
| Detour after the tree stage (um) | 1.08 | 2.83 | 3.35 | 1.13 |
| Detour after routing (um) | 1.09 | 2.83 | 3.36 | 1.17 |
| Routed, launching pin to cell (um) | 0.55 | 1.50 | 2.23 | 0.67 |
| Routed, cell onward to SI (um) | 1.26 | 2.19 | 2.12 | 1.44 |
| Routed per repaired hop (um) | 1.81 | 3.68 | 4.35 | 2.10 |
| Routed on repaired hops (um) | 3,334 | 6,756 | 8,836 | 7,561 |
| Cells moved after the tree stage | 31 | 100 | 123 | 141 |
| Cells resized after the tree stage | 0 | 0 | 0 | 0 |
| Cells added after the tree stage | 44 | 57 | 43 | 85 |

The detour is the Manhattan path from the launching register through the
cells to the capturing register, less the direct distance, with cell centres
as the points. "Routed, launching pin to cell" is the branch of the shared
QN net that `scan-wire` charges to the scan path.

## Cause

Direct hops cost the same in every branch (1.44 to 1.54 um), and the reorder
branches repair about as many hops as the candidate (1,834 and 2,031 against
1,842), with about one cell each. The difference is where the cells stand.
The flow's hold repair places each buffer at the midpoint of the driver and
load pins and legalizes with every cell free to move, so its buffers end
1.1 um from both registers and add 1.1 um of detour. The pass took a free
site with every other cell held, which put its cells 2.0 to 2.3 um from both
registers and added 2.8 to 3.4 um. The routed cost per repaired hop is 1.81 um
for the flow and 3.68 and 4.35 um for the pass. At f36701f that is
8,836 - 3,334 = 5,502 um on the repaired hops, which is the whole difference
to the candidate (5,458 um). Later flow steps moved few of the pass's cells
(123 of 2,120) and resized none, so the placement at the tree stage decided
it. Placing the cells beside the capturing register (f36701f) did not help,
because the nearest free site was as far away on that side.

The reorder's moves changed little. At 95737b6 they moved 278 registers,
added 915 um to the estimated order and saved 173 predicted misses (1,900 to
1,727). At f36701f, charged 2 um a cell, they moved 208 registers, shortened
the order by 108 um and left 1,924 misses against 1,903. The pass records
these totals only, not each move.

## Probe: the pass placing like the flow

`flow/delay_cell_probe.tcl` moved the f36701f branch's delay cells in its
`4_cts.odb` to a target between their registers and legalized with every cell
free to move (`detailed_placement`, default displacement), as the flow does.
That database is more crowded than the one the pass saw, because the flow's
own hold buffers are in it.

| Target | Detour (um) | Other cells moved | Their displacement (um) |
|---|---|---|---|
| as placed by the pass | 3.45 | | |
| midpoint of the cell centres | 1.75 | 1,801 | 2,639 in all, 10.5 at most |
| midpoint of the QN and SI pins | 1.85 | 1,907 | 2,650 in all, 12.2 at most |
| capturing SI pin | 1.90 | 1,768 | 2,655 in all, 10.5 at most |
| launching QN pin | 2.51 | 1,905 | 2,759 in all, 12.2 at most |

The candidate's hold buffers, measured the same way, sit at 1.07 um. Placing
like the flow would halve the pass's detour but not reach the flow's figure
on this database, and it displaces about one functional cell per delay cell.

## Fix

The flow that follows the pass at the tree stage already repairs hold on
every scan hop within one clock, because its SDC leaves the scan enable free.
With `--flow-hold-repair` the pass now leaves those hops to it, lists each one
as left to the flow's hold repair, and keeps repairing the hops that the
flow's SDC does not time: scan-in port hops (to twice the margin) and hops
between clocks (lockup latches). The move search charges a miss that the flow
will repair 1.1 um a cell. The link controller's hook asks for this mode
(commit 2384126 and 957b269). Its result at full size is in the release run.

## Not measured

- Per-move figures of the reorder (hops taken from repair and wire for each
  move) are not recorded by the pass, only its totals.
- The probe ran on the routed branch's tree-stage database, not on the
  database that the pass saw, which no longer exists.
