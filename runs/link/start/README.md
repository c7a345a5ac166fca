# Link controller start database

The start database is the link controller after detailed placement in the stock flow (ORFS on ASAP7). Its registers are plain flip-flops, and its scan ports are those of the RTL, with the scan outputs tied low. Both branches, the stock scan insertion and kupang-scan, start from it.

You build it, with its census and the flow's self-test, from the project's root:

```
make -f flow/link.mk link-start-full link-census-full link-selftest-full
```

The result is `build/link-full/start/start.odb`, with `start.sdc` (the flow constraints as ORFS wrote them after placement), `synth.v` (the synthesized netlist) and `key.txt`. Every stage keeps its own database under `build/link-full/orfs/results/asap7/link_full/base/`. A stage reruns only when the content of its inputs changes, because its stamp is named after a hash of those inputs and of the stage before it. The reduced configuration is `link-start-reduced`, in `build/link-reduced/`.

## Settings

| Setting | Full | Reduced |
|---|---|---|
| Clocks (flow, functional) | core 1.7 ns, transmit 2.8 ns, receive 2.7 ns | same |
| Shift clocks | 10 ns on every clock port, one waveform | same |
| Corners for repair | slow (SS) and fast (FF), SRAM typical view in both | same |
| Cells | RVT only, DFFHQx4 and DFFLQx4 not used | same |
| Clock gates | ICGx1 for banks of 8 or more registers with one enable | same |
| Core utilization at floorplan | 65% | 45% |
| SRAMs | 12 fakeram7_256x32 | 2 |
| Hold margin in repair | 20 ps | 20 ps |

The SRAMs sit in two bands along the bottom and top edges of the core, flush with the edge and packed from the right. Each keeps its pins (left edge, M4) towards a 10 um channel of logic, and the rows keep a 2 um halo around it. The top band is mirrored about x. The reduced block runs at 45% because its two SRAMs, 42 um tall, need a core taller than 65% would give. There they share the bottom band.

## How the core period was found

The periods were found by building the start database at trial periods and then running the clock tree and the flow's own repair on a copy of it, with the post-tree hook of the flow (`flow/common_post_cts.tcl`). The limit of a clock is where the repair after the tree just closes setup.

| Run | Periods (core, tx, rx) | Start, func SDC, ideal clocks | After tree and repair, flow SDC |
|---|---|---|---|
| start key 3ab1d4cb, probe in `build/flow-scratch/probe` | 1.7, 2.5, 2.5 ns | core +50 ps, tx -141 ps, rx -81 ps | core +3 ps, tx -264 ps, rx -154 ps, hold +4 ps |
| start key dbe36d81 (the start database), probe in `build/flow-scratch/probe2` | 1.7, 2.8, 2.7 ns | core -65 ps (an output port budget), tx -16 ps, rx -31 ps | core -3.1 ps, tx -2.7 ps, rx -2.3 ps, hold +1.6 ps |

The core clock's worst path after the tree is a 32-bit event counter behind the register decode. At 1.7 ns the repair closes it to within 3 ps in both probes, so 1.7 ns is the core's limit in this flow. The transmit and receive clocks are each bound by their frame CRC (`u_tx.u_framer.crc_q`, `u_rx.crc_q`), which synthesizes to an XOR chain of about 40 levels. Their limits from the first probe are 2.76 and 2.65 ns, so they were set to 2.8 and 2.7 ns, and the second probe closed both to within 3 ps. The synthesis-only timing of an earlier RTL version showed the same paths (1.67 ns for the core, 2.48 ns for the CRCs at the slow corner with no wires).

Both probes report the same picture at the slow corner after the tree:

```
max_delay/setup group clk_core
g_channel[6].g_count[1].u_count.count_reg[29]/D (DFFHQNx1_ASAP7_75t_R) 1941.87 1944.97   -3.10 (VIOLATED)
max_delay/setup group clk_tx
u_tx.u_framer.crc_q_reg[8]/D (DFFHQNx1_ASAP7_75t_R) 3044.99 3047.73   -2.74 (VIOLATED)
max_delay/setup group clk_rx
u_rx.crc_q_reg[12]/D (DFFHQNx1_ASAP7_75t_R) 3027.67 3029.94   -2.26 (VIOLATED)
```

