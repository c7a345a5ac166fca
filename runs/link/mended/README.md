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

## Open

A review of the reset scheme found that a second reset pulse during a crossing
reset's handshake lets the following side run while the leading side is
still in reset (`doc/design_review.rst`, V1), which changes the RTL again.
The mend is in commit c14e4a7, which also carries the fixed boxes. The
start, both branches and the noise band are to be built from it; that build
began at c14e4a7 and had not ended at the last commit. In it the baseline
passed its global-route stage at the 16% adjustment (3,322 s beside other
runs, 0 overflow at 18.3% usage, no GRT-0232), on the fixed boxes, and began
its detailed route.
