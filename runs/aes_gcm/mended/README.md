# AES-GCM engine: release flow on the mended RTL

The engine's RTL was mended for three faults (reset synchronizers that catch a
pulse of any width and assert on their own clock, a crossing reset of the key
hand-over in which the core side leads, and a committed copy of the key), so
its start database, baseline and release branch were built again from
nothing. `make -k -j3 BLOCK=aes_gcm release-full branch-noise-1-full` ran in a
clean clone of commit 3975e53 with an empty `build/` (the machine's cache had
been lost), beside the link controller's runs and a CI run, at a load of 15
to 22 on 15 cores. The table is `table_3975e53.md` (written by
`flow/release_table.py`), the chains after the tree `chains_3975e53.png`.

## Start database

| Figure | Before the mends (`../start/`) | Mended RTL |
|---|---|---|
| Registers | 4,375 | 4,647 (4,641 scannable, 6 catch stages of the reset synchronizers without a scan twin) |
| Instances at the start | 33,453 | 33,774 |
| Clock gates | | 17 |
| Synthesis, floorplan, placement | | 134 s, 101 s, 453 s |

The 272 new registers are the key port's write register (256 at full size)
and the synchronizer and handshake registers of the crossing reset.

## Result

Every judged row passes against the noise band of the RTL before the mends
(`../noise/band_full.md`, commit a114b3b, table `table_3975e53.md`) and
against the run's own band: the baseline and three reruns with rotated
chains and their own router seeds, built and signed off at 3975e53 (`make
BLOCK=aes_gcm noise-full`, `band_3975e53.md`, table
`table_3975e53_own_band.md`, the same command with that band). The limits
below are those of the own band. Rerun 2 itself reads -3.5 ps of register
hold at FF, so the own band's spread on that row is 10.6 ps.

| Row | Baseline | Release flow | Limit | Result |
|---|---|---|---|---|
| Scannable registers on a chain, lengths | | 4,641 of 4,641; 7 chains of 663 | every one, within one | pass |
| `verify`, shift bench, lockup bench | | 0 faults; 7 of 7 chains; 0 mismatches over 1 latch | pass | pass |
| Shift hold, FF (sign-off), every scan hop (routed SPEF) | +7.7 ps | +5.4 ps, 0 hops miss | at least 0 | pass |
| Shift setup, SS | +5,743.5 ps | +4,520.3 ps | at least 0 | pass |
| Routed scan wire | 8,080 um | 7,301 um (-9.6%) | below the baseline | pass |
| Register setup, func, SS | +13.3 ps | +15.5 ps | +1.3 ps | pass |
| Output setup, func, SS | +406.8 ps | +432.5 ps | +365.0 ps | pass |
| Register hold, func, FF | +7.1 ps | +5.4 ps | -3.5 ps | pass |
| Output hold, func, FF | +13.7 ps | +56.6 ps | +10.5 ps | pass |
| Router violations, global-route overflow | 0, 0 | 0, 0 | 0, 0 | pass |
| Cell area | 5,005.4 um2 | 5,020.7 um2 (+0.3%) | at most +2% | pass |
| Equivalence, DRC deck, clocks, crossings, electrical and the other sign-off checks | pass | pass | pass | pass |

Sign-off's crossings check passes on both branches with the new request and
acknowledge synchronizers listed (6 of 6 items), and its structure check
passes too (6 of 6 and 7 of 7).

The output setup row that the release runs before the mends missed at
`in_ready` (+315.6 to +324.3 ps against a limit of +322.0 ps) is met with room
here: the baseline itself reads +406.8 ps on the new placement, so the row's
limit moved with it, and the release flow reads +432.5 ps. Its cause before
the mends was not found, so this run says nothing about it beyond the new
figures.

## Stages

| Stage | Baseline | Release flow |
|---|---|---|
| Scan insertion | 10 s | stitch 28 s (planner 2.9 s, 14,061 instances legalized) |
| Place | 169 s | 168 s |
| Tree | 276 s | 706 s (reorder pass 3.5 s planning: 48 registers reordered, 13 delay cells, 431 hops left to the flow's hold repair) |
| Global route | 1,189 s | 1,507 s |
| Detailed route | 6,157 s | 5,730 s |
| Final | 232 s | 236 s |

The check of the hops left to the flow took 101 s. Detailed routing took
three times its time on an idle machine, because three AES-GCM routes, the
link controller's tree stages and a CI run shared the cores.

## What the later commits change

This run used the flow of 3975e53. Two later commits change the engine's stage
keys from the tree stage on: the post-tree hook's rule of one SRAM a clock
leaf (8b95de8), which does nothing on this engine, since it has no SRAM, and
the branch steps' global-routing layer adjustment of 16% (30ca714), which
would change its global and detailed routes. The engine was not run again
with them.

The engine's RTL changed again after this run: a review of the reset scheme
found that a key reset soon after a commit could let the core take a cleared
key (`doc/design_review.rst`, V2), and the key port was mended. The figures
above are therefore of the RTL before that mend.
