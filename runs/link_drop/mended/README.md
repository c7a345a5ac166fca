# Netlist drop: start on the mended RTL

The drop's two RTL files carry the same mends as the released link
controller's, so its start database was built again from nothing (`make
BLOCK=link_drop link-start-full` at commit 55ddcd8, in the clone of the link
controller's run, with an empty `build/`): synthesis 199 s, floorplan 158 s,
placement 1,262 s, beside the other blocks' runs.

| Figure | Released block, mended | Drop, mended |
|---|---|---|
| Flip-flops | 10,977 | 11,116 |
| `clk_tx` | 1,441 | 1,578 (+137, the write stage) |
| `clk_core` | 4,570 | 4,572 (+2, the lock status synchronizer) |
| Clock gates | 100 | 101 |
| Instances | 50,012 | 50,413 |

The drop's baseline and release branch were started at commit a9dcaa6 and
stopped once the link controller's baseline had failed at global routing
(`../../link/mended/README.md`), so that all three run with the same branch
steps. The baseline ran again at 30ca714 and stopped in its tree stage as
the link controller's branches did, and runs again at c39032b; the release branch's `stitch --previous`
waits for the link controller's reorder tree stage. Neither had ended at this
commit, and the drop's noise band was not built again.

## Run at 686333c (stage keys of c14e4a7)

The drop was built again from nothing at 686333c in the clone of the link
controller's run (`runs/link/mended/README.md`), with an empty `build/`:
synthesis 83 s, floorplan 56 s, placement 387 s; 11,120 flip-flops (11,088
scannable), 550 in synchronizer runs, 101 clock gates, 50,058 instances at
the start. Its baseline (`make -k BLOCK=link_drop branch-baseline-full`),
its release branch (`make -k BLOCK=link_drop reorder-routed-full`, after the
link controller's reorder tree stage) and then `make -k -j2 BLOCK=link_drop
release-full` ran beside the other blocks; a run-time guard outside the
repository held the detailed routes with SIGSTOP until memory allowed, for
about 100 minutes each. The table is `table_686333c.md` (written by
`flow/release_table.py`, against the drop's band before the mends,
`../noise/band_full.md`), the chains after the tree `chains_686333c.png`.

1 of 39 judged rows fails: the release branch's electrical check.

| Row | Baseline | Release flow | Limit | Result |
|---|---|---|---|---|
| Scannable registers on a chain, lengths | | 11,088 of 11,088; 16 chains of 693 | every one, within one | pass |
| `verify`, shift bench, lockup bench | | 0 faults, 12 of 12 checks; 16 of 16 chains; 0 mismatches over 2 latches | pass | pass |
| Shift hold, FF (sign-off) | -9.6 ps | +4.6 ps | at least 0 | pass |
| Shift hold, FF, every scan hop (routed SPEF) | | +4.6 ps, 0 hops miss | at least 0 | pass |
| Shift setup, SS | +1,796.6 ps | +1,816.4 ps | at least 0 | pass |
| Routed scan wire | 22,020 um | 19,494 um (-11.5%) | below the baseline | pass |
| Register setup, func, SS | -20.5 ps | +26.1 ps | -40.6 ps | pass |
| Output setup, func, SS | -151.2 ps | -146.1 ps | -198.8 ps | pass |
| Register hold, func, FF | +3.1 ps | +4.6 ps | +1.7 ps | pass |
| Output hold, func, FF | +45.1 ps | +44.3 ps | +43.3 ps | pass |
| Router violations, global-route overflow | 0, 0 | 0, 0 | 0, 0 | pass |
| Cell area | 8,194.6 um2 | 8,036.5 um2 (-1.9%) | at most +2% | pass |
| Clocks (slew at clock pins, TT) | pass, 22 of 22 | pass, 22 of 22 | pass | pass |
| Equivalence, DRC deck, crossings and the other sign-off checks | pass (crossings fail) | pass | pass | pass |
| Electrical (slew) | pass | fail, 11 pins at SS (worst `_56324_/A`, 336.1 ps), 1 at TT | at most 320 ps | fail |

The clock slew that both branches missed before the mends (known issue 1)
passes in both: the post-tree hook's rule of one SRAM a clock leaf ran here.
The release branch's slew miss is on one net, `net3967`, driven by a BUFx10
that placement's repair inserted (`place3983`) and loading 88 NAND2 inputs;
the flow's slew repair after timing repair left it, and its cause was not
traced in this run. As in the link controller, the baseline's crossings
check fails because OpenROAD's own scan insertion puts stage 1 of a
synchronizer on a chain.

| Stage | Baseline | Release flow |
|---|---|---|
| Scan insertion | 11 s | stitch 120 s (`--previous`, planner 44.8 s, 24,171 instances legalized in 4.3 s) |
| Place | 199 s | 360 s |
| Tree | 691 s | 1,348 s (reorder pass 28.7 s: 489 registers moved, 19 delay cells, 1,984 hops left to the flow's hold repair) |
| Global route | 1,947 s | 908 s |
| Detailed route | 13,552 s (peak 16.2 GiB) | 11,794 s (peak 16.0 GiB) |
| Final | 174 s | 173 s |

The check of the hops left to the flow found none open and one met below
the margin (9.2 ps).

### Noise band and the table against it

`make -k BLOCK=link_drop branch-noise-N-full` built the three reruns
(rotated chains, router seeds 1 to 3) to global routing (place 217 to 237 s,
tree 480 to 518 s, global route 1,700 to 1,847 s), and the baseline was
signed off for the band (slack, placement, routing). The detailed routes
then ran beside the link controller's reruns under the guard, two at a
time. Rerun 2's first route was stopped by the kernel's out-of-memory
killer after about 24 minutes, when the link controller's band sign-offs
started beside it and rerun 3's route. Reruns 1 and 3 routed at seven
threads each with 0 violations (route stages of 11,436 and 11,227 s, of
which about 80 and 85 minutes routing after up to 100 minutes held; peak
18.5 and 18.3 GB), and rerun 2 again, at eleven threads, mostly alone, with
0 violations (7,270 s, about 55 minutes of it routing after 68 minutes
held; peak 20.6 GB). The sign-offs of reruns 1 and 3 (`make` on their
sign-off stamps) ran beside rerun 2's route, and then `make -k -j2
BLOCK=link_drop noise-full BRANCH_CORES_full=8` signed off rerun 2 and wrote
the band, committed as `band_686333c.md` (generated by
`flow/noise_band.py`, with its first line added). `flow/release_table.py`
with the same inputs as `table_686333c.md` and `--band` on that band wrote
`table_686333c_own_band.md`: 1 of 39 judged rows fails, the release flow's
electrical check, as against the band before the mends.

| Row | Baseline | Reruns | Spread | Release flow | Limit | Result |
|---|---|---|---|---|---|---|
| Register setup, func, SS | -20.5 ps | +22.2, -3.0, +22.8 ps | 43.3 ps | +26.1 ps | -63.7 ps | pass |
| Output setup, func, SS | -151.2 ps | -99.5, -163.0, -80.8 ps | 82.2 ps | -146.1 ps | -233.5 ps | pass |
| Register hold, func, FF | +3.1 ps | +5.3, +1.4, +3.3 ps | 3.9 ps | +4.6 ps | -0.8 ps | pass |
| Output hold, func, FF | +45.1 ps | +46.5, +46.9, +44.2 ps | 2.7 ps | +44.3 ps | +42.4 ps | pass |

The band on the mended RTL is wider than the one before the mends in all
four rows (register setup at SS 43.3 ps against 20.2 ps, output setup at SS
82.2 ps against 47.6 ps, register hold at FF 3.9 ps against 1.4 ps, output
hold at FF 2.7 ps against 1.8 ps), so each limit is looser than in
`table_686333c.md`; the release flow meets the limits of both bands.
