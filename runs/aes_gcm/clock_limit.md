# AES-GCM engine core clock limit

The core clock of the AES-GCM engine is set at 1,460 ps, the shortest period at which the full start database (after detailed placement, slow corner, ideal clocks, the block's flow SDC) meets setup to within a few picoseconds. The key-load clock runs at twice that, 2,920 ps. `doc/aes_gcm.rst` (Flow and constraints) gives the derivation. This file keeps the runs behind it.

## How the limit was found

The first full start was built by `make BLOCK=aes_gcm link-census-full` with the specification's estimate of 1,300 ps in ABC and in the SDC, at 52% utilization. It missed by 111 ps, on the path from `in_valid` through the message counter's increment, which starts after the 30% input budget. The worst path between registers was a round of the second cipher stage at -51 ps.

The utilization was then set to 55% and the full start was built at 1,420, 1,460 and 1,500 ps by hand, with the same ORFS goals as the make target, the period in both ABC and a copy of the flow SDC, in `build/aes_gcm/probe/`. ABC wrote the same netlist at every period (33,524 cells, 4,328.4 um2, the files differ only in their source paths), so the period moves placement alone. The figures come from `reports/asap7/aes_gcm_full/base/3_detailed_place.rpt`.

| Run | Utilization | Period | Worst setup slack | Total negative slack | Minimum period reported | Worst path |
|---|---|---|---|---|---|---|
| make, first start | 52% | 1,300 ps | -110.86 ps | -5,132.12 ps | 1,410.86 ps | `in_valid` to `counter_q_reg[30]` |
| probe | 55% | 1,420 ps | -17.11 ps | -55.86 ps | 1,437.11 ps | `u_cipher.g_stage[1].state_q_reg[86]` to `[121]` |
| probe | 55% | 1,460 ps | -4.87 ps | -4.87 ps | 1,464.87 ps | `u_cipher.g_stage[1].state_q_reg[7]` to `[117]` |
| probe | 55% | 1,500 ps | +13.17 ps | 0 | 1,486.83 ps | `u_cipher.g_stage[1].state_q_reg[5]` to `[117]` |
| make, confirmation | 55% | 1,460 ps | -4.87 ps | -4.87 ps | 1,464.87 ps | `u_cipher.g_stage[1].state_q_reg[7]` to `[117]` |

The settings were then set to 1,460 ps and the full start rebuilt once by the make target. Its `3_place.odb` has the same checksum as the probe's, and the report gives the same lines:

```
detailed place report_wns
wns max -4.87
detailed place report_clock_min_period
clk period_min = 1464.87 fmax = 682.65
key_clk period_min = 1379.09 fmax = 725.12
```

Only one endpoint misses, a round of the second stage (S-box, MixColumns and key addition), which arrives at 1,405.14 ps against 1,400.26 ps required. The message counter's path, which set the first run, has 22.4 ps of slack at 1,460 ps. The reduced start at 1,460 ps and 53% meets, with 27.4 ps of slack on a round of its single stage.

## Start databases at 1,460 ps

| Figure | Full | Reduced |
|---|---|---|
| Cells after synthesis | 33,524 | 19,713 |
| Instances at the start, taps included | 33,453 | 19,813 |
| Cell and tap area at the start | 4,283 um2 | 2,621 um2 |
| Core area | 7,824 um2 | 4,951 um2 |
| Utilization at the start | 54.7% | 52.9% |
| Synthesis, floorplan, placement | 65 s, 43 s, 192 s | 39 s, 38 s, 119 s |
| Whole make target | 5 min 4 s | 3 min 20 s |
| Peak memory of one step | 0.87 GB (global placement) | 0.63 GB |

The full run used 12 threads and the reduced one 4, on a machine shared with other jobs. A later change to the comments of the settings files changed the stage keys, and both starts were rebuilt once more (start keys 4ad0ae27 full, 9bd0dc4b reduced). The full `3_place.odb` was again identical to the probe's. That rebuild took 7 min 55 s for the full size (placement 359 s) under a load average of 29, with the same peak memory.

## What failed or was not checked

- Every make run above ended in `CENSUS FAIL: no scannable falling-edge register` at both sizes, after it had written the start database and the census figures, because the census then required a falling-edge register of every block and the engine has none. The census now takes the checks a block needs from its block file, and run on the final start databases it ends in `CENSUS PASS` at both sizes with the same figures.
- The limit is judged after placement only, with ideal clocks. The clock tree and the flow's repair after it were not run, so whether that repair closes the 4.87 ps miss, and what the tree's skew costs, is still open.
- The probes ran outside the make target's stage keys. Of the periods tried, only 1,300 and 1,460 ps were built by the make target.
