# AES-GCM engine: the current tool

`make BLOCK=aes_gcm release-full` with the tool of commit dd944e3: the stitch,
the reorder in the tree stage with the flow's clock wire RC, the check of the
hops left to the flow after the flow's repair, and the tool's timing and
repair of the hop into each scan-out port, which the released tool lacked.
The start database, baseline, its sign-off and the noise band are those of the
untuned run (same stage keys). The table is `table_full.md`, the chains after
the tree `chains_full.png`.

## Result

The scan-out hop fix closed the untuned run's miss: output hold at FF went
from +15.2 to +34.5 ps at `scan_out[1]`, within the band. One row now misses:
output setup at SS, at the functional port `in_ready`, by 2.3 ps beyond the
band.

| Row | Baseline | Untuned (1.0.0) | Current tool | Limit | Result |
|---|---|---|---|---|---|
| Shift hold, FF, every scan hop (routed SPEF) | | +7.4 ps, 0 miss | +7.1 ps, 0 miss | at least 0 | pass |
| Shift setup, SS | +5,719.2 ps | +4,568.3 ps | +4,567.5 ps | at least 0 | pass |
| Routed scan wire | 7,891 um | 6,657 um (-15.6%) | 6,868 um (-13.0%) | below the baseline | pass |
| Register setup, func, SS | +10.1 ps | -4.9 ps | -4.4 ps | -18.1 ps | pass |
| Output setup, func, SS | +336.3 ps | +324.3 ps | +319.7 ps | +322.0 ps | fail |
| Register hold, func, FF | +7.7 ps | +7.4 ps | +7.1 ps | +5.7 ps | pass |
| Output hold, func, FF | +38.9 ps | +15.2 ps | +34.5 ps | +31.8 ps | pass |
| Cell area | 4,892.8 um2 | 4,892.5 um2 | 4,891.9 um2 (-0.0%) | +2% | pass |
| Equivalence with scan off, DRC, electrical, every other sign-off check | pass | pass | pass | pass | pass |
| Lockup latches drive only scan inputs | | 1, pass | 1, pass | pass | pass |

## The output setup row

The worst output setup path at SS is `u_ghash.busy_q_reg` to `in_ready` in
the baseline and in both release runs. The register's output net drives 13
functional loads and one scan input. Its scan hop is 1.2 um long in the
current run (to `aad_left_q_reg[1]`) against 3.7 um in the baseline (to
`u_ghash.operand_q_reg[43]`), so the scan load is smaller than the
baseline's, and the untuned run, with the same chain neighbour, met the row at
+324.3 ps. The two release runs differ by 4.6 ps on this path with the same
chain order, which is a third of the band's spread (14.4 ps over four
baseline runs). The miss comes from placement and repair around the path,
not from the scan hop, and no change of the tool was made for it. It stays
listed (README, known issue 2) with this best figure of the current tool and
the untuned run's passing figure.

## Where the 16.6 ps go

The path was timed again in both routed databases (`6_final.odb` with its
`6_final.spef`, the slow RVT Liberty alone, `func.sdc`, propagated clocks),
which is not sign-off's setup: the absolute slack differs from sign-off's,
but the difference between the branches, 16.5 ps, is sign-off's 16.6 ps. The
path's cells are the same in both branches and lie within 0.3 um of each
other; the output buffer `output207` sits 24 um from the `in_ready` pin in
both, as the start placed it. The difference is in the routed wires:

| Stage of the path | Baseline | Current tool | Difference |
|---|---|---|---|
| Clock arrival at `busy_q_reg` | 340.9 ps | 339.9 ps | -1.0 ps |
| `busy_q_reg` QN (16.4 and 17.0 fF) | 163.4 ps | 164.8 ps | +1.4 ps |
| `_30797_` to `_30801_` | 163.6 ps | 166.2 ps | +2.6 ps |
| `_30802_` (OR2x6, fanout 36) | 61.8 ps | 67.2 ps | +5.4 ps |
| Wire to `_30831_/B1` (fanout-16 net) | 9.2 ps | 12.2 ps | +3.0 ps |
| `output207` (7.8 and 9.1 fF) | 52.6 ps | 53.9 ps | +1.3 ps |
| Wire from `output207` to `in_ready` | 4.2 ps | 7.2 ps | +3.0 ps |

