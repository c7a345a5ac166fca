# AES-GCM engine noise band

The band was built by `make BLOCK=aes_gcm -j2 noise-full BRANCH_CORES_full=6`
at commit a114b3b, on the start database of key `4ad0ae2744a33f45`, before
any run of the tool on this block. It holds the baseline (OpenROAD's own DFT
with the flow's repair steps) and three reruns. Each rerun rotates the stock
chains among the scan ports by its number and gives the detailed router its
own seed (`OR_SEED`), so repair, the tree, timing repair and routing all see
a different design. Each branch was signed off with the checks that give the
functional figures (slack, placement, routing), and `flow/noise_band.py`
wrote `band_full.md`.

| Figure | Baseline | Rerun 1 | Rerun 2 | Rerun 3 | Spread |
|---|---|---|---|---|---|
| Register setup, func, SS | +10.1 ps | +5.7 ps | -18.1 ps | -1.9 ps | 28.2 ps |
| Register hold, func, FF | +7.7 ps | +7.8 ps | +6.4 ps | +5.8 ps | 2.0 ps |
| Output setup, func, SS | +336.3 ps | +323.1 ps | +328.4 ps | +337.5 ps | 14.4 ps |
| Router violations | 0 | 0 | 0 | 0 | 0 |
| Global-route overflow | 0 | 0 | 0 | 0 | 0 |
| Cell area (sign-off) | 4,892.8 um2 | 4,895.6 um2 | 4,896.0 um2 | 4,887.6 um2 | 8.4 um2 |
| Utilization | 63.0% | 63.0% | 63.0% | 62.9% | 0.1 points |

Sign-off's slack check fails rerun 2 and 3, whose register setup is negative
at SS. The baseline itself meets every check that was run. The band is what
the release table reads for this block; its limits are the baseline's figure
less the spread.

Stage times of the baseline: edit 9 s, placement 99 s, tree 115 s, global
route 337 s, detailed route 2,353 s, final 111 s, on a machine that ran three
or four branches at once.
