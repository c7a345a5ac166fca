# Drop baseline

## First run: no route to SRAM pins

The drop's first baseline (`make BLOCK=link_drop branch-baseline-full`, start
key `31e1a8a28b9351d6`, commit d0c1d47) reached detailed routing with no
global-route overflow (19.4% of the routing resource used, 0 overflow on
every layer) and stopped there with 13 DRT-0255 errors, "Maze Route cannot
find path", all in the router's first pass. The failing route boxes lay in
the 4 um halos left of two SRAMs of the top band: x = 47.9 to 51.9 um before
`u_tx.u_replay.u_buffer` column 2 (pin edge at x = 51.03 um), and x = 111.7
to 115.7 um before `u_rx.u_buffer` row 1 column 3 (pin edge at 112.27 um),
each from y = 95.8 um, just below the SRAMs, to the core's top edge. (An
earlier version of this record placed the second SRAM in the bottom band;
the router's log, `5_2_route.log` of that run, gives both boxes in the top
band.) The nets were SRAM pin nets and clock leaves:

```
[ERROR DRT-0255] Maze Route cannot find path of net clknet_leaf_14_clk_tx_regs in worker of routeBox ( 47880 95760 ) ( 51870 99750 ).
[ERROR DRT-0255] Maze Route cannot find path of net u_tx.u_replay.sram_read_data\[83\] in worker of routeBox ( 47880 127680 ) ( 51870 131670 ).
[ERROR DRT-0255] Maze Route cannot find path of net u_tx.u_replay.u_buffer.padded_data\[82\] in worker of routeBox ( 47880 111720 ) ( 51870 115710 ).
```

The released block routes with the same SRAM positions, 12 um channels and
4 um row halos (`tests/cases/link/orfs/config_full.mk` records the same error
at 2 um halos). The drop's new placement crowds those two pin edges more.
Stage times before the stop: edit 12 s, place 161 s, tree 382 s, global
route 981 s.

## Fix

The drop's settings give the SRAMs 14 um channels and 5 um row halos
(`config_drop_full.mk`, commit 85a4faa), which leave each pin edge 1 um more
for routing and keep the rows between SRAMs 4 um wide. The start database was
rebuilt with them, and the baseline and the release flow start from that
start.

## Second run: global routing overflow after the tree's legalization

On the rebuilt start (key `4cd07553423f9d71`, commit 85a4faa), the baseline's
tree stage repaired hold and then legalized with the branch steps' wide reach
(known issue 19). That legalization moved every one of 51,628 cells, 1.5 um on
average and up to 62.8 um, and raised the placement's wire length by 57%:

```
original HPWL          228982.7 u
legalized HPWL         359718.4 u
delta HPWL                   57 %
```

The first legalization of the same stage had already added 10%. Global
routing then overflowed on every layer (7,165 in all, 33% of the resource
used against 19.4% in the first run) and stopped with GRT-0116. The AES-GCM
engine's branches, with the same branch steps, moved their placement by 3%
and 1% in the same two legalizations, and the reduced link controller's by 4%
and 0%. The drop's release branch on the same start moved its placement by 11% and
24% in those two legalizations, where the released block's release branch
moved it by 5% and 6%, so the start is the common factor. The likely cause,
not yet tested: with 14 um channels and 5 um halos each band of six SRAMs
spans 134 um of the 139 um core, where it spanned 122 um before, so the rows
at the left end of each band (about 17 um by 42 um) are gone and their logic
crowds the rest of the core. A fix that widens the channels only beside the
SRAMs whose pins failed, or keeps 12 um channels with wider halos, was not run
in this session. The release branch was stopped in its tree stage.

## Third start: released channels with 5 um halos

The third start (key `4fbdab85bc4cbaed`, commit d90095c) kept the released
12 um channels and gave the SRAMs 5 um row halos, so each channel keeps a
2 um strip of rows. Its worst setup slack at placement was -110.6 ps. Both
branches then failed before global routing:

- The baseline's tree stage inserted 3,576 hold buffers for the stock chains'
  shift hops, and the legalization after them raised the placement's wire
  length by 80% (the legalizer's report: 2.0 um of displacement on average
  over all cells, up to 60.6 um). Compared cell by cell with the branch's
  placement stage (`3_place.odb` against `4_1_cts.odb`), the tree stage moved
  15,782 of the 50,310 cells placed there, 7.5 um on average, 3,762 of them
  by more than 10 um. The moves gather in two regions: the top band's
  channels and the free rows left of x = 80 um (12 to 25 um on average in
  20 um squares), and x = 100 to 140 um between the bands (up to 16 um).
  An earlier version of this record read the legalizer's average as every
  cell moving. The branch was stopped there, since the second start's baseline
  overflowed global routing after a move of 57%.
- The release flow's `stitch --previous` stopped with exit status 3, before
  any edit: a register placed in a 2 um row strip between two SRAM halos
  could not take its wider scan twin, because only 2 free sites lay in that
  segment and the rows within three rows of it.

```
kupang-scan: error: row ROW_497_2 segment [44.010, 46.008] um cannot take 0 new cells and 1 wider scan twins: they need 5 sites, and 2 are free there and in the rows within 3 rows
```

