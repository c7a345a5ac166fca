# Release run of the link controller

The release flow is the stitch after placement and the reorder pass in the
tree stage, with `--flow-hold-repair`, on the full-size link controller. It is
judged against the baseline (OpenROAD's own DFT) on the same start database,
both through the same branch steps, after routing and extraction.

`make release-full` ran from a clean checkout of commit 9b979b9 at
`/var/cache/kupang-scan/release`, whose `build/` was a link to a cache
folder. Stages are keyed on content alone, so the start database, the
baseline branch and the release flow's branch, which two other checkouts had
built with the same keys (commits ce3db3d and e1bf1cb, whose stage inputs
match 9b979b9's, as `make stage-keys` showed), were taken from the cache. The
release checkout itself ran the release flow's `gds` stage, its `verify`,
`verify --timing` with the routed SPEF, shift bench, lockup bench and scan
wire, the baseline's scan wire, sign-off of both branches in fresh processes
and the table. The start database matches the one of the noise band (run at
ebcffc5) instance by instance, and the branch steps are unchanged since then,
so the band's spreads apply.

![Release flow's chains over the placement after the tree](chains_full.png)

The picture was drawn by `flow/candidate_picture.py` from the reorder pass's
snapshot and chain file. Each chain has its own colour, and the SRAMs are
grey. The scan ports lie at the lower left corner.

## Result

Every bar of the release flow is met. The one failing row of the table is
sign-off's electrical check, which fails in both branches on the slew of
cells that timing repair cloned (17 pins at SS and 33 at FF in the release
flow, 165 at SS in the baseline).

| Bar | Baseline | Release flow | Limit | Result |
|---|---|---|---|---|
| Scannable registers on a chain | | 10,872 of 10,872 | every one | pass |
| Chain lengths | | 16 chains of 679 or 680 | within one | pass |
| Chains traced (`verify` on `6_final.v`) | | 0 faults, 12 of 12 checks | 0 faults | pass |
| Chains shifted (shift bench on `6_final.v`) | | 16 of 16 | every chain | pass |
| Lockup latches, structure and simulation | | 2 latches, `verify` pass, `lockup-bench` 0 mismatches | | pass |
| Shift hold, FF (sign-off) | -7.3 ps | +3.5 ps | at least 0 | pass |
| Shift hold, FF, every hop (`verify --timing`, routed SPEF) | | +3.5 ps, 0 hops miss | at least 0 | pass |
| Shift setup, SS (sign-off) | +1,799.7 ps | +1,788.6 ps | at least 0 | pass |
| Routed scan wire | 21,696.1 um | 19,485.5 um (-10.2%) | below the baseline | pass |
| Register setup, func, SS | -13.9 ps | -7.8 ps | -27.9 ps | pass |
| Output setup, func, SS | -125.6 ps | -44.3 ps | -198.2 ps | pass |
| Register hold, func, FF | -2.1 ps | +5.4 ps | -6.5 ps | pass |
| Router violations, global-route overflow | 0, 0 | 0, 0 | 0, 0 | pass |
| Cell area | 8,112.6 um2 | 7,940.2 um2 (-2.1%) | at most +2% | pass |
| Equivalence with scan off, DRC deck | pass, pass | pass, pass | pass | pass |
| Clocks check | fail (clock slew 67 ps at 4 registers) | pass | pass | pass |
| Electrical check (slew) | fail, 165 pins | fail, 17 pins | pass | fail |

The whole table, with every corner and the source of each figure, is in
`table_full.md`, written by `flow/release_table.py` at 9b979b9 in the clean
tree. The baseline's scan wire, 21,696.148 um, equals that of run 4 to the
last digit, so the baseline branch rebuilt exactly.

## What the pass did

The stitch placed 10,872 registers on 16 chains with 2 lockup latches. In the
tree stage the reorder pass timed 10,874 hops, moved 530 registers and cut
the estimated order from 19,027 to 18,206 um, added 19 delay cells on the 16
scan-in port hops, and left 2,188 hops within one clock to the flow's hold
repair, which then inserted 2,217 hold buffers (and 113 more at global
route). It planned in 49 s and took 289 s in the session on a loaded machine.

```
kupang-scan: reordered 530 registers: predicted hold misses 1903 before and 2200 after (48.6 s)
kupang-scan: placed 0 lockup latches and 19 delay cells in free sites, 0 hops without room (49.1 s)
kupang-scan: planned 2024 edits: 0 lockup latches added, 0 removed, 19 delay cells, 2188 hops left open (2188 of them to the flow's hold repair) (49.2 s)
[INFO RSZ-0032] Inserted 2217 hold buffers.
shift timing (parasitics from SPEF): worst hold 0.0035 ns at the fast corner, worst setup 1.7885 ns at the slow corner, over 10874 scan pins and the scan-out ports
scan-wire: link_top: 19485.513 um of scan-only wire on 13096 nets (2222 whole, 10874 shared with functional logic)
```

Measured as in `runs/link/reorder/scan_wire_cause.md` (`flow/scan_wire_hops.py`),
the flow's buffers on the release flow's repaired hops sit 1.1 um from both
registers, as on the stitch-only candidate, and the reorder's moves shorten
the direct hops:

| Figure | Release flow (9b979b9) | Candidate (stitch, run 4) |
|---|---|---|
| Routed scan wire (um) | 19,485.5 | 20,006.7 |
| Direct hops, routed each (um) | 8,725, 1.36 | 9,002, 1.44 |
| Repaired hops, routed each (um) | 2,118, 1.88 | 1,842, 1.81 |
| Detour of a repair cell after routing (um) | 1.11 | 1.09 |

## Stage times

| Stage | Start | Baseline | Release flow |
|---|---|---|---|
| Synthesis, floorplan, placement | 88 s, 65 s, 693 s | | |
| Insertion or stitch | | 17 s | 50 s |
| Placement | | 285 s | 263 s |
| Tree (with the reorder pass) | | 946 s | 1,052 s |
| Global route | | 1,994 s | 1,605 s |
| Detailed route | | 10,502 s | 8,279 s |
| Final report, GDS | | 247 s, 10 s | 233 s, 11 s |

Both branches routed at the same time with six threads each, beside other
work (load averages of 10 to 29 on 15 cores), so the times are long. The
release flow's checks took about 10 minutes (lockup bench 299 s, shift bench
59 s), and each sign-off about 10 to 14 minutes at six and ten cores.

## Reduced block

`make release-reduced` ran in the development checkout at commit ffde142,
whose pass is the release pass, on the reduced link controller before its
cells were padded for CI (0595e93). Both branches start from the same start
database. The functional rows of its table (`table_reduced.md`) fail for want
of a reduced noise band, which was never run. Every other row but scan wire
passes.

| Figure | Baseline | Release flow |
|---|---|---|
| Routed scan wire | 1,782.3 um | 1,791.5 um (+0.5%) |
| Order of the chains at placement, by the distance rule | | 1,953.8 um |
| Hops left to the flow's repair, delay cells of the pass | | 16, 6 |
| Hold buffers that the flow inserted | 133 in the tree stage | 76 in the tree stage, 3 at global route |
| Shift hold, FF (sign-off) | +7.8 ps | +9.5 ps |
| Register setup, func, SS | +386.5 ps | +370.2 ps |
| Register hold, func, FF | +7.8 ps | +9.3 ps |
| Cell area | 807.9 um2 | 803.2 um2 (-0.6%) |
| Equivalence, DRC deck, clocks, crossings, electrical, grid | pass | pass |
| Lockup bench (2 latches) | | pass, 0 mismatches |

On the reduced block the stitch orders the chains about 10% longer than the
stock insertion does, because of its clock-net weight, and the fewer repaired
hops do not make up for it, so the reduced block misses the scan-wire bar by
9 um. The bar is judged at full size, where it is met.

## Not run or not judged

- The noise band was not rerun. Its start database and branch steps are
  unchanged, and the start database was compared instance by instance.
- Sign-off ran the checks that bear on the bars (slack, corners, parasitics,
  clocks, electrical, sdc, constrained, exceptions, placement, routing, grid,
  macros, drc, equiv, crossings, structure). The RTL bench's own checks
  (bench, coverage, mutants, gatesim, rtl), power, IR drop and LVS were left
  out.
- `verify`, the shift bench and the lockup bench ran on the release flow
  only, so the table gives no baseline figure for them.
