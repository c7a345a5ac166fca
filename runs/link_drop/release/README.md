# Drop: release flow with stitch --previous at full size

`make BLOCK=link_drop release-full` at commit 6260955 (tool of 3206fe0) on the
fifth drop start (`../start/README.md`): the baseline, OpenROAD's own DFT on
the drop's start, and the release flow, `stitch --previous` against the
released block's reorder SCANDEF and then the reorder in the tree stage with
`--previous`. Both branches were routed with 0 violations and signed off with
the drop's limits (`signoff/drop.toml`). The table is `table_full.md`, the
chains after the tree `chains_full.png`.

The table was first written before the drop's noise band was complete, and
written again against it (`../noise/README.md`, commit 155966a); the
figures are the same in both.

## Result

| Row | Baseline | Release flow | Limit | Result |
|---|---|---|---|---|
| Scannable registers on a chain | | 11,011 of 11,011, 34 left off with reasons | every one | pass |
| Chain lengths | | 16 chains of 688 or 689 | within one | pass |
| `verify` on the routed netlist | | 0 faults, 12 of 12 checks | 0 faults | pass |
| Shift bench | | 16 of 16 chains | every chain | pass |
| Shift hold, FF, every scan hop (routed SPEF) | | +4.1 ps, 0 hops miss | at least 0 | pass |
| Shift hold, FF (sign-off, every path in shift mode) | -9.8 ps | -17.6 ps | at least 0 | fail, see below |
| Shift setup, SS | +1,765.4 ps | +1,761.7 ps | at least 0 | pass |
| Routed scan wire | 21,616 um | 19,380 um (-10.3%) | below the baseline | pass |
| Register setup, func, SS | +14.8 ps | +14.8 ps | -5.3 ps | pass |
| Output setup, func, SS | -197.8 ps | -11.5 ps | -245.4 ps | pass |
| Register hold, func, FF | +3.0 ps | -17.6 ps | +1.7 ps | fail, see below |
| Output hold, func, FF | +51.6 ps | +50.1 ps | +49.8 ps | pass |
| Router violations, global-route overflow | 0, 0 | 0, 0 | 0, 0 | pass |
| Cell area | 8,155.3 um2 | 8,015.3 um2 (-1.7%) | at most +2% | pass |
| Equivalence with scan off, DRC deck | pass | pass | pass | pass |
| Lockup latches drive only scan inputs | | 2 latches, `verify` and `lockup-bench` (0 mismatches) pass | pass | pass |
| Crossings, structure, grid, placement, routing, macros, sdc | pass | pass | pass | pass |
| Clocks | fail, 8 clock pins over 60 ps of slew at TT (74.8 ps) | fail, 8 pins (81.2 ps) | pass | fail in both |
| Electrical (slew) | pass | fail, 14 pins at SS over 320 ps at cloned cells | pass | fail |
| Stitch stage | | 49 s, planner 13.2 s; reorder pass planned in 45.2 s | under 10 minutes | pass |

## Incremental figures

The stitch took the plain stitch matched to the previous chains' ports
(`stitch_previous.md`). After the reorder, 9,847 of the 10,746 kept registers
count as changed: 3,945 on another chain and 5,902 out of order on their own.
The reorder moved 556 registers, left 2,019 hops to the flow's hold repair,
and its check after the flow's repair found 0 of them open and none below the
margin.

## The hold miss at an SRAM write-data pin

