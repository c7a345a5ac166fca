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

Not run yet, because the full-size start database and baseline do not exist yet.
