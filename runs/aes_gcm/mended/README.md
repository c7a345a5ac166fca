# AES-GCM engine: release flow on the mended RTL

The engine's RTL was mended for faults of its resets, its key hand-over and
its key port (`doc/aes_gcm.rst`), and once more after a review of the reset
scheme (`doc/design_review.rst`, V2: the key port's committed copy). Each
mend changes every stage key, so the start database, the baseline, the noise
band and the release flow were built again from nothing.

## Run at 686333c (stage keys of c14e4a7)

`make -k -j2 BLOCK=aes_gcm release-full BRANCH_CORES_full=4` and `make -k
-j3 BLOCK=aes_gcm branch-noise-1-full branch-noise-2-full
branch-noise-3-full` ran in a clean clone of commit 686333c with an empty
`build/` (the machine had been replaced and its cache was empty), beside the
link controller's and the drop's full-size runs, at a load of 17 to 28 on
15 cores. A run-time guard outside the repository held each detailed route
with SIGSTOP until its expected peak memory fitted (10 GiB for this
engine's route at four threads, 17 GiB for the link controller's). The table
against the band of the RTL before the mends is `table_686333c.md` (written
by `flow/release_table.py`), the chains after the tree `chains_686333c.png`.

### Start database

| Figure | Before the mends (`../start/`) | Mended RTL at c14e4a7 |
|---|---|---|
| Registers | 4,375 | 4,648 (4,642 scannable, 6 catch stages of the reset synchronizers without a scan twin) |
| In synchronizer runs | | 8 |
| Behind a clock gate | | 3,887 of 17 gates |
| Per clock | | `clk` 4,122, `key_clk` 526 |
| Instances at the start | 33,453 | 33,822 |
| Synthesis, floorplan, placement | | 74 s, 65 s, 324 s |

### Result against the band before the mends

`table_686333c.md`: 0 of 39 judged rows fail; the limits are the baseline's
figure less the spread of the band at a114b3b (`../noise/band_full.md`).

| Row | Baseline | Release flow | Limit | Result |
|---|---|---|---|---|
| Scannable registers on a chain, lengths | | 4,642 of 4,642; 7 chains of 663 or 664 | every one, within one | pass |
| `verify`, shift bench, lockup bench | | 0 faults, 12 of 12 checks; 7 of 7 chains; 0 mismatches over 1 latch | pass | pass |
| Shift hold, FF (sign-off) | -2.9 ps | +3.7 ps | at least 0 | pass |
| Shift hold, FF, every scan hop (routed SPEF) | | +3.6 ps, 0 hops miss | at least 0 | pass |
| Shift setup, SS | +5,673.2 ps | +4,560.9 ps | at least 0 | pass |
| Routed scan wire | 7,974 um | 6,760 um (-15.2%) | below the baseline | pass |
| Register setup, func, SS | -66.6 ps | -74.7 ps | -94.8 ps | pass |
| Output setup, func, SS | +429.7 ps | +431.9 ps | +415.4 ps | pass |
| Register hold, func, FF | -2.9 ps | +7.4 ps | -4.9 ps | pass |
| Output hold, func, FF | +49.3 ps | +45.1 ps | +42.3 ps | pass |
| Router violations, global-route overflow | 0, 0 | 0, 0 | 0, 0 | pass |
| Cell area | 4,998.1 um2 | 4,979.9 um2 (-0.4%) | at most +2% | pass |
| Equivalence, DRC deck, clocks, crossings (6 of 6), electrical, structure and the other sign-off checks | pass | pass | pass | pass |

The baseline's register setup at SS is -66.6 ps, from the input port
`in_valid` to `counter_q_reg[30]` through a chain of 14 OR gates
(`build/aes_gcm/signoff/release-full-baseline/timing/func/SS/setup.rpt`); the
release flow's worst is on the same path at -74.7 ps. The engine's own clock
therefore is not met at SS on this RTL in either branch. The run of 3975e53
below read +13.3 ps on the baseline; whether the V2 mend or the new placement
moved the path was not traced.

### Stages

| Stage | Baseline | Release flow |
|---|---|---|
| Scan insertion | 6 s | stitch 21 s (planner 1.5 s, 13,948 instances legalized in 1.2 s) |
| Place | 115 s | 122 s |
| Tree | 165 s | 328 s (reorder pass 1.5 s planning: 39 registers moved, 14 delay cells, 385 hops left to the flow's hold repair) |
| Global route | 678 s | 756 s |
| Detailed route | 3,311 s (peak 9.9 GiB) | 3,754 s (peak 10.0 GiB) |
| Final | 105 s | 124 s |

The check of the hops left to the flow found 0 of 385 open, and 1 met below
the margin (`counter_q_reg[4]` to `u_cipher.first_key_q_reg[1]`, 8.9 ps).

## Earlier run at 3975e53 (RTL before the V2 mend)

`make -k -j3 BLOCK=aes_gcm release-full branch-noise-1-full` in a clean clone
of 3975e53, with the flow of that commit (before the one-SRAM-a-leaf rule,
which does nothing on this engine, and before the 16% global-routing layer
adjustment of the branch steps). Its start had 4,647 registers and 33,774
instances. Every judged row passed against the band before the mends
(`table_3975e53.md`) and against its own band of three reruns
(`band_3975e53.md`, `table_3975e53_own_band.md`): shift hold at FF +5.4 ps,
scan wire 7,301 um against 8,080 um (-9.6%), register setup at SS +15.5 ps
(baseline +13.3 ps), output setup at SS +432.5 ps (baseline +406.8 ps),
register hold at FF +5.4 ps, cell area +0.3%. Its detailed routes took 6,157
s and 5,730 s beside three other routes. The output setup row that the
release runs before the mends missed at `in_ready` (+315.6 to +324.3 ps
against +322.0 ps) was met with room there and is again in the run above;
its cause before the mends was not found.