One functional path misses hold at FF, and sign-off counts it in shift mode
too, since both modes time it alike: the drop's own write-stage register
`u_tx.u_replay.write_data_q_reg[127]` to `wd_in[31]` of the replay SRAM in
column 3, -17.6 ps. Its launch clock comes through the write stage's clock
gate at 146 ps, the SRAM's clock pin, hung on a register leaf, sees 177 ps,
and the data takes 73 ps against the SRAM's 50 ps of hold and 10 ps of
uncertainty. The flow's own final report after routing shows the same miss
(-20.4 ps), so the flow's hold repair at global routing, with its 10 ps
margin on estimated wires, did not hold it, and no stage repairs hold after
detailed routing. The baseline's worst functional hold at FF is +3.0 ps at
another endpoint. The register ends a chain. Its scan-out hop runs from the top
band's write stage to `port_buffer_20` at the core's bottom edge, about
100 um, through three repair buffers (`wire7935`, `wire7934`, `wire7933`),
and the first of them, beside the register, also drives the inverter into
the SRAM. In the baseline the same register's output drives a delay
cell (`hold5464`, HB4xp67) and the next register's scan input, so the flow's
hold repair padded the SRAM path there. In the release branch the flow's
repair saw the buffered path as met and added no delay cell, and the routed
wires then took the slack below zero. The long scan-out hop is therefore the
likely cause. A chain end that far from its port can come from matching the
plain stitch to the previous chains' ports, which orders each chain afresh
between its new ports but keeps its registers. This was not tested by a run
without the matching.

## Slew at cloned cells

The release branch fails the electrical check at 14 pins at SS (worst
`clone7608/A`, 330 ps against 320 ps) although the drop's branches repair slew
again after timing repair at global routing (`flow/slew_repair.tcl`). The
baseline passes. Repair at global routing works on estimated wires, and the
routed slew exceeds the limit by up to 3%. Not investigated further here.

## Second run: the scan-out buffer (commit d26148c)

The stitch now drives each scan-out port through a buffer of its own beside
the chain's last register (`doc/specification.rst`, "Scan-out buffer"), so
the port's wire no longer hangs on a functional net. The release branch was
run again with it, `make -k BLOCK=link_drop release-full` in a clean clone of
d26148c, with the baseline and its sign-off taken from the cache. Table
`table_d26148c.md` (written by `flow/release_table.py` by hand after the make
stopped at the failed timing check, as in `../../link/release2/README.md`),
chains `chains_d26148c.png`.

| Row | First run (6260955) | Second run (d26148c) | Limit | Result |
|---|---|---|---|---|
| Register hold, func, FF | -17.6 ps at `wd_in[31]` | +4.0 ps | +1.7 ps | pass |
| Shift hold, FF, every scan hop (routed SPEF) | +4.1 ps | -1.3 ps at `scan_in[1]`, 1 hop | at least 0 | fail |
| Shift hold, FF (sign-off) | -17.6 ps | -0.8 ps, the same hop | at least 0 | fail |
| Shift setup, SS | +1,761.7 ps | +1,769.4 ps | at least 0 | pass |
| Routed scan wire | 19,380 um (-10.3%) | 19,550 um (-9.6%) | below 21,616 um | pass |
| Register setup, func, SS | +14.8 ps | +3.3 ps | -5.3 ps | pass |
| Output setup, func, SS | -11.5 ps | -134.2 ps | -245.4 ps | pass |
| Output hold, func, FF | +50.1 ps | +52.3 ps | +49.8 ps | pass |
| Router violations, overflow | 0, 0 | 0, 0 | 0, 0 | pass |
| Cell area | 8,015.3 um2 (-1.7%) | 8,005.3 um2 (-1.8%) | at most +2% | pass |
| Electrical (slew) | fail, 14 pins | pass | pass | pass |
| Clocks (slew at clock pins, TT) | fail, 8 pins | fail, 17 pins (85.3 ps) | pass | fail in both branches |
| Coverage, lengths, `verify` structure, shift bench, lockups, equivalence, DRC | pass | pass | pass | pass |
| Stitch stage | 49 s | 84 s (planner 23.6 s, beside three other flows) | under 10 minutes | pass |

The SRAM path is mended. The write-stage register `write_data_q_reg[127]`
still ends chain 12, and its output net now carries the flow's hold cell
`hold5397` (HB4xp67) and the scan-out buffer `ks_scanout_12_0`, as the
baseline carried a hold cell there, and the long wire to the port lies behind
the buffer. Electrical passes in this run. The 14 slew pins of the first run
were scan-enable pins and the inputs of two clones, none on a scan-out hop,
so the pass here is most likely run-to-run variation of the scan-enable tree
and not the buffer's doing; no run tested that.

