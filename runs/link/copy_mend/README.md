# Link controller: start and release flow on the RTL of 1950b51

Commit 1950b51 changes `link_replay.sv`: a copy of a new frame begun before
a restart of the replay state no longer takes a frame back from the new
count when a core reset finds it under way. The change adds one register
(`copy_counted_q`) and changes every stage key. `make -k -j2 release-full
BRANCH_CORES_full=7` ran in a clone of 1950b51 whose `build/` is the
machine's cache, so every stage ran again from synthesis. The drop's
branches, the first stages of this block's three noise reruns and a CI run
(`runs/ci/README.md`, run 29) ran beside it, at a load of 14 to 22 on 15
cores. A run-time guard outside the repository held each detailed route
with SIGSTOP until its expected peak memory fitted: it admitted the drop's
baseline route before this block's release route, which it then held for
73 minutes. The table is `table_1950b51.md` (written by
`flow/release_table.py`, against the noise band of the RTL before the
mends, `../noise/band_full.md`), the chains after the tree
`chains_1950b51.png`.

## Start

Synthesis 80 s, floorplan 64 s, placement 315 s: 10,982 flip-flops (10,950
scannable, 16 without a scan twin, 16 dont-touch), one more than at 686333c,
in `clk_tx`. 16 with an asynchronous reset (the reset synchronizers), 548 in
synchronizer runs, 6,732 behind 100 clock gates. Per clock: `clk_core`
4,572, `clk_rx` 4,824 rising and 144 falling, `clk_tx` 1,442.

## Result against the band before the mends

1 of 39 judged rows fails: functional output hold at FF, +45.2 ps against a
limit of +46.9 ps (the baseline's +47.7 ps less that band's spread of
0.8 ps). The band of three reruns on this RTL is not built yet; the band of
686333c had a spread of 2.8 ps in this row.

| Row | Baseline | Release flow | Limit | Result |
|---|---|---|---|---|
| Scannable registers on a chain, lengths | | 10,950 of 10,950; 16 chains of 684 or 685 | every one, within one | pass |
| `verify`, shift bench, lockup bench | | 0 faults, 12 of 12 checks; 16 of 16 chains; 0 mismatches over 2 latches | pass | pass |
| Shift hold, FF (sign-off) | -11.0 ps | +3.2 ps (+25.7 ps at SS) | at least 0 | pass |
| Shift hold, FF, every scan hop (routed SPEF) | | +3.2 ps, 0 hops miss | at least 0 | pass |
| Shift setup, SS | +1,812.0 ps | +1,776.4 ps | at least 0 | pass |
| Routed scan wire | 21,285 um | 19,764 um (-7.1%) | below the baseline | pass |
| Register setup, func, SS | +19.2 ps | +23.3 ps | +5.2 ps | pass |
| Output setup, func, SS | -62.4 ps | +18.6 ps | -135.0 ps | pass |
| Register hold, func, FF | +2.9 ps | +3.2 ps | -1.5 ps | pass |
| Output hold, func, FF | +47.7 ps | +45.2 ps | +46.9 ps | fail |
| Router violations, global-route overflow | 0, 0 | 0, 0 | 0, 0 | pass |
| Cell area | 8,101.7 um2 | 7,974.0 um2 (-1.6%) | at most +2% | pass |
| Equivalence, DRC deck, clocks, crossings, electrical and the other sign-off checks | pass (crossings fail) | pass | pass | pass |

Both branches pass sign-off's electrical check (13 of 13 items), which both
failed at 686333c. The baseline's crossings check fails as before: OpenROAD's
scan insertion puts the first stage of a synchronizer on a chain. The
baseline's shift hold misses at `scan_in[12]` to `u_rx.channel_q_reg[2]/SI`.