### A failed first probe

The first probe budgeted `test_mode` and `scan_en` in the flow SDC like data inputs (30% of the core period) and gave the resets the same budget under their bound. After the tree, the path from `test_mode` through the reset bypass into a counter missed by 538 ps, 2,286 endpoints failed, and repair worked on it for nine minutes without gain. The test controls are static while the block runs, so the flow SDC now has them arrive with the clock (zero input delay). The reset ports carry zero input delay and a bound in every SDC, which sign-off accepts for asynchronous inputs. The next probe started repair with 65 failing endpoints.

| Flow SDC | Failing endpoints before repair | Core slack after repair |
|---|---|---|
| test controls at 30% of the period | 2,286 | -538 ps |
| test controls with the clock | 65 | +3 ps |

## The start database

| Figure | Full | Reduced |
|---|---|---|
| Cells after synthesis | 45,979 | 4,902 |
| Cell area after synthesis, SRAMs included | 10,481 um2 | 1,358 um2 |
| Die | 131.5 x 131.5 um | 59.2 x 59.2 um |
| Instances at the start (taps and buffers included) | 49,714 | 5,664 |
| Utilization at the start (cells, taps and SRAMs over the core) | 65.7% | 46% |
| Synthesis | 103 s | 17 s |
| Floorplan | 82 s | 42 s |
| Placement | 439 s | 70 s |

The full times are from one run on 12 threads, the reduced ones on 3.

![Placement of the full start database](placement.png)

The picture shows the full start database, drawn by `flow/start_picture.py`. Registers are coloured by clock and edge: core rising in blue, transmit rising in green, receive rising in red and receive falling in orange. Clock gates are purple, dont-touch registers black and registers without a scan twin brown. Other cells are pale blue and the SRAMs dark grey with their halos.

## Register census

`flow/start_census.tcl` counts the registers of the start database and fails if the segment of the scan configuration is incomplete, if no falling-edge or gated register is scannable, or if a register has no clock from a port. A register is scannable when it has a scan twin and is not dont-touch. A synchronizer run starts at a register whose D comes straight (through buffers and inverters) from another clock's register or an input port, and continues while each stage feeds only the next one.

| Registers | Full | Reduced |
|---|---|---|
| All flip-flops | 10,906 | 1,062 |
| Scannable | 10,872 | 1,028 |
| Without a scan twin (reset synchronizers, DFFASRHQNx1) | 18 | 18 |
| Dont-touch (`u_tx.u_dt_inject.*`) | 16 | 16 |
| Behind a clock gate (all scannable) | 6,732 | 414 |
| Clock gates | 100 | 23 |
| In the pre-ordered segment | 41 | 29 |
| In synchronizer runs | 532 | 126 |

| Clock and edge | Full, all | Full, scannable | Reduced, all | Reduced, scannable |
|---|---|---|---|---|
| clk_core rising | 4,550 | 4,544 | 318 | 312 |
| clk_tx rising | 1,414 | 1,392 | 349 | 327 |
| clk_rx rising | 4,798 | 4,792 | 377 | 371 |
| clk_rx falling | 144 | 144 | 18 | 18 |

Both censuses end in `CENSUS PASS`. The self-test (`link-selftest-full`) passed on the full start database: the dont-touch hook stops on a pattern that matches nothing, the census fails on a segment register that does not exist, and the shift SDC reads before and after one register is stitched by hand. After that stitch the register's D pin has no check, its SI pin is timed, and a register behind a clock gate whose test enable is on `scan_en` still has its clock.

## What is open

- The clock tree built after this start has 240 to 250 ps of setup skew on each clock, because the tree builder balances the gated branches coarsely. The probes used the stock tree settings.
- The CRC and counter paths set the periods. They are written as loops and chains in the RTL, and neither ABC nor Yosys's `opt_balance_tree` shortened them.
- Sign-off was run only in part on the start databases: `--early` (sdc, constrained, exceptions, taps) and crossings passed on both sizes. The other checks need a routed branch. The design check fails on the bench, which overrides the block's parameters.
- `flow/common_post_final_report.tcl` reads the final SPEF into each corner and reports again. It ran once through routing on the reduced probe, but it is not yet in the block settings, because a change there reruns the start from synthesis.
