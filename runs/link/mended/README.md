# Link controller: start and release flow on the mended RTL

The link controller's RTL was mended for faults of its resets, crossings,
configuration broadcast, replay restart, framer and core transmit port, which
changes every stage key. `make -k -j2 release-full` runs in a clean clone with
an empty `build/` (the machine's cache had been lost), beside the AES-GCM
engine's runs and CI runs, at a load of 15 to 22 on 15 cores.

## Start database (commit 55ddcd8)

Synthesis 147 s, floorplan 103 s, placement 927 s. The census of the start:

| Figure | Before the mends | Mended RTL |
|---|---|---|
| Flip-flops | 10,906 | 10,977 (10,945 scannable, 16 catch stages of the reset synchronizers, 16 dont-touch) |
| Asynchronous reset | 18 | 16 |
| Behind a clock gate | | 6,732 |
| In synchronizer runs | | 544 |
| Clock gates | 100 | 100 |
| Instances | | 50,012 |

Per clock: `clk_core` 4,570, `clk_rx` 4,822 rising and 144 falling, `clk_tx`
1,441. The start stage keys are the same at every later commit.

## First run: the baseline stopped at global routing (commit 55ddcd8)

The baseline's global-route stage stopped after 1,731 s:

```
[WARNING GRT-0704] Try reduce the layer adjustment from 25% to 16%
[ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
Error: global_route.tcl, 121 GRT-0232
```

The stage's first global route had 0 overflow at 19.4% usage. The flow's
setup repair then worked on 1,581 endpoints, nearly all scan-enable pins, at
-83.6 ps: `repair_design` had buffered `scan_en` as a daisy chain of 25 BUFx24
(after the tree, `scan_en` to `u_deskew.rise_q[1]_reg[19]/SE` arrived at
1,768.6 ps against a bound of 1,700 ps). For over 500 of its iterations the
worst slack did not move, and one of the incremental global routes inside
the repair stopped with GRT-0232. The release branch ran the same repair on
137 endpoints (worst `u_rx.crc_q_reg[7]/D`, -75.4 ps) and passed the stage.

A rerun of the baseline's stage with a hook that wrote the database at the
error (`failed.odb`, outside the repository) and a full global route of that
database gave 0 overflow at the platform's 25% (19.5% usage) and at 16%
(17.4%). The stop therefore came from the incremental routes of the repair,
not from the placement.

## Fix and second run

The branch steps now route globally at the 16% that the router named
(`flow/branch_repair.tcl`, commit 30ca714), in both branches. That commit set
the adjustment in a file that the tree stage sources too, where the routing
layers are not known, and both branches stopped at once in their tree stage
(`can't read "::env(MIN_ROUTING_LAYER)"`); commit c39032b sets it in the
global-route stage only. Both branches ran again from the tree stage at
c39032b, with the post-tree hook's rule of one SRAM a clock leaf (8b95de8,
each of the 12 SRAM clock pins on a leaf of its own) and the link
controller's new slew repair after timing repair (1d513dc).

The baseline then passed its global-route stage (1,681 s), and its detailed
route stopped after 18 minutes:

```
[WARNING DRT-0418] Term u_tx.u_replay.u_buffer.g_row\[0\].g_column\[0\].u_macro/rd_out[0] has no pins on routing grid
[ERROR DRT-0255] Maze Route cannot find path of net clknet_leaf_20_clk_tx_regs in worker of routeBox ( 87780 95760 ) ( 91770 99750 ).
[ERROR DRT-0255] Maze Route cannot find path of net u_tx.u_replay.sram_address\[2\] in worker of routeBox ( 87780 103740 ) ( 91770 107730 ).
```

DRT-0418 named 75 pins of each of six SRAMs (the four replay columns and
receive row 1, columns 2 and 3). The core is sized by utilization, and the
mended RTL's start has a die of 142.87 um against 142.604 um before, which
moved every SRAM by a fraction of a track against the routing grid and the
rows. The drop met the same fault at its first start and fixed its boxes.
Commit 56233f2 fixes the link controller's die and core boxes to those of its
first full-size start, and the drop takes them from the same file. The
release branch, which had begun its detailed route on the same floorplan,
was stopped, since its SRAMs sit in the same places.

## Run at 686333c (stage keys of c14e4a7)

A review of the reset scheme found that a second reset pulse during a crossing
reset's handshake let the following side run while the leading side was
still in reset (`doc/design_review.rst`, V1). The mend is in commit c14e4a7,
which also carries the fixed boxes. A build of it that began at c14e4a7 was
lost with the machine. `make -k -j2 release-full BRANCH_CORES_full=6` then ran
in a clean clone of commit 686333c (the stage keys of c14e4a7) with an empty
`build/`, beside the drop's and the AES-GCM engine's runs, at a load of 17 to
28 on 15 cores. A run-time guard outside the repository held each detailed
route with SIGSTOP until its expected peak memory fitted; it held the
baseline's route for 18 minutes and the release branch's for 30 while two
AES-GCM routes ended. The table is `table_686333c.md` (written by
`flow/release_table.py`, against the noise band of the RTL before the mends,
`../noise/band_full.md`), the chains after the tree `chains_686333c.png`.

### Start

Synthesis 80 s, floorplan 67 s, placement 366 s: 10,981 flip-flops (10,949
scannable, 16 without a scan twin, 16 dont-touch), 16 with an asynchronous
reset (the reset synchronizers), 548 in synchronizer runs, 6,732 behind 100
clock gates, 50,203 instances. Per clock: `clk_core` 4,572, `clk_rx` 4,824
rising and 144 falling, `clk_tx` 1,441.