About 11 ps of the 16.5 ps lie in three nets whose cells the stitch and the
reorder moved by 0.3 um at most, so their routes, not their placement, differ.
The scan load on the register's output accounts for 1.4 ps.

## Third run (commit d26148c)

The release branch ran once more with the scan-out buffer
(`make BLOCK=aes_gcm release-full` in a clean clone of d26148c, baseline from
the cache, table `table_d26148c.md`). Every judged row passes but the same
one: output setup at SS at `in_ready`, +315.6 ps against +322.0 ps. Shift hold
at FF is +7.6 ps at sign-off and over every scan hop, scan wire 6,906 um
(-12.5%), register setup at SS -0.6 ps (limit -18.1 ps), register hold at FF
+7.6 ps (limit +5.7 ps), output hold at FF +51.9 ps (limit +31.8 ps), cell
area +0.1%, electrical and clocks pass, and the stitch stage took 14 s with 7
scan-out buffers.

The path was timed again in both branches' routed databases with sign-off's
own script, SPEF and SDC at SS (one OpenROAD session each). The cells are the
same, and the 21.5 ps lie along the whole path.

| Stage | Baseline arrival | Third run arrival | Added since the row above | Load, baseline and run |
|---|---|---|---|---|
| `u_ghash.busy_q_reg/CLK` | 340.9 ps | 341.7 ps | +0.8 ps | |
| `busy_q_reg/QN` | 504.3 ps | 506.1 ps | +1.0 ps | 16.4, 16.8 fF |
| `_30797_/Y` (AND4) | 646.0 ps | 651.5 ps | +3.7 ps | 6.7, 7.3 fF |
| `_30802_/Y` (OR2, fanout 36) | 774.1 ps | 787.5 ps | +7.9 ps | 34.7, 34.3 fF |
| `_30823_/Y` (AND2, fanout 16) | 855.0 ps | 873.1 ps | +4.7 ps | 21.2, 23.3 fF |
| `output207/Y` (port buffer) | 993.8 ps | 1,014.7 ps | +2.8 ps | 7.8, 8.7 fF |
| `in_ready` | 998.0 ps | 1,019.5 ps | +0.6 ps | |

The register's own scan load adds 0.4 fF and about 1 ps, and none of the
path's other cells is a scan cell or drives one. The rest is in the routed
loads and input slews of functional nets. So three release runs, the untuned
one (+324.3 ps) and two with the current tool (+319.7 and +315.6 ps), lie 12
to 21 ps below the baseline's +336.3 ps, where the band of four baseline runs
spreads 14.4 ps. All three are below the baseline, which a band that held
the variation would make unlikely, so a small systematic cost of the release
flow on this path cannot be ruled out. What would cause it was not found.

## Release run (commit 3bbd7fb)

The release run of version 2.0.0, with port hops repaired to four times
`hold_ns`, in a clean clone of 3bbd7fb whose `build/` held copies of the
cached start, baseline and baseline sign-off (`make -k BLOCK=aes_gcm
release-full`, table `table_3bbd7fb.md`). Every judged row passes but output
setup at SS at `in_ready`, +317.0 ps against +322.0 ps: shift hold at FF
+7.5 ps at sign-off and over every scan hop, output hold at FF +42.5 ps, scan
wire 6,943 um (-12.0%), register setup at SS +1.2 ps, register hold at FF
+7.5 ps, cell area +0.1%, electrical and clocks pass. Four runs of the
release flow have now given +324.3 ps (untuned, met), +319.7, +315.6 and
+317.0 ps on that row, against the baseline's +336.3 ps.

## Figures of the pass

| Figure | Untuned | Current |
|---|---|---|
| Stitch stage | 16 s | 14 s |
| Hops left to the flow's hold repair | 515 | 450 |
| Left hops open after the flow's repair | not checked | 0 of 450 (none short of the margin) |
| Delay cells of the pass | 4 | 12 |
| Registers moved by the reorder | 48 | 35 |
| Detailed route | 2,519 s | 1,778 s |
