# Drop: stitch --previous at full size

The drop's release flow (`make BLOCK=link_drop branch-reorder-full`) first
builds the released block's reorder branch through its tree stage and takes
that stage's SCANDEF (`build/link-full/reorder/reorder/link_top.scandef`,
16 chains, 10,872 registers, 2 lockup latches). It then runs
`stitch --previous` with it on the drop's start database (key
`4cd07553423f9d71`, commit dd944e3 for the tool). The stitch stage took 57 s
with the database load and legalization, of which the planner took 30.3 s.

## Figures

| Figure | Value |
|---|---|
| Registers of the previous SCANDEF | 10,872 |
| Kept (same name in the drop) | 10,746 |
| Dropped (no longer in the design) | 126 |
| New | 265 |
| Kept chains, by the stitch's cost | 50,022.5 um |
| Plain stitch, by the stitch's cost | 43,650.6 um (-12.7%) |
| Taken | the plain stitch |
| Registers changed (chain or position) | 10,632 of 10,746 kept |
| of which on another chain | 10,048 |
| Estimated scan wire of the result | 23,140.6 um |
| Chain lengths | 688 or 689 |

The 126 dropped and 126 of the 265 new registers are the falling-edge capture
registers of `u_deskew`, which the drop's synthesis names differently
(`../start/README.md`). The other 139 new registers are the drop's own.

## Why the plain stitch was taken

The drop is placed anew, so a register's neighbours of the released
placement are no longer its neighbours. Each previous chain in its kept order
measures 3 to 7 times the length of a fresh order of the same registers
(chain 1: 12,321.8 um against 1,733.3 um), and even reordered within their
chains the kept partition costs 14.6% more than a plain stitch, beyond the 5%
margin. Exchanges toward the plain stitch did not bring it within the margin,
so the pass took the plain stitch, as the specification requires.

Nearly every register then counts as changed. Most count as on another chain
because the plain stitch's chains are matched to the scan ports by distance
alone, not by their overlap with the previous chains. Matching them by
overlap would keep more registers on their previous port's chain at some cost
in port hops. This was not tried.

## What did not run

The drop's baseline could not be routed on this start (`../baseline/README.md`),
so the release flow was stopped after its tree stage, and the drop has no
routed figure, no noise band and no bar table.

## Third start, release branch

With the row capacity check fixed (commit 0841961), the release branch ran on
the third start (key `4fbdab85bc4cbaed`). `stitch --previous` took the plain
stitch again (kept chains 49,084.8 um against 43,317.3 um by the stitch's
cost), 10,660 of the 10,746 kept registers changed chain or position, and the
stitch stage took 43 s. In the tree stage the check of the hops left to the
flow found 0 of 1,937 open after the flow's repair, 2 of them short of the
margin. The legalizations of that stage moved the placement's wire by 11% and
37%, and global routing then ended with 113 overflows (25.8% of the resource
used) and stopped with GRT-0116:

```
Total          2554365        658705           25.79%             6 /  5 / 113
[ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
```

## Fifth start, with the plain stitch matched to the ports

On the fifth start (key `5675905e25b308d1`, `../start/README.md`) the tool of
commit 3206fe0 matches a plain stitch that it takes to the scan ports by its
overlap with the previous chains (`doc/specification.rst`, "Comparison with a
plain stitch"). Figures from `build/link_drop/link-full/reorder/stitch/link_top.report.json`,
with the fourth start's run of the tool before that change beside them:

| Figure | Fourth start, ports by distance | Fifth start, ports by overlap |
|---|---|---|
| Kept chains, by the stitch's cost | 49,205.2 um | 49,540.7 um |
| Plain stitch, by the stitch's cost | 43,689.7 um | 43,415.1 um |
| Taken | the plain stitch | the plain stitch, on matched ports (44,137.3 um, +1.7%) |
| Kept registers on their previous port's chain | 158 | 6,799 (211 with the plain stitch's own ports) |
| Registers changed (chain or position) of 10,746 kept | 10,710 | 9,852 |
| of which on another chain | 10,588 | 3,947 |
| of which out of order on their own chain | 122 | 5,905 |
| Estimated scan wire of the result | 23,769.7 um | 23,197.3 um |
| Stitch stage, planner | 40 s, 12.5 s | 49 s, 13.2 s |

The matching moves most changes from chain to position: a register back on
its previous chain sits in the plain stitch's order there. The two starts
differ in placement, so the columns compare the rule only roughly.