The output hold row's worst path in the release flow is
`u_tx.tx_lane_data_reg[63]/QN` to the port `tx_lane_data[63]`, in the
baseline `u_tx.tx_lane_data_reg[13]/QN` to `tx_lane_data[13]` (+47.7 ps).
Read from each sign-off's FF timing table (`timing/func/FF/sta.tsv`): the
hold slack at `tx_lane_data[63]` falls from +48.7 to +45.2 ps and at
`tx_lane_data[13]` from +47.7 to +46.2 ps. The clock reaches
`u_tx.tx_lane_data_reg[63]` 2.1 ps earlier in the release flow (144.2 ps
against 146.3 ps), and the 128 `tx_lane_data` registers 2.2 ps earlier on
average (148.1 against 150.3 ps), while the mean over all 1,442 `clk_tx`
sinks is 1.2 ps later (153.5 against 152.3 ps). So about 2 ps of the 3.4 ps
lie in the clock tree built on the release flow's placement, and the rest in
the register's output path, which was not compared net by net.

## Stages

| Stage | Baseline | Release flow |
|---|---|---|
| Scan insertion | 13 s | stitch 45 s |
| Place | 164 s | 159 s |
| Tree | 354 s | 788 s (reorder pass planned in 24.3 s: 590 registers moved, 23 delay cells, 1,988 hops left to the flow's hold repair) |
| Global route | 966 s | 775 s |
| Detailed route | 4,671 s (peak 17.6 GiB) | 8,750 s, of which 73 minutes held (peak 17.1 GiB) |
| Final | 262 s | 258 s |

The check of the hops left to the flow found 0 of 1,988 open.

## Noise band on this RTL

The three baseline reruns (rotated chains, router seeds 1 to 3) were built
with the stage targets of `make stage-keys`, first to global routing at nice
19 beside the branches above, then each to its final stage at seven threads.
`make -k noise-full BRANCH_CORES_full=7` in the clone of 1950b51 then signed
off the baseline and the three reruns (`--only slack,placement,routing`) and
wrote the band, committed as `band_1950b51.md` (written by
`flow/noise_band.py`, with its first line added).

- Rerun 1 routed with 0 violations (place 511 s, tree 3,599 s and global
  route 5,020 s at low priority, detailed route 7,319 s with holds, peak
  17.3 GiB).
- Rerun 2's first detailed route was stopped by the kernel's out-of-memory
  killer after 59 minutes (peak 18.2 GiB), when the drop's two sign-offs
  began beside it and rerun 1's route. ORFS's later route steps then ran on
  the folder's files of the run at 686333c and stopped at the SDC (known
  issue 28); no stamp was written. The stage ran again from its global route
  beside one drop route, with nothing else: detailed route 4,053 s, peak
  22.9 GiB, 0 violations; every file from the route on is of this run.
- Rerun 3 routed with 0 violations (detailed route 8,342 s with holds, peak
  17.6 GiB).

The band's spreads in the rows that the functional bar reads: register setup
at SS 13.5 ps, output setup at SS 71.7 ps, register hold at FF 3.7 ps,
output hold at FF 2.4 ps (reruns +48.1, +48.0 and +50.0 ps against the
baseline's +47.7 ps), cell area 20.0 um2. The band of 686333c
(`../mended/band_686333c.md`) had an output hold spread of 2.8 ps, which on
this baseline would have set the limit at +44.9 ps; this band's 2.4 ps sets
it at +45.3 ps.

## Result against its own band

`table_1950b51_own_band.md` (written by `flow/release_table.py` from the
same sign-offs as `table_1950b51.md`, with `--band` on this band): 1 of 39
judged rows fails, the same one. Output hold at FF is +45.23 ps against a
limit of +45.31 ps (the baseline's +47.67 ps less the spread of 2.36 ps),
0.07 ps short. Every other limit moves within the band: register setup at SS
+5.7 ps, output setup at SS -134.1 ps, register hold at FF -0.8 ps; the
release flow meets each. The output hold miss has the cause read above, an
earlier `clk_tx` arrival at the lane registers in the tree built on the
release flow's placement; it is not mended.
