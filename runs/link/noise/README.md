# Link controller rerun noise

The noise band tells you how far a figure of the baseline moves when nothing that matters changes. A bar that says "no worse than the baseline beyond rerun noise" is judged against the spread below, never against an assumed one.

ORFS's only seed (`OR_SEED`) reaches the detailed router alone, and the flow is otherwise deterministic: the reduced baseline, built twice from the same inputs, gave identical sign-off figures. So each rerun also carries a neutral change that passes through every later step. Rerun k rotates the stock chains by k places among the scan ports (chain i moves to `scan_in[i+k]` and `scan_out[i+k]`, with the database's chain records), and detailed routing gets `OR_SEED=k`. The rotation changes the scan nets, so repair_design, placement, the tree, hold repair and routing all see a different design. The instance order is not varied, because OpenDB keeps instances in creation order and a new order would mean rebuilding the block from DEF, which drops the dont-touch flags and the scan records.

You run the band, after the baseline and outside CI, from the project's root:

```
make noise-reduced
make noise-full
```

It builds `build/link-<size>/noise-1` to `noise-3` with the baseline's own steps, signs off each run and the baseline with `--only slack,placement,routing`, and writes `build/link-<size>/noise/band.md` and `band.json` with `flow/noise_band.py`. The band fails if a run lacks a flow report or a sign-off report.

## Reduced block

Start key 9eba7726, branch steps of commit f4229f6 (hold margin 20 ps), 6 cores. The figures that the functional bar reads:

| Figure | Baseline | Rerun 1 | Rerun 2 | Rerun 3 | Spread |
|---|---|---|---|---|---|
| Setup slack, func, SS (ns) | 0.3951 | 0.3904 | 0.3910 | 0.3883 | 0.0068 |
| Hold slack, func, FF (ns) | 0.0120 | 0.0062 | 0.0153 | 0.0165 | 0.0103 |
| Hold slack, shift, SS (ns) | -0.0223 | -0.0207 | -0.0179 | -0.0187 | 0.0044 |
| Cell area (um2) | 862.6 | 862.2 | 865.3 | 865.4 | 3.1 |
| Placed cells | 5,735 | 5,742 | 5,777 | 5,778 | 43 |
| Routed wire (um) | 19,678 | 19,671 | 19,747 | 19,767 | 96 |
| Vias | 49,963 | 49,829 | 50,304 | 50,311 | 482 |
| Router violations | 0 | 0 | 0 | 0 | 0 |
| Global-route overflow | 0 | 0 | 0 | 0 | 0 |
| Repair buffers (flow) | 940 | 947 | 980 | 981 | 41 |

The spread is 7 ps in functional setup and 10 ps in functional hold. Cell area moves by 0.4%, together with the count of repair buffers (940 to 981). `band.md` holds all 52 figures, per corner and per layer.

| Run | Insertion | Place | Tree | Global route | Detailed route | Final | GDS |
|---|---|---|---|---|---|---|---|
| baseline | 3 s | 36 s | 44 s | 74 s | 634 s | 45 s | 6 s |
| rerun 1 | 5 s | 36 s | 43 s | 83 s | 656 s | 43 s | 5 s |
| rerun 2 | 4 s | 36 s | 48 s | 81 s | 723 s | 41 s | 6 s |
| rerun 3 | 5 s | 39 s | 48 s | 87 s | 602 s | 43 s | 7 s |

Sign-off of each run took about a minute. The branch steps have since moved to a 10 ps hold margin, so this band describes the earlier steps and must be measured again for the current ones.

## Full size

Start key 78f98733, the branch steps of run 4 (10 ps hold margin, HB1xp67 to
HB4xp67 for hold repair, a BUFx12 tree), `make -k branch-noise-N-full
BRANCH_CORES_full=7` for each rerun with two reruns at a time, sign-off with
`--only slack,placement,routing` at commits a4bd0b9 to ebcffc5 (the SDCs and
sign-off files unchanged), and `flow/noise_band.py` at ebcffc5. The figures
that the functional bar reads:

| Figure | Baseline | Rerun 1 | Rerun 2 | Rerun 3 | Spread |
|---|---|---|---|---|---|
| Setup slack, func, SS, registers (ns) | -0.0139 | -0.0056 | +0.0001 | -0.0020 | 0.0140 |
| Setup slack, func, SS, outputs (ns) | -0.1256 | -0.1187 | -0.1755 | -0.1029 | 0.0726 |
| Hold slack, func, FF (ns) | -0.0021 | +0.0003 | +0.0024 | +0.0020 | 0.0045 |
| Hold slack, func, SS (ns) | 0.0190 | 0.0228 | 0.0244 | 0.0167 | 0.0077 |
| Hold slack, shift, FF (ns) | -0.0073 | -0.0081 | -0.0072 | -0.0200 | 0.0128 |
| Cell area (um2) | 8,112.6 | 8,109.6 | 8,098.1 | 8,077.5 | 35.2 |
| Placed cells | 52,213 | 52,178 | 52,062 | 51,870 | 343 |
| Routed wire (um) | 315,850 | 321,408 | 315,767 | 304,188 | 17,220 |
| Vias | 551,136 | 555,136 | 549,642 | 540,329 | 14,807 |
| Router violations | 0 | 0 | 0 | 0 | 0 |
| Global-route overflow | 0 | 0 | 0 | 0 | 0 |
| Repair buffers (flow) | 6,615 | 6,610 | 6,496 | 6,282 | 333 |

The spread is 14 ps in register setup, 73 ps at the output ports and 4.5 ps in
functional hold at FF. Cell area moves by 0.4% and routed wire by 5.5%. Every
run misses shift hold at its scan-in ports, as the baseline does.
`band_full.md` beside this file holds all 62 figures, per corner and per layer.

| Run | Insertion | Place | Tree | Global route | Detailed route | Final |
|---|---|---|---|---|---|---|
| baseline | 11 s | 201 s | 476 s | 1,196 s | 8,642 s | 213 s |
| rerun 1 | 17 s | 236 s | 577 s | 1,455 s | 6,450 s | 174 s |
| rerun 2 | 11 s | 187 s | 536 s | 1,338 s | 7,247 s | 210 s |
| rerun 3 | 11 s | 190 s | 582 s | 1,958 s | 4,800 s | 219 s |

Rerun 1's detailed routing was started in one session, stopped with it and
run again from its global route in the next. Rerun 3's router log was lost: a
second make of the band, started while the first was still in rerun 3's
route stage, restarted that stage for a few seconds before it was stopped, and
removed `logs/5_2_route.json` and the log. The routed database was already
written and is the one that the final stage and sign-off read, and the stage's
stamp was set again by hand. The band's router violations and routed wire
therefore come from sign-off's figures of each routed database, for all four
runs (commit ebcffc5).

### Judging the functional bar

A branch is no worse than the baseline beyond rerun noise where its figure is
at least the baseline's less the band's spread. Against this band:

| Figure | Limit | Candidate (stitch, run 4) | Reorder (95737b6) |
|---|---|---|---|
| Setup, func, SS, registers | -27.9 ps | -19.5 ps, within | -4.6 ps, within |
| Setup, func, SS, outputs | -198.2 ps | -70.1 ps, within | -14.0 ps, within |
| Hold, func, FF | -6.6 ps | -10.0 ps, worse (a scan-in port hop) | +4.0 ps, within |
| Router violations, overflow | 0, 0 | 0, 0 | 0, 0 |
| Cell area | +2% of 8,112.6 um2 | -2.4% | -3.2% |

The candidate's functional hold miss is the hop from `scan_in[1]`, which the
functional SDC also times. No DRC-deck figure is in the band, because the
band's sign-off runs leave `drc` out.