The new miss is the hop from `scan_in[1]` to the first register of chain 1,
about 115 um from the port: +18.9 ps in the tree stage, one `BUFx2` delay cell
added to reach twice `hold_ns`, -1.3 ps on the routed SPEF. The link
controller's run at the same commit missed at the same port in the same way
(`../../link/release2/README.md`), and commit 3bbd7fb repairs port hops to four
times `hold_ns`. The clock slew of both branches has its cause in
`../baseline/clock_slew.md`.

After the reorder, 9,847 of the 10,746 kept registers count as changed (3,949
on another chain, 5,898 out of order on their own). The reorder pass moved
447 registers and added 17 delay cells, and 1,967 hops were left to the flow's
hold repair, of which its check after the repair found 0 open.

## Release run (commit 3bbd7fb)

`make -k BLOCK=link_drop release-full` in a clean clone of 3bbd7fb, whose
`build/` held copies of the drop's cached start, baseline and baseline
sign-off; the previous SCANDEF came from the link controller's release branch
built there at the same commit. Stitch 62 s (planner 22.0 s, 16 scan-out
buffers), place 159 s, tree with the reorder pass 619 s (pass 29.8 s, 24 delay
cells), global route 662 s, route 3,024 s; the check of the hops left to the
flow found 0 of 1,966 open. Table `table_3bbd7fb.md`, chains
`chains_3bbd7fb.png`.

| Row | Baseline | Release flow | Limit | Result |
|---|---|---|---|---|
| Scannable registers on a chain, lengths | | 11,011 of 11,011; 16 chains of 688 or 689 | every one, within one | pass |
| `verify`, shift bench, lockup bench | | 0 faults; 16 of 16 chains; 0 mismatches over 2 latches | pass | pass |
| Shift hold, FF, every scan hop (routed SPEF) | | +6.2 ps, 0 hops miss | at least 0 | pass |
| Shift hold, FF (sign-off) | -9.8 ps | +4.6 ps | at least 0 | pass |
| Shift hold, SS and TT (for information) | -1.2, -0.9 ps | +23.6, +17.0 ps | at least 0 | pass |
| Shift setup, SS | +1,765.4 ps | +1,769.5 ps | at least 0 | pass |
| Routed scan wire | 21,616 um | 19,494 um (-9.8%) | below the baseline | pass |
| Register setup, func, SS | +14.8 ps | +15.2 ps | -5.3 ps | pass |
| Output setup, func, SS | -197.8 ps | -52.6 ps | -245.4 ps | pass |
| Register hold, func, FF | +3.0 ps | +4.6 ps | +1.7 ps | pass |
| Output hold, func, FF | +51.6 ps | +51.4 ps | +49.8 ps | pass |
| Router violations, overflow | 0, 0 | 0, 0 | 0, 0 | pass |
| Cell area | 8,155.3 um2 | 8,001.6 um2 (-1.9%) | at most +2% | pass |
| Equivalence, DRC deck, crossings, electrical, other sign-off checks | pass | pass | pass | pass |
| Clocks (slew at clock pins, TT) | fail, 8 pins (74.8 ps) | fail, 17 pins (77.8 ps) | pass | fail in both branches (`../baseline/clock_slew.md`) |
| Stitch stage | | 62 s | under 10 minutes | pass |
| Registers that changed | | 9,847 of 10,746 kept (3,949 chain, 5,898 position) after the reorder | reported | reported |

## Stage times

| Stage | Baseline | Release flow |
|---|---|---|
| Insertion or stitch | 11 s | 49 s |
| Placement | 177 s | 225 s |
| Tree (with the reorder pass) | 586 s | 1,218 s |
| Global route | 975 s | 1,198 s |
| Route | 4,601 s | 2,161 s |
| Final report | 257 s | 195 s |

The baseline routed beside three other routes at eight threads. The release
branch's first route was killed by the kernel's out-of-memory handler in its
third iteration, with two other routes and a sign-off on the machine; the
second, with fourteen threads beside one paused route, took the time above.