Three floorplans of the drop have now failed. The released block's baseline
carried about 5,000 hold buffers through the same wide legalization and
routed, and its tree-stage logs were lost with the build cache, so whether
its legalization moved the placement as far is not known. Next steps: compare
the legalization of the released baseline, rebuilt from its unchanged keys,
and let the stitch move a register out of a segment too narrow for its scan
twin (README, known issues 1 and 23).

## Fourth start: the released floorplan

The first start's routing failure lay at two SRAMs whose positions had moved.
Sized by utilization, the drop's core was 0.49 um wider and taller than the
released one, so every SRAM sat 0.49 um away from its released place against
the power grid and the rows. The fourth start (commit 80a4de4) therefore
keeps the released die and core boxes, SRAM positions, 12 um channels and
4 um halos (`DIE_AREA` and `CORE_AREA` in `config_drop_full.mk`), which is
also what a netlist drop late in a project does. Its SRAMs lie exactly where
the released block's lie. Utilization rose from 55.0% to 55.6%.

All five branches ran under one make (`make BLOCK=link_drop -j3
BRANCH_CORES_full=8 release-full noise-full`). The tree stage's second
legalization, after the hold repair of the stock chains, raised the
placement's wire by 30% in the baseline, 19% in rerun 1 and 33% in rerun 2.
Global routing then gave:

| Branch | Hold buffers (tree stage) | Wire added by the legalization | Global route |
|---|---|---|---|
| baseline | 3,820 | 30% | 3,745 overflows, 23.2% of the resource |
| rerun 1 | 3,515 | 19% | 0 overflows, 20.1% |

```
Total          2545890        589809           23.17%            38 / 31 / 3745
[ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
```

Every overflow of the baseline lay within x < 20 um and y > 120 um, the top
left corner, where the rows left of the top band of SRAMs hold the transmit
FIFO (nets `tx_fifo_wdata`, `tx_fifo_rdata` and its gated clocks). Cell area
per 10 um square there, from the branches' databases:

| Database | x = 2-10 um | x = 10-20 um | x = 20-26 um |
|---|---|---|---|
| Released start, placement | 40 to 79% | 71 to 82% | 61 to 76% |
| Drop start, placement | 48 to 79% | 75 to 81% | 76 to 80% |
| Drop baseline after the tree | 96 to 97% | 97 to 98% | 93 to 98% |
| Drop rerun 1 after the tree | 87 to 97% | 95 to 98% | 93 to 97% |

Each range spans four bins of 10 um from y = 100 um to the core's top edge,
and counts every cell but tap cells by its centre.

The released start packs the corner nearly as densely as the drop's, so the
corner was already marginal in the released block. Its baseline and three reruns
routed in release 1.0. The make stopped at the first failure, so the release
branch (whose tree stage inserted 163 hold buffers and added 6% of wire) and
reruns 2 and 3 did not reach detailed routing. `stitch --previous` ran in
40 s and took the plain stitch again (kept chains 49,205 um against
43,690 um by the stitch's cost): 10,710 of 10,746 kept registers changed,
10,588 of them chain.

## Fifth start: a placement blockage in the corner

The fix holds global placement back from the corner and leaves the rest of
the flow as it was. `flow/place_blockage.tcl` puts a blockage of 75% maximum
density over the rows left of the top band (x = 2.05 to 26.13 um, y = 100 to
140.4 um) before global placement and removes it after, so legalization, the
tree and the repairs see none of it (`config_drop_full.mk`, commit d68b909).
The blockage left the corner's rows 36 to 53% full at placement, against 48
to 81% before (`../start/README.md`).

With it the baseline and the first two reruns passed global routing (make
`BLOCK=link_drop -k -j3 BRANCH_CORES_full=8 noise-full`):

| Branch | Hold buffers (tree stage) | Wire added by the second legalization | Global route |
|---|---|---|---|
| baseline | 1,435 | 20% | 0 overflows, 20.5% of the resource |
| rerun 1 | 3,624 | 21% | 0 overflows, 20.8% |
| rerun 2 | 708 | 21% | 0 overflows, 20.7% |

The baseline then routed with 0 violations, its routing stage taking 4,601 s
(eight threads, beside another route). Its first sign-off, with the released
block's limits, failed the crossings check on the drop's own change:

```
unlisted/func: 1 crossings with no [[crossing]] entry: u_deskew.locked_q_reg (clk_rx) to u_locked_sync.stage_q[0]_reg[0] (clk_core)
other/u_deskew.locked_q_reg: u_deskew.locked_q_reg, u_cfg.cfg_rdata_reg: matches no crossing that an earlier entry has not taken
```

The released limits list the lock status as an unsynchronized crossing
(scheme "other"), which the drop replaces by a two-stage synchronizer. The
drop now has limits of its own (`signoff/drop.toml`, `signoff/drop.limits.toml`,
commit 251d0b2), which list `u_deskew.locked_q_reg` among the synchronized
crossings and differ from the released limits in nothing else. With them the
crossings check passes on the baseline. The released block's sign-off keys
are unchanged.

Reruns 1 and 2 were stopped in detailed routing to free memory and CPU for
the release branch, and rerun 3 was still routing when this was written, so
the drop's noise band is not complete.