### Result

1 of 39 judged rows fails: sign-off's electrical check, in both branches.

| Row | Baseline | Release flow | Limit | Result |
|---|---|---|---|---|
| Scannable registers on a chain, lengths | | 10,949 of 10,949; 16 chains of 684 or 685 | every one, within one | pass |
| `verify`, shift bench, lockup bench | | 0 faults, 12 of 12 checks; 16 of 16 chains; 0 mismatches over 2 latches | pass | pass |
| Shift hold, FF (sign-off) | -20.8 ps | +2.0 ps (+17.2 ps at SS) | at least 0 | pass |
| Shift hold, FF, every scan hop (routed SPEF) | | +2.8 ps, 0 hops miss | at least 0 | pass |
| Shift setup, SS | +1,800.3 ps | +1,750.6 ps | at least 0 | pass |
| Routed scan wire | 21,637 um | 19,484 um (-10.0%) | below the baseline | pass |
| Register setup, func, SS | -19.2 ps | -13.9 ps | -33.2 ps | pass |
| Output setup, func, SS | -83.9 ps | -59.0 ps | -156.5 ps | pass |
| Register hold, func, FF | +5.0 ps | +2.8 ps | +0.5 ps | pass |
| Output hold, func, FF | +46.3 ps | +48.8 ps | +45.5 ps | pass |
| Router violations, global-route overflow | 0, 0 | 0, 0 | 0, 0 | pass |
| Cell area | 8,131.5 um2 | 7,960.9 um2 (-2.1%) | at most +2% | pass |
| Equivalence, DRC deck, clocks, crossings, grid, macros and the other sign-off checks | pass (crossings fail) | pass | pass | pass |
| Electrical (slew) | fail, 14 pins at SS (worst `_56363_/A`, 332.6 ps) | fail, 2 pins at FF (worst `clone6994/A`, 322.8 ps) | at most 320 ps | fail in both (known issue 16) |

The baseline's crossings check fails because OpenROAD's own scan insertion
puts stage 1 of a synchronizer (`u_tx.u_request_sync.stage_q[0]_reg[9]`) on
a chain, so it feeds a scan-in and `scan_out[0]` besides its stage 2; the
release flow keeps synchronizer runs in order and passes.

### Stages

| Stage | Baseline | Release flow |
|---|---|---|
| Scan insertion | 11 s | stitch 37 s (planner 5.5 s, 24,038 instances legalized in 1.8 s) |
| Place | 187 s | 185 s |
| Tree | 581 s | 961 s (reorder pass 33.5 s: 589 registers moved, 24 delay cells, 1,951 hops left to the flow's hold repair) |
| Global route | 908 s | 762 s |
| Detailed route | 8,202 s (peak 17.5 GiB, 18 minutes of it held) | 7,248 s (peak 16.4 GiB, 30 minutes held) |
| Final | 208 s | 224 s |

The check of the hops left to the flow found 0 of 1,951 open and none below
the margin.

### Noise band and the table against it

`make -k BLOCK=link branch-noise-N-full` built the three reruns (rotated
chains, router seeds 1 to 3) to global routing (noise-1: place 211 s, tree
677 s, global route 1,818 s). Rerun 1 then routed with 0 violations in
5,711 s at seven threads, almost alone on the machine. Rerun 2's first
detailed route was stopped by the kernel's out-of-memory killer at 16.2 GB,
with the other rerun's route and the AES-GCM engine's band sign-offs beside
it. Reruns 2 and 3 were then routed side by side at seven threads each, with
nothing else running but the drop's routes held by the guard: 0 violations,
6,133 s and 5,256 s, peak 18.8 GB each (more than the 17 GiB the guard
expects of a link-size route). `make -k -j2 noise-full BRANCH_CORES_full=4`
signed off the baseline and the three reruns (slack, placement, routing) and
wrote the band, committed as `band_686333c.md` (generated by
`flow/noise_band.py`, with its first line added). `flow/release_table.py`
with the same inputs as `table_686333c.md` and `--band` on that band wrote
`table_686333c_own_band.md`: 1 of 39 judged rows fails, the electrical check,
as against the band before the mends.

| Row | Baseline | Reruns | Spread | Release flow | Limit | Result |
|---|---|---|---|---|---|---|
| Register setup, func, SS | -19.2 ps | -31.7, -17.1, -8.3 ps | 23.4 ps | -13.9 ps | -42.6 ps | pass |
| Output setup, func, SS | -83.9 ps | -188.5, -156.2, -274.1 ps | 190.2 ps | -59.0 ps | -274.1 ps | pass |
| Register hold, func, FF | +5.0 ps | +5.9, +5.7, -3.7 ps | 9.7 ps | +2.8 ps | -4.7 ps | pass |
| Output hold, func, FF | +46.3 ps | +48.3, +49.1, +48.0 ps | 2.8 ps | +48.8 ps | +43.5 ps | pass |

The mended RTL's band is wider than the one before the mends (register setup
at SS 23.4 ps against 14.0 ps, output setup at SS 190.2 ps against 72.6 ps,
register hold at FF 9.7 ps against 4.5 ps), so each limit is looser than in
`table_686333c.md`; the release flow meets the limits of both bands. Rerun 3
misses functional register hold at FF by 3.7 ps in every corner, where the
baseline and the other reruns meet it; the rerun's miss was not traced.
