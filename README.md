# kupang-scan

kupang-scan stitches scan chains into a placed ASAP7 block of up to 55,000
cells and revisits them once the clock tree exists. A Python planner makes
every decision, and a Tcl layer inside OpenROAD reads the database, hands the
planner a snapshot, applies its edits as one transaction and legalizes them.

After placement, `kupang-scan stitch` swaps the registers for their scan twins,
gives the clock gates test control, partitions and orders the chains across
clocks and edges, inserts lockup latches where a chain crosses either,
balances the lengths, and drives each scan-out port through a buffer of its
own so that the port's wire stays off functional nets. After clock-tree synthesis, `kupang-scan reorder` times
the shift hops with propagated clocks, reorders inside the balance and puts
delay cells on scan-only branches, or leaves the hops within one clock to the
flow's own hold repair (`--flow-hold-repair`). Both write the edited database,
a SCANDEF, a chain file for pattern generation and a replayable change list.
`kupang-scan verify`, `shift-bench`, `lockup-bench` and `scan-wire` judge a
stitched block, however it was stitched.

`kupang-scan stitch --previous F` stitches a block again after a netlist
drop. It keeps each register of an earlier SCANDEF on its chain where that
costs at most a set margin over a plain stitch, puts new registers at their
cheapest points, and reports the registers that changed chain or position.
Where it takes the plain stitch instead, it matches those chains to the scan
ports that held most of their registers before. `reorder --previous F` then
keeps them on their chains.

The user guide, `doc/user_guide.rst`, takes you through both passes on the
reduced link controller: every command with its options and outputs, how to
read the report and the checks, and what to do about each error. The
commands, formats and rules are in `doc/specification.rst`. The test blocks
are described in `doc/link_controller.rst` (with its netlist drop) and
`doc/aes_gcm.rst`, and the reviews of the plan in `doc/design_review.rst`.

## Install and test

You need the machine's OpenROAD, Yosys, Icarus Verilog, ORFS (at
`$FLOW_HOME`) and Python 3.11 or newer with pytest. The package itself uses
the standard library alone.

```
python3 -m pip install .        # optional: puts kupang-scan on PATH
make test                       # what CI runs
```

`make test` runs three parts side by side: the unit and developer tests,
`make link-ci` (the reduced link controller from RTL through stitch, clock
tree with the reorder pass, routing, `verify`, `verify --timing`, the shift
bench, the shift SDC's bounds and the RTL smoke bench) and the planted faults
of `tests/faults/table.toml`. It takes every core (`nproc`) unless you give
`CI_CORES`. Each part runs even when another fails, and the last lines name
what failed.

## Full-size runs

Full-size runs are make targets outside CI. Each stage is keyed on the
content of its inputs, with paths taken relative to the checkout, so a
stopped run resumes at the stage it lost and two checkouts of one commit
share a cache (`make stage-keys` prints every key).

| Target | Builds |
|---|---|
| `make release-full` | the start database, the baseline (OpenROAD's own DFT) and the release flow (stitch, then reorder in the tree stage), the checks of the release flow on its routed netlist (`verify`, `verify --timing` with the routed SPEF, the shift bench, the lockup bench, scan wire), the baseline's scan wire, sign-off of both branches with the checks that bear on the bars, and one table of the bars |
| `make release-reduced` | the same on the reduced block |
| `make link-full` | the start, the baseline and the stitch-only candidate, with their checks and sign-off |
| `make link-noise` | the noise band: baseline reruns with rotated chains and their own router seeds |
| `make model` | the Murphi models of the link controller's replay rules (needs Debian's `rumur`) |
| `make BLOCK=NAME TARGET` | the same targets on another test block, whose file `tests/cases/*/NAME.block.mk` names its sources, settings and build folder (`build/NAME/`): `aes_gcm` is the AES-GCM engine, `link_drop` the link controller after the netlist drop, whose stitch keeps the chains of the released block's reorder tree stage (`stitch --previous`, built first by the link controller's own make) |
| `make BLOCK=NAME noise-full` | the noise band of another block: its baseline and three reruns, signed off and tabulated |
| `make ... KUPANG_RELEASE=COMMIT TARGET` | the stitch and the reorder with the tool as it was at that commit, unpacked under `build/`, while the checks and sign-off stay the checkout's (`KUPANG_RELEASE=9b979b9` is release 1.0, `3bbd7fb` release 2.0) |

Results go to `build/`, which may be a link to a cache folder. The records of
the runs that decided something are in `runs/`. A full-size branch takes two
to three hours, most of it in detailed routing, which needs 16 to 25 GB
(22.9 GiB, the most seen, in the link controller's noise rerun 2 at
1950b51), so run at most two branches at once on a 48 GB machine (`make -j2`, with
`BRANCH_CORES_full=6`). Nothing else large should run beside two
such routes: at 686333c the kernel's out-of-memory killer stopped a
link-size detailed route twice on such a machine, once when the AES-GCM
engine's sign-offs ran beside two routes and once when the link
controller's band sign-offs did, and at 1950b51 it stopped a noise rerun's
route when the drop's two sign-offs began beside two routes (known issue
28).

## Release 1.0

Release 1.0 is the whole job on the full-size link controller: `stitch`
after placement and `reorder --flow-hold-repair` after the clock tree, with
`verify`, `verify --timing`, `shift-bench`, `lockup-bench` and `scan-wire` to
judge the result, and `make release-full` to build every figure below from
committed files. The package version is 1.0.0.

## Release 2.0

Release two adds the AES-GCM engine as a second test block, the link
controller's netlist drop with `stitch --previous`, a buffer of the stitch's
own on every scan-out port, and port hops repaired to four times the hold
margin. The package version is 2.0.0. The release runs of all three blocks
ran at commit 3bbd7fb, each with `make -k release-full` (with `BLOCK=aes_gcm`
and `BLOCK=link_drop`) in a clean clone of that commit whose `build/` held
copies of the cached start databases, baselines and baseline sign-offs; every
release branch, its checks, its sign-off and its table ran there. Its
figures are of the test blocks' RTL and flow as they stood at 3bbd7fb. The
RTL has since been mended (below), which changes every stage key, and the
runs on the mended RTL are in the status section. Two
earlier tries did not become the release: at d26148c a scan-in port hop
missed shift hold on the link controller and the drop, and at e67f0bd, with
the wider margin alone, the pass left a port hop open in its tree stage, so
that run was stopped (`runs/link/release2/README.md`).

| Block | Judged rows met | Missed | Record |
|---|---|---|---|
| Link controller | 38 of 39 | electrical (slew), which its baseline fails too (known issue 16) | `runs/link/release2/` |
| Netlist drop | 38 of 39 | clocks (slew at 17 clock pins at TT), which its baseline fails too (known issue 1) | `runs/link_drop/release/` |
| AES-GCM engine | 38 of 39 | output setup at SS at `in_ready`, +317.0 ps against +322.0 ps (known issue 2) | `runs/aes_gcm/final/` |

## Status

Limits are each baseline's figure in its run less the spread of that block's
noise band: the link controller's (commit ebcffc5), the drop's (155966a) and
the AES-GCM engine's (a114b3b), each on the start database that its baseline
was built on, with the same branch steps.

### Test blocks on the mended RTL

Both test blocks' RTL was mended for faults of their resets, crossings and
ports (`doc/link_controller.rst`, `doc/aes_gcm.rst`), and a review of the
mended reset scheme found three more faults, which are mended too
(`doc/design_review.rst`, V1 to V3). Each RTL change changes every stage key,
so every block was built again from nothing at commit 686333c, whose stage
keys are those of c14e4a7, the last commit that changed RTL or flow. The
release tables below judge against the noise bands of the RTL before the
mends; each block's table is also judged against its own band of three reruns
built at 686333c, with the same counts (known issue 6).
The tables further down, under each block's name, are of the RTL before the
mends.

The link controller's RTL changed once more at commit 1950b51, in both
versions of `link_replay.sv`: a copy begun before a restart of the replay
state no longer takes a frame back from the new count
(`doc/link_controller.rst`; the smoke bench's `reset_copy` failed on the RTL
before it). The link controller's and the drop's rows in the first table
below are of the RTL before that change. Both blocks were built again from
synthesis at 1950b51 (second table), each with its own noise band of three
reruns on this RTL, and judged against the noise bands of the RTL before the
mends and against their own bands (known issue 6).

| Block | State at 686333c | Record |
|---|---|---|
| AES-GCM engine | start (4,648 registers, 33,822 instances), baseline and release flow routed and signed off: 39 of 39 judged rows met. Shift hold at FF +3.7 ps at sign-off and +3.6 ps over every scan hop, scan wire 6,760 um against 7,974 um (-15.2%), register setup at SS -74.7 ps (baseline -66.6 ps, limit -94.8 ps; known issue 27), output setup at SS +431.9 ps, register hold at FF +7.4 ps, output hold at FF +45.1 ps, cell area -0.4%, crossings, clocks and electrical pass. Against its own band of three reruns built at 686333c 39 of 39 judged rows are met too (register setup at SS limit -76.7 ps, output hold at FF +45.1 ps against +44.7 ps) | `runs/aes_gcm/mended/` |
| Link controller | start (10,981 flip-flops, 50,203 instances), baseline and release flow routed and signed off: 38 of 39 judged rows met. Shift hold at FF +2.0 ps at sign-off (baseline -20.8 ps) and +2.8 ps over every scan hop, scan wire 19,484 um against 21,637 um (-10.0%), register setup at SS -13.9 ps (limit -33.2 ps), output setup at SS -59.0 ps, register hold at FF +2.8 ps (limit +0.5 ps), output hold at FF +48.8 ps, cell area -2.1%, 0 router violations. Missed: electrical, 2 pins at FF up to 322.8 ps against 320 ps, where the baseline fails at 14 pins at SS (known issue 16). Against its own band of three reruns built at 686333c the same 38 of 39 are met (register setup at SS limit -42.6 ps, register hold at FF -4.7 ps, output hold at FF +43.5 ps) | `runs/link/mended/` |
| Netlist drop | start (11,120 flip-flops, 50,058 instances), baseline and release flow (`stitch --previous` on the link controller's reorder tree stage) routed and signed off: 38 of 39 judged rows met. Shift hold at FF +4.6 ps at sign-off (baseline -9.6 ps) and over every scan hop, scan wire 19,494 um against 22,020 um (-11.5%), register setup at SS +26.1 ps, output setup at SS -146.1 ps (limit -198.8 ps), register hold at FF +4.6 ps (limit +1.7 ps), output hold at FF +44.3 ps, cell area -1.9%, clock slew now passes in both branches (known issue 1). Missed: electrical in the release flow, 11 pins at SS up to 336.1 ps on one placement buffer's net, where the baseline passes (known issue 1). Against its own band of three reruns built at 686333c the same 38 of 39 are met (register setup at SS limit -63.7 ps, register hold at FF -0.8 ps, output hold at FF +42.4 ps) | `runs/link_drop/mended/` |

| Block | State at 1950b51 | Record |
|---|---|---|
| Link controller | start (10,982 flip-flops), baseline and release flow routed and signed off: 38 of 39 judged rows met against the band before the mends. Shift hold at FF +3.2 ps at sign-off (baseline -11.0 ps) and over every scan hop, scan wire 19,764 um against 21,285 um (-7.1%), register setup at SS +23.3 ps, output setup at SS +18.6 ps, register hold at FF +3.2 ps, cell area -1.6%, 0 router violations, electrical passes in both branches. Missed: output hold at FF, +45.2 ps against a limit of +46.9 ps (baseline +47.7 ps less that band's spread of 0.8 ps), about 2 ps of it in an earlier `clk_tx` arrival at the lane registers. Against its own band of three reruns at 1950b51 the same 38 of 39 are met and the same row is missed, +45.23 ps against +45.31 ps (spread 2.36 ps), by 0.07 ps (register setup at SS limit +5.7 ps, register hold at FF -0.8 ps) | `runs/link/copy_mend/` |
| Netlist drop | start (11,121 flip-flops), baseline and release flow (`stitch --previous` on the link controller's reorder tree stage of 1950b51) routed and signed off: 38 of 39 judged rows met against the drop's band before the mends. Shift hold at FF +4.2 ps at sign-off (baseline -5.4 ps), +5.2 ps over every scan hop, scan wire 19,513 um against 21,595 um (-9.6%), register setup at SS +17.9 ps, output setup at SS -40.6 ps, register hold at FF +4.2 ps (limit +3.9 ps), output hold at FF +44.2 ps, cell area -1.7%, clocks pass in both branches. Missed: electrical in the release flow, 24 pins at SS and 33 at FF up to 384.5 ps on one scan-enable net of 90 loads behind a chain of BUFx24, where the baseline passes (known issue 1). Against its own band of three reruns at 1950b51 the same 38 of 39 are met (register setup at SS limit -37.8 ps, register hold at FF +0.3 ps, output hold at FF +44.2 ps against +40.2 ps) | `runs/link_drop/copy_mend/` |

### Link controller: bars of the release flow at full size

From the release run at 3bbd7fb (`runs/link/release2/table_3bbd7fb.md`).

| Bar | Baseline | Release flow | Limit | Result |
|---|---|---|---|---|
| Every scannable register on a chain | | 10,872 of 10,872, 34 left off with reasons (18 without a scan twin, 16 dont-touch) | every one | met |
| Chain lengths within one flop | | 16 chains of 679 or 680 | within one | met |
| Chains traced on the routed netlist | | `verify`: 0 faults, 12 of 12 checks | 0 faults | met |
| Known pattern shifted through the routed netlist | | shift bench in Icarus: 16 of 16 chains | every chain | met |
| Shift hold at FF (sign-off) | -7.3 ps | +4.6 ps (+27.0 ps at SS) | at least 0 | met |
| Shift hold at FF, every scan hop with the routed SPEF | | `verify --timing`: +5.3 ps, 0 hops miss | at least 0 | met |
| Shift setup at SS (sign-off) | +1,799.7 ps | +1,778.2 ps | at least 0 | met |
| Routed scan wire, lockup latches included | 21,696 um | 19,525 um (-10.0%) | below the baseline | met |
| Register setup, func, SS | -13.9 ps | -6.1 ps | -27.9 ps | met |
| Output setup, func, SS | -125.6 ps | -73.4 ps | -198.2 ps | met |
| Register hold, func, FF | -2.1 ps | +4.6 ps | -6.5 ps | met |
| Output hold, func, FF | +45.7 ps | +47.4 ps | +44.9 ps | met |
| Router violations (DRC count), global-route overflow | 0, 0 | 0, 0 | 0, 0 | met |
| Cell area, read as growth | 8,112.6 um2 | 7,948.5 um2 (-2.0%) | at most +2% | met |
| Logic with scan off equal to the unstitched netlist | pass | pass (sign-off `equiv`) | pass | met |
| Lockup latches drive only scan inputs | | `verify` pass and `lockup-bench` 0 mismatches, 2 latches | pass | met |
| DRC deck, clocks, crossings, grid, placement, routing | pass (clocks fail) | pass | pass | met |
| Stitch time | | 30 s stage, 4.5 s planning; reorder pass 25.1 s | under 10 minutes | met |
| Electrical (slew) | fail, 165 pins at SS | fail, 102 pins at SS | pass | missed (known issue 16) |

Release 1.0's run of the same target is in `runs/link/release/` (commit
9b979b9).

### AES-GCM engine

The engine (`doc/aes_gcm.rst`, 4,375 registers, 33,453 instances at the
start, core clock at its limit of 1,460 ps, key-load clock 2,920 ps) was
frozen before the tool ran on it: start database (`runs/aes_gcm/start/`),
baseline and noise band of three reruns (`runs/aes_gcm/noise/`, commit
a114b3b). The release flow as released at 1.0.0 then ran on it untuned
(`make BLOCK=aes_gcm KUPANG_RELEASE=9b979b9 release-full`, record at
`runs/aes_gcm/untuned/`, stage keys of commit fd8532c).

| Bar | Baseline | Released tool, untuned | Limit | Result |
|---|---|---|---|---|
| Every scannable register on a chain | | 4,367 of 4,367, 8 left off (reset synchronizers without a scan twin) | every one | met |
| Chain lengths within one flop | | 7 chains of 623 or 624 | within one | met |
| Chains traced, shifted in simulation | | `verify` 0 faults; shift bench 7 of 7 chains | every chain | met |
| Shift hold at FF (sign-off), every scan hop (routed SPEF) | +7.7 ps | +7.4 ps, 0 hops miss | at least 0 | met |
| Shift setup at SS (sign-off) | +5,719.2 ps | +4,568.3 ps | at least 0 | met |
| Routed scan wire, lockup latches included | 7,891 um | 6,657 um (-15.6%) | below the baseline | met |
| Register setup, func, SS | +10.1 ps | -4.9 ps | -18.1 ps | met |
| Register hold, func, FF | +7.7 ps | +7.4 ps | +5.7 ps | met |
| Output hold, func, FF | +38.9 ps | +15.2 ps | +31.8 ps | missed (met by the current tool, below) |
| Router violations, global-route overflow | 0, 0 | 0, 0 | 0, 0 | met |
| Cell area | 4,892.8 um2 | 4,892.5 um2 (-0.0%) | at most +2% | met |
| Logic with scan off equal to the unstitched netlist | pass | pass | pass | met |
| Lockup latches drive only scan inputs | | 1 latch, `verify` and `lockup-bench` pass | pass | met |
| Electrical (slew), DRC deck, clocks, crossings and the other sign-off checks | pass | pass | pass | met |
| Stitch time | | 16 s stage, 1.4 s planning; reorder pass 63 s | under 10 minutes | met |

The tool as it stands (stage keys of commit dd944e3) then ran the same
release flow (`make BLOCK=aes_gcm release-full`, `runs/aes_gcm/final/`). Its
timing and repair of the hop into each scan-out port closed the untuned miss
(output hold at FF +34.5 ps, within the band), and the check of the hops
left to the flow found 0 of 450 open. Every bar is met but one row, output
setup at SS at the functional port `in_ready`: +319.7 ps against a limit of
+322.0 ps (baseline +336.3 ps, band spread 14.4 ps), where the untuned run,
with the same chain order, had +324.3 ps (known issue 2). Scan wire is 6,868
um (-13.0%), shift hold +7.1 ps over every scan hop, register setup -4.4 ps
against a limit of -18.1 ps, cell area -0.0%, and the stitch stage took 14 s. A third run at commit
d26148c, with the scan-out buffer, met every row but the same one, at
+315.6 ps; timed stage by stage against the baseline, its 21.5 ps lie in the
routed loads of functional nets along the whole path, about 1 ps of it in the
register's scan load (`runs/aes_gcm/final/README.md`).

The release run at 3bbd7fb (`runs/aes_gcm/final/table_3bbd7fb.md`) meets 38
of 39 judged rows: shift hold at FF +7.5 ps at sign-off and over every scan
hop, shift setup at SS met, scan wire 6,943 um against 7,891 um (-12.0%),
register setup at SS +1.2 ps (limit -18.1 ps), register hold at FF +7.5 ps
(limit +5.7 ps), output hold at FF +42.5 ps (limit +31.8 ps), router
violations and overflow 0, cell area +0.1%, equivalence, lockup latch
(1, `verify` and `lockup-bench`), electrical, clocks and the other sign-off
checks pass, stitch stage 14 s. It misses output setup at SS at `in_ready`,
+317.0 ps against +322.0 ps (known issue 2).

### Netlist drop

The drop (`doc/link_controller.rst`, "Netlist drop") adds a write stage on the
replay buffer's write path (137 registers in `clk_tx`) and the lock status
synchronizer (2 in `clk_core`). It keeps the released floorplan and is placed
anew. Four starts failed at routing or before it; the fifth
(`runs/link_drop/start/`, commit 7ad525c) holds global placement back from
the transmit FIFO's corner with a blockage that is removed after global
placement (`runs/link_drop/baseline/README.md`). On it the baseline, three
reruns for the noise band (`runs/link_drop/noise/`, table at 155966a) and
three runs of the release flow with `stitch --previous` were routed with 0
violations and signed off with the drop's own limits
(`runs/link_drop/release/`). The first release run (commit 6260955, tool of
3206fe0) missed functional and shift hold at an SRAM write-data pin behind a
scan-out hop's repair buffer, which the scan-out buffer mended; the second
(d26148c) missed shift hold at one scan-in port hop. The table below is the
release run at 3bbd7fb (`runs/link_drop/release/table_3bbd7fb.md`).

| Bar | Baseline | Release flow | Limit | Result |
|---|---|---|---|---|
| Every scannable register on a chain, lengths | | 11,011 of 11,011; 16 chains of 688 or 689 | every one, within one | met |
| Chains traced and shifted on the routed netlist | | `verify` 0 faults; shift bench 16 of 16 | every chain | met |
| Shift hold at FF, every scan hop (routed SPEF) | | +6.2 ps, 0 hops miss | at least 0 | met |
| Shift hold at FF (sign-off, every path) | -9.8 ps | +4.6 ps (+23.6 ps at SS) | at least 0 | met |
| Shift setup at SS (sign-off) | +1,765.4 ps | +1,769.5 ps | at least 0 | met |
| Routed scan wire | 21,616 um | 19,494 um (-9.8%) | below the baseline | met |
| Register setup, func, SS | +14.8 ps | +15.2 ps | -5.3 ps | met |
| Output setup, func, SS | -197.8 ps | -52.6 ps | -245.4 ps | met |
| Register hold, func, FF | +3.0 ps | +4.6 ps | +1.7 ps | met |
| Output hold, func, FF | +51.6 ps | +51.4 ps | +49.8 ps | met |
| Router violations, global-route overflow | 0, 0 | 0, 0 | 0, 0 | met |
| Cell area | 8,155.3 um2 | 8,001.6 um2 (-1.9%) | at most +2% | met |
| Equivalence with scan off, DRC deck, crossings, electrical | pass | pass | pass | met |
| Lockup latches drive only scan inputs | | 2 latches, `verify` and `lockup-bench` pass | pass | met |
| Clocks (slew at clock pins, TT) | fail, 8 pins (74.8 ps) | fail, 17 pins (77.8 ps) | pass | missed in both branches (known issue 1) |
| Stitch time | | 62 s stage, 22.0 s planning | under 10 minutes | met |
| Registers that changed | | 9,847 of 10,746 kept (3,949 chain, 5,898 position) after the reorder | reported | reported |

### Met beside the bars

| Item | Evidence |
|---|---|
| `make test` passes from a clean clone with an empty home folder | 1,360 s at commit 83764a8 on an idle machine, all 15 cores (later commits change run records and README only), with the smoke bench and `reset_copy` at full size on both versions in `make link-ci` (`runs/ci/README.md`, run 30); run 29 took 3,930 s at 3dc9db7 beside two full-size detailed routes (`CI_CORES=4` at nice 10) |
| Stitch pass under 10 minutes at full size | the release run's stitch stage took 50 s for 49,933 instances, load and legalization included; the reorder pass planned in 49 s |
| Full-size noise band | three baseline reruns with rotated chains and their own router seeds, signed off and tabulated by `make link-noise` (`runs/link/noise/README.md`, commit ebcffc5) |
| Cause of the reorder pass's scan wire found and fixed | `runs/link/reorder/scan_wire_cause.md`: the pass's own delay cells cost 3.4 um of detour per hop against 1.1 um for the flow's hold buffers; `--flow-hold-repair` leaves hops within one clock to the flow |
| Stage keys by content | `make stage-keys` prints the same keys in two checkouts at different paths (`tests/unit/test_stage_keys.py`) |
| User guide followed as a new user would | 38 commands on the reduced block from a clean checkout, 37 as the guide says, 1 stopped by the machine's memory guard (`runs/guide/README.md`, commit 038ff01) |
| RTL smoke bench at the design's clock periods | link controller `run.py --full` 34 of 34 and `--full --drop` 34 of 34 on the RTL of 1950b51 (commit 608e5ed), with `reset_copy`, which failed at full size on the RTL before 1950b51 in both versions, AES-GCM engine `run.py --full` 13 of 13 at 1,460 and 2,920 ps (commit fb13377), in Icarus (`tests/cases/link/README.md`, `doc/aes_gcm.rst`); sign-off's design and bench checks pass on both blocks at c14e4a7 |
| RTL faults of both test blocks mended | reset synchronizers that catch any pulse and assert on their own clock, a crossing reset in which the reading side leads, one configuration broadcast at a time, a restart hold-off against stale frames and ACKs, the packet's channel kept across a transmit reset, the COM interval compared with `>=`, the transmit channel enable taken once a frame, a copy begun before a restart of the replay state never taken back from the new count, and a committed copy of the AES key (`doc/link_controller.rst`, `doc/aes_gcm.rst`). Each fault has a bench test that failed on the RTL before its mend and passes after it, and each block has a unit bench of its crossing reset that fails on two independent synchronizers |
| Scan library, chain rules, islands, synchronizers, segment, transaction, replay | the unit tests named in `doc/design_review.rst` |
| Replay protocol model-checked before its RTL | `make model`, four runs, six broken variants caught (`doc/link_controller.rst`) |
| AES-GCM engine frozen before the tool ran | start, baseline and a noise band of three reruns, routed and signed off (`runs/aes_gcm/start/`, `runs/aes_gcm/noise/`), then the released tool untuned (`runs/aes_gcm/untuned/`) |
| Cause of the slew misses found, fix shown | repair at global routing before timing repair's clones (`runs/link/release/slew_cause.md`); with `flow/slew_repair.tcl` the AES-GCM engine's baseline, reruns and both release runs pass sign-off's electrical check |
| Stitch with `--previous` under 10 minutes at full size | 49 s for the drop's stage on the fifth start (50,162 instances), 13.2 s planning; the planner takes 167 s at 55,000 synthetic registers placed anew (`runs/link_drop/release/stitch_previous.md`, known issue 20) |
| Incremental stitch reviewed and tested | review rows P1 to P4 with their fixes and tests (`doc/design_review.rst`); 54 tests written from the specification by another author (`tests/unit/test_previous.py`), whose five expected failures are fixed and now pass; 7 tests of the port matching written from the specification before it was built (`tests/unit/test_previous_ports.py`), which failed on the code before it and pass on it |
| Left-hop check agrees with the flow | cause found (a fresh OpenROAD timed clock trunks with the platform's wire RC, not the flow's M5), the check and the pass now use the flow's (`runs/link/reorder/check_left.md`); 0 of 450 open on the AES-GCM engine at full size |
| Scan-out buffer specified, tested and shown at full size | 22 tests written from the specification by another author before the code (`tests/unit/test_scan_out_buffer.py`), 17 of which failed before it; on the drop the SRAM write-data path that missed hold by 17.6 ps met it at +4.0 ps with the buffer (`runs/link_drop/release/README.md`) |
| Cause of the drop's clock slew found | two SRAM clock pins that the flow's hook hangs on one register leaf (`runs/link_drop/baseline/clock_slew.md`); with one SRAM a leaf (8b95de8) the drop's clocks check passes in both branches at 686333c (`runs/link_drop/mended/README.md`) |
| Test blocks on the mended RTL built, banded and judged | every block built from nothing at 686333c (the link controller and the drop on their RTL before 1950b51), each with its own noise band of three reruns; the AES-GCM engine meets 39 of 39 judged rows, the link controller and the drop 38 of 39 against the old bands and their own alike, their electrical misses open below (`runs/aes_gcm/mended/`, `runs/link/mended/`, `runs/link_drop/mended/`) |
| Test blocks on the RTL of 1950b51 built, banded and judged | the link controller and the drop built again from synthesis at 1950b51, each with its own noise band of three reruns on this RTL; 38 of 39 judged rows each against the old bands and their own alike, the link controller's output hold at FF and the drop's electrical misses open below (`runs/link/copy_mend/`, `runs/link_drop/copy_mend/`) |
| Empty-cache `make -j2` | `make -j2 release-reduced` in a clean clone ran every stage (`runs/link/release/empty_cache_j2.md`) |

### Open

| Item | State |
|---|---|
| Link controller's electrical check | slew over 320 ps in both branches at 686333c: 2 pins at FF in the release flow (322.8 ps), 14 at SS in the baseline (332.6 ps), with the slew repair after timing repair; both branches pass at 1950b51, on a new placement, so the cause stays open (known issue 16) |
| Scan wire on the reduced block | 1,812 um against the baseline's 1,713 um (+5.8%, empty-cache build at d0c1d47, `runs/link/release/empty_cache_j2.md`); the bar is judged at full size (known issue 17) |
| AES-GCM engine, output setup at SS | missed at a functional port by 2.3, 6.4 and 5.0 ps in three runs with the tool before the mends, met by the untuned run; met on the mended RTL (+432.5 ps against +392.4 ps), whose baseline reads +406.8 ps, so the cause before the mends stays unknown (known issue 2) |
| Netlist drop | on the mended RTL at 686333c and at 1950b51 the clock slew passes in both branches with one SRAM a clock leaf, and the release flow misses the electrical check, at 686333c at one net of 88 loads driven by a placement buffer and at 1950b51 at a scan-enable net of 90 loads behind a chain of BUFx24, which its baseline passes both times (known issue 1) |
| Link controller's output hold at FF at 1950b51 | the release flow reads +45.2 ps against the baseline's +47.7 ps: beyond the band before the mends (limit +46.9 ps) and beyond its own band at 1950b51 (limit +45.3 ps, missed by 0.07 ps). At the worst port, `tx_lane_data[63]`, the slack falls by 3.4 ps from the baseline's, about 2 ps of it in an earlier `clk_tx` arrival at the 128 `tx_lane_data` registers in the tree built on the release flow's placement; not mended (`runs/link/copy_mend/README.md`) |
| `make -j2` from an empty cache | shown at the reduced size in a clean clone (`runs/link/release/empty_cache_j2.md`, 924 s, every stage ran); not rerun at full size |

## Known issues

Each item is open, with its reason. Run records are in `runs/`.

1. **The netlist drop missed sign-off's clock slew in both branches, and on the mended RTL misses slew at one net in its release flow.** Four starts
   failed (`runs/link_drop/baseline/README.md`). Sized by utilization, the
   drop's core moved every SRAM 0.49 um against the released grid and rows,
   and detailed routing found no path to two SRAMs' pins (DRT-0255). Wider
   row halos (5 um, with 14 and 12 um channels) made the tree stage's
   legalization after hold repair raise the placement's wire by 57% and 80%.
   On the released floorplan the transmit FIFO's corner, 75 to 81% full at
   placement in the released block and the drop alike, reached 93 to 98%
   after the stock chains' hold repair, and the baseline's global routing
   overflowed there (3,745) while a rerun routed. The fifth start holds
   global placement back from that corner with a blockage of 75% density,
   removed after global placement. On it the baseline, three reruns and three
   release runs routed with 0 violations (`runs/link_drop/release/README.md`,
   `runs/link_drop/noise/README.md`), but:
   - The first release run missed hold at FF by 17.6 ps on a functional path
     from the drop's write-stage register `write_data_q_reg[127]` to
     `wd_in[31]` of a replay SRAM. The register ended a chain, and the
     scan-out port's 100 um wire on its output net had been buffered by the
     flow's repair, whose first buffer also drove the SRAM path, so the flow's
     hold repair saw the path as met. With the scan-out buffer of the stitch
     the second run meets it at +4.0 ps, and the flow's hold cell is back on
     that register's output.
   - The second run missed shift hold at the hop from `scan_in[1]` to chain
     1's first register, about 115 um away: +18.9 ps in the tree stage, a
     delay cell added to reach twice `hold_ns`, -1.3 ps on the routed SPEF
     (-0.8 ps at sign-off). The link controller missed at the same port in
     its run at the same commit. Commit 3bbd7fb repairs port hops to four
     times `hold_ns`, or with the two largest delay cells where those reach
     `hold_ns` only, and the release run at 3bbd7fb meets shift hold at
     +4.6 ps at sign-off and +6.2 ps over every scan hop.
   - Both branches fail sign-off's clock slew at TT (74.8 ps at 8 pins in the
     baseline, 85.3 and 77.8 ps at 17 pins in the last two release runs,
     against 60 ps). The
     flow's hook after the tree hangs each SRAM clock pin on the nearest
     register leaf, and two SRAM pins of 25 fF each on one BUFx12 leaf push
     its far sinks over the limit; two of the three noise reruns put them on
     different leaves and pass (`runs/link_drop/baseline/clock_slew.md`).
     The rule of one SRAM a leaf is now in the shared post-tree hook
     (commit 8b95de8), and in the rebuild at 686333c the drop's clocks check
     passes in both branches (22 of 22 items). The flow times only the slow
     and fast corners against Liberty's 320 ps, so only sign-off sees the
     60 ps limit at TT.
   - The first release run failed slew at 14 pins at SS (scan-enable pins and
     two clones' inputs, 330 against 320 ps); the second passes. The baseline
     passes in both.
   - On the mended RTL at 686333c (`runs/link_drop/mended/README.md`) the
     clock slew passes in both branches, with the rule of one SRAM a clock
     leaf. The release flow fails the electrical check at 11 pins at SS (up
     to 336.1 ps against 320 ps) and 1 at TT, all NAND2 inputs on one net of
     88 loads that placement's repair buffered with a BUFx10
     (`place3983`); the slew repair after timing repair left it. The
     baseline passes. Its cause was not traced.
   - In the rebuild at 1950b51 (`runs/link_drop/copy_mend/README.md`) the
     release flow fails the electrical check again, on another net: 24 pins
     at SS and 33 at FF, up to 384.5 ps at FF, on a scan-enable net of 84
     scan-enable pins and 6 buffer inputs driven by the last of a chain of
     BUFx24 (`load_slew4831`). The slew repair after timing repair inserted
     15 buffers in 13 nets of that branch. The baseline passes. Why the routed
     slew is 12 to 20% over the limit where the estimate passed was not
     traced.
   - The drop's sign-off has limits of its own (`signoff/drop.toml`),
     because the released limits list the lock status as an unsynchronized
     crossing, which the drop synchronizes.
   `stitch --previous` takes the plain stitch on the drop, because the drop
   is placed anew and the kept chains cost 14.1% more; matched to the ports
   of the previous chains it keeps 6,799 kept registers on their chain, and
   9,847 of 10,746 still count as changed after the reorder (3,949 chain,
   5,898 position, in the release run at 3bbd7fb). Synthesis renames 126 of the 144 falling-edge capture
   registers of `u_deskew` in the drop, which the pass sees as dropped and
   new.
2. **The AES-GCM engine missed one functional row by 2.3 to 6.4 ps** before
   the RTL mends; on the mended RTL the row is met (+432.5 ps against
   +392.4 ps, `runs/aes_gcm/mended/`) on a new placement, so the cause below
   stays unknown. With the tool before the mends, output setup at SS at `in_ready` (from
   `u_ghash.busy_q_reg`) is +317.0 ps in the release run at 3bbd7fb, and
   +319.7 and +315.6 ps in two earlier runs, against a limit of +322.0 ps. That
   register's scan hop is 1.2 um long against the baseline's 3.7 um, and the
   untuned run with the same chain order met the row at +324.3 ps, so the
   cause is the routing of a functional path whose run-to-run variation the
   band of four baseline runs does not fully hold: timed again in both routed
   databases, about 11 of the 16.5 ps lie in three nets whose cells sit
   within 0.3 um of the baseline's, and 1.4 ps in the scan load. No tool
   change was made for it. In the third run the 21.5 ps below the baseline lie
   along the whole path in functional nets' routed loads, about 1 ps in the
   scan load, and all three release runs are 12 to 21 ps below the baseline,
   so a small systematic cost cannot be ruled out; its cause was not found
   (`runs/aes_gcm/final/README.md`). The untuned run
   of the released tool missed output hold at FF instead (+15.2 ps at
   `scan_out[1]` against the baseline's +38.9 ps), because it did not time
   the scan-out hop; the current tool times and repairs it (+34.5 ps). The
   engine's flow synthesis gives 33,524 cells where its specification
   estimated about 25,000, and its clock limit was found after placement,
   not after the tree (`runs/aes_gcm/clock_limit.md`). The AES-GCM
   baseline's chain file names the design `link_top`, because
   `flow/baseline_scan.py` defaults to it and the baseline's stage key would
   change with the fix; nothing reads that field.
3. **The check of the left hops passes hops short of the margin.** After
   the flow's repair it now fails only where a left hop misses hold, and
   lists hops that meet hold but fall short of the margin
   (`doc/specification.rst`, "Hops left to the flow"). The full-size drop's
   flow left one hop at 9.2 ps against a 10 ps margin, where the flow's own
   repair stopped at 4.66 ps elsewhere. The check and the pass now time on the
   flow's clock wire RC (M5), which removed the disagreement with the flow
   (`runs/link/reorder/check_left.md`); no full-size branch has run the check
   to the end, and the 4 ps routing margin of the specification was measured
   with the platform's clock RC.
4. **Port hops rest on a margin found from two hops.** No flow step after
   the reorder pass repairs a port hop, and the shift SDC times the scan
   ports from each clock's mean arrival, which moves after routing. Two
   scan-in hops of chain 1, about 115 um from their port, routed 21 and 28 ps
   below their tree-stage figures at d26148c; the margin is now four times
   `hold_ns` (40 ps), or the two largest delay cells where those reach
   `hold_ns` only, and the release runs met every port hop with it. On the
   AES-GCM engine the tree stage read a scan-in hop at -129.2 ps, which two
   delay cells cannot mend, so the pass listed it, yet it routed above zero
   (every scan hop +7.5 ps). What mended it after the pass was not traced,
   so the pass's port figures can be wrong in both directions. At SS the link controller's hop read -13.1 ps against
   -5.7 ps at FF, and the pass predicts the fast corner alone. The search
   does not weigh scan-out misses, and some port-hop rules are tested only on
   forced cases.
5. **The pass's own delay cells go to free sites with every other cell
   held.** With `--flow-hold-repair` only port hops and hops between clocks
   get them (19 at full size), but each costs about three times the routed
   detour of a flow hold buffer (`runs/link/reorder/scan_wire_cause.md`).
   Delay cells are sized from Liberty tables and not by the timer, the pass
   inside a flow session builds its library from the fast corner alone, and
   the search weighs only the eight nearest registers of each domain.
6. **The noise bands of the mended RTL are wider and rest on three reruns
   each.** Each block's band was built again at 686333c
   (`runs/aes_gcm/mended/band_686333c.md`,
   `runs/link/mended/band_686333c.md`,
   `runs/link_drop/mended/band_686333c.md`). The link controller's and the
   drop's are wider than their bands before the mends in every functional
   row (the link controller's output setup at SS 190.2 ps against 72.6 ps,
   the drop's register setup at SS 43.3 ps against 20.2 ps), so the limits
   derived from them are looser. Three reruns give a coarse estimate of the
   router's noise: in the link controller's output setup at SS one rerun
   alone widens the spread from 104.6 ps to 190.2 ps. The
   release flows meet the limits of the old bands too. The link
   controller's rerun 3 misses functional register hold at FF by 3.7 ps,
   which sets that row's limit at -4.7 ps; its cause was not traced.
   The bands of the link controller and the drop were built once more at
   1950b51 (`runs/link/copy_mend/band_1950b51.md`,
   `runs/link_drop/copy_mend/band_1950b51.md`). Their spreads differ from
   those of 686333c in both directions (the link controller's output setup
   at SS 71.7 ps against 190.2 ps, its output hold at FF 2.4 ps against
   2.8 ps; the drop's register setup at SS 24.6 ps against 43.3 ps, its
   register hold at FF 4.9 ps against 3.9 ps), which shows again how
   coarse three reruns are.
7. **Some of the tool's options are still awkward.** `shift-bench` and
   `lockup-bench` need `flow/simlib.py` beside the package unless
   `--cell-models` is given. `verify --timing` has no `--wire-rc`, so without
   SPEF files it estimates the clock wires with the platform's RC and not
   with the flow's M5 estimate that `reorder --wire-rc` takes. Its line for a
   design without a clock tree rests on the netlist alone. A buffer or
   inverter on the clock path of any chain cell counts as a tree, so a block
   whose clock ports are buffered before the tree gets no line, and a clock
   that the tree left unbuffered shows only in the JSON's `clock_tree`. The
   guide's routed examples were not rerun after these changes, and the
   options are covered by `tests/unit/test_cli_options.py`.
8. **The lockup bench drives random stimulus.** It never builds valid frames,
   2,402 of 19,727 compared signals were still unknown at the end of the
   release run, and its race-free timing rests on the 20 ps output delay of
   the cell models. It showed a planted connection at full size and on the
   reduced block, but a connection masked by unknown values or logic could go
   unseen.
9. **Planted faults: F3 left the table, F6 and F9 needed new checks.** F3 did
   not build. F6, a deleted bound in the shift SDC, was missed by sign-off's
   early run and is caught by `tests/link_dev/test_shift_bounds.py`. F9, a
   raised cap on the incremental stitch's gathering moves, was missed by the
   unit tests, whose cases never reach the cap, and is caught by
   `tests/unit/test_previous_gather.py`. F8, a doubled core aspect ratio of
   the AES-GCM engine, is caught by `tests/aes_dev`, a check of the engine's
   constraints and settings on a generic synthesis that judges which checks
   and bounds exist, not slack. F5 is equivalent; F4 is caught through a
   crash of the planner rather than its own check of the reason
   (`runs/ci/faults.md`).
10. **A start symbol inside a frame is lost with it.** The receiver drops a
    control beat that arrives inside a frame together with the frame, so a
    replay whose STP follows a cut frame's STP directly is not seen until the
    replay timer expires. The framer always ends a cut frame with an idle
    beat, and `run.py --full` passes 26 of 26. It does not touch the bars,
    because every bar compares the baseline and the release flow built from
    the same RTL.
11. **The link bench misses one planted RTL fault.** A reload without a queue
    flush is not caught by `tests/cases/link/tb/run.py --mutants`. It does
    not touch the bars for the same reason as item 10. `--mutants` was not
    run on the drop.
12. **One status bit of the released link controller has no synchronizer.**
    `u_deskew.locked_q` reaches `cfg_rdata` directly and is listed in
    sign-off's crossings as scheme "other". The netlist drop adds the
    synchronizer.
13. **Parts of the replay protocol are not modelled.** Beats, timer periods,
    the crossings and resets are left out, and the wide pipeline model runs
    without lane faults to stay under five minutes. The drop's write stage
    on the replay buffer is not modelled; its argument that a replay read
    never meets a delayed write is in `doc/link_controller.rst` and was
    checked only by the bench.
14. **The synchronizer search is generous.** The planner takes any input port
    as a possible asynchronous source, which costs only an ordering
    constraint, but a false run longer than a balanced chain would stop the
    stitch with exit status 3.
15. **The stock scan insertion needed run-time fixes** (a Liberty copy with
    `test_cell` groups, clock-gate test enables, tie cells and port buffers),
    listed in `runs/link/baseline/README.md`.
16. **Slew limits failed in the link controller's full-size branches.** The
    release 2.0 run (3bbd7fb) fails sign-off's electrical check at 102 pins
    at SS and 79 at TT (89 and 59 at d26148c), against 165 at SS in its
    baseline; release 1.0's run failed at 17. The pins lie at cells that
    timing repair cloned. Cause: the stock step repairs slew at global
    routing before timing repair, whose clones and buffers then load
    repaired nets (`runs/link/release/slew_cause.md`). The AES-GCM engine's
    and the drop's branch steps repair slew again after timing repair with a
    20% margin (`flow/slew_repair.tcl`), and their branches pass the
    electrical check with it. The link controller's branches kept the stock
    step so that their stage keys stayed those of release 1.0. Since the
    mended RTL rebuilds every stage, its full-size branches now repair slew
    again too (commit 1d513dc). On the mended RTL at 686333c both branches
    still fail: the release flow at 2 pins at FF (`clone6994/A` 322.8 ps,
    `clone6982/A` 320.2 ps), the baseline at 14 pins at SS (332.6 ps). The
    clones' inputs are over again, so the repair's 20% margin does not cover
    this block's last clones; the cause was not traced further. The rebuild
    at 1950b51 passes the check in both branches
    (`runs/link/copy_mend/README.md`), which shows nothing about the cause.
17. **The reduced block misses the scan-wire bar.** At commit ffde142 the
    stitch ordered the chains about 10% longer than the stock insertion
    there, because of its clock-net weight (1,791.5 against 1,782.3 um
    routed). An empty-cache build at d0c1d47 gave 1,812 against 1,713 um
    (+5.8%), with the tool changed since; that difference was not
    investigated. At full size the stitch's order is the shorter, on the link
    controller and, by 22%, on the AES-GCM engine.
18. **The shift SDC carries two test-condition constraints beyond the scan
    enable.** The resets are held inactive by case analysis, and the paths
    from other domains into the replay buffer's SRAM inputs are bounded by
    one shift period with no hold check (`doc/link_controller.rst`). The
    SRAM exception rests on the SRAMs holding no scan state.
19. **The branch steps differ from the block's own settings in five
    places**, for every branch alike: hold is repaired to a 10 ps margin, the
    legalizer may move a cell up to 2,000 by 400 um after hold repair, the
    hold repairs may use the delay cells HB1xp67 to HB4xp67 that the
    platform bars, the tree is built from BUFx12, and global routing runs at
    a layer adjustment of 16% where the platform stores 25% (`flow/branch.mk`,
    `flow/branch_repair.tcl`). The last came with the mended link
    controller, whose baseline stopped at global routing (GRT-0232) while
    timing repair churned on a daisy chain of scan-enable buffers that the
    flow's `repair_design` had built; the router itself named 16%. With the wide reach the legalization after hold
    repair moves cells up to 55 um, and raised the placement's wire by 20 to
    80% on the drop's starts (item 1).
20. **The incremental stitch keeps little once registers move.** On a
    synthetic drop of 50,000 registers with 1 um of jitter, every chain was
    reordered and 44,548 of 49,485 kept registers changed position; with
    5 um the plain stitch was taken. A plain stitch that the pass takes is
    now matched to the scan ports by its overlap with the old chains
    (`doc/specification.rst`, "Comparison with a plain stitch"). On the
    synthetic drop placed anew (`tests/planner_dev/run_previous_large.py
    --jitter-um 5`) that halved the kept registers on another chain (5,578
    to 3,116 of 11,000, 26,907 to 11,215 of 55,000) for 0.7% more cost, but
    the registers that changed at all fell by 3% only (10,231 to 9,884),
    because a register back on its old chain sits in the plain stitch's order
    and counts as changed position. The exchanges toward the plain stitch
    still aim at its own ports, not the matched ones. An unchanged design of
    3,000 registers reorders 2 of its 8 chains at the 5% margin, because the
    stitch's own order can be 10% worse than a fresh order. The margin bounds
    the stitch's weighted cost, so wire alone can exceed it by about 10 um
    for each hop between clock nets that the kept chains avoid. In a session
    stitch (`stitch_in_session`) the snapshot lacks the names that the
    pass's checks of other cells read, so a stray `ks_delay_` cell is found
    there only where it sits on a listed net.
21. **The nearest-neighbour grid degrades on collinear registers.** A plain
    stitch of 100 registers in one row took 100 s in the planner
    (`kupang_scan/geometry.py`); blocks placed by the flow have not shown it.
22. **CI takes twenty minutes.** Run 24 took 1,203 s on an idle machine,
    runs 22 and 23 about the same beside the end of the release runs, and
    runs beside full-size detailed routes took up to 4,324 s (run 27, three blocks routing at a load of 13 to 18). The planted
    faults are the longest part, because each fault that the unit tests
    catch late reruns most of them (`runs/ci/README.md`). The reduced
    AES-GCM engine, about 20,000 cells, is not in CI. Its start alone took 3
    minutes 20 seconds, and its branches were not run, so what it would add
    to CI was not measured; the full-size branches took about 40 to 60
    minutes each on a shared machine, against the reduced link controller's
    10 minutes in CI.
23. **The row capacity check is a count, not a placement.** A register that
    the flow placed in a 2 um strip of rows between two SRAM halos stopped
    the stitch on the drop's third start, because the check borrowed room
    only from segments above and below. It now borrows from segments within
    the legalizer's reach of 500 sites too (commit 0841961,
    `tests/unit/test_capacity.py`), and the same stitch runs through in 40 s
    by hand. The check still counts free sites without placing cells, so a
    legalization that it passes can still fail.
24. **The scan-out buffer stays where the stitch put it.** When the reorder
    pass gives a chain a new last register, the buffer's input moves to that
    register's net and the buffer is not moved, so the new register's
    functional net runs to it (0.6 to 5.4 um on the link controller at
    d26148c, and 29 um on one chain, where a delay cell drives it). The
    reorder pass adds no buffer where a chain had none. If the flow's repair
    buffers a last register's net ahead of the scan-out buffer with a fanout
    above one, the reorder pass no longer finds the buffer in the port's run
    and joins a new last register to the port's net directly, which was
    reasoned from the code and not run. The plain stitch refuses a database
    with an earlier lockup latch but not one with an earlier scan-out buffer
    or delay cell, because its snapshot lists sequential cells alone. The
    buffer is placed beside the register as a lockup latch is, without
    regard to macros and their halos, and left to the legalizer.
25. **Sign-off's function checks do not cover every bench test.** Sign-off's
    bench check runs at most 12 runs from `design.json`, so the link
    controller's eight tests of the mended faults (`cfg_broadcast`,
    `replay_restart`, `align_lower`, `channel_enable`, `reset_pulses`,
    `reset_edges`, `reset_packet`, `reset_double`) stand in
    `[[extra_bench]]`, which that check does not run. They pass in
    sign-off's Verilator build at full size (seed 1; the first seven at
    99e51b1, `reset_double`, `reset_tx` and `reset_rx` again at c14e4a7), and
    in Icarus through `run.py`. Sign-off's `reset_edges` checks the ports
    alone, because its bench may not reach
    inside the design; `run.py` also checks the replay state and the drain
    (`tests/cases/link/tb/link_probes.svh`). `reset_copy` finds the start of
    a copy through those probes, so sign-off's list does not hold it. It
    runs at full size only: in a run of 40 rounds at the reduced size no
    round reached its case, because a frame there has at most two beats and
    its copy ended before the receive reset reached the replay state. CI
    runs it at full size on both versions. The AES-GCM engine's bench passes
    sign-off's design and bench checks (commit c14e4a7) once `run.py --full`
    has written the vectors that it reads, so on a clean checkout that check
    fails until the runner has run. The release bars do not include these
    checks.
26. **The reset mends rest partly on reasoning.** Simulation has no
    metastability, so the bench shows case by case that no output or
    watched state changes between edges, not that a metastable sample is
    harmless. The crossing reset's wait for a stale acknowledge is reasoned:
    the unit benches pass without it. A port pulse that lands while the
    leading side withdraws its request can let the following side run a few
    cycles before the new request; what it writes is cleared, but the link
    controller's `tx_ready` can be high then. The writing side of a FIFO can
    compute a wrong free count from the reader's cleared pointer for a few
    cycles, and what it writes then is cleared before it is read. Beats
    transferred in the two or three `clk_core` edges after a reset port falls
    are lost. After `rst_core_n` the transmit side can still send frames
    already in its FIFO until its own reset arrives. A core reset during a
    broadcast changes the shadow under the load, so a domain can run a mixed
    configuration until the broadcast that follows the reset, and the
    qualified waiver of the shadow holds outside core resets only. The
    broadcast after a domain's reset needs the core to see that reset
    through its synchronizer, which a domain clock much faster than
    `clk_core` could hide. The restart hold-off is sound for lanes that
    deliver within 256 beats with `clk_rx` at most twice as fast as `clk_tx`;
    the replay timeout's reset value (512) is below the least value that
    keeps the link making progress at that bound. In the AES-GCM engine the
    key side can report a key as taken for one edge before the hand-over
    reset reaches it. `run.py --mutants --drop` does not plant the
    replay faults, because the drop's copy of `link_replay.sv` replaces the
    planted file. A review found three faults in the first form of these
    mends, which are mended (`doc/design_review.rst`, V1 to V3); the
    soundness of the mended crossing reset is argued and simulated at clock
    ratios from 1:8 to 8:1, not proved. The AES-GCM engine's key port keeps
    the old committed key for a few cycles after a key reset, until the
    hand-over reset reaches it, and longer if `key_rst_n` is held past the
    hand-over's release; it is never offered. The link bench's clock drift
    can make `clk_rx` briefly slower than `clk_tx` at 2.7 and 2.8 ns, against
    the specification's rule. A copy that a restart of the replay state
    interrupts still runs to its end and writes the rest of its frame into
    the slot it began in; that this never harms the new count is reasoned
    (no new frame starts while a copy runs, and a slot is written whole
    before it is sent), and `reset_copy` checks it only in the rounds it
    runs. `reset_copy` offers packets of one frame only, not of up to three
    frames: a core reset drops the rest of a longer packet, and the bench's
    receive check cannot tell a packet whose frames never end from a fault.
27. **The AES-GCM engine's own clock is not met at SS on the mended RTL.** In
    the run at 686333c the baseline reads -66.6 ps of register setup at SS
    and the release flow -74.7 ps, both on the path from the input port
    `in_valid` through a chain of 14 OR gates to `counter_q_reg[30]`
    (`runs/aes_gcm/mended/README.md`). The bar is judged against the
    baseline and is met. The engine's three noise reruns at 686333c read
    -76.7, -76.2 and -74.6 ps on the same row, so the miss is the RTL's and
    its placement's, not the scan insertion's. The run at 3975e53, before the V2 mend, read
    +13.3 ps on its baseline. Whether the mend or the new placement moved the
    path was not traced, and the test block was not changed for it.
28. **A stage that fails under `make -k` runs its later ORFS steps on old
    files.** The make flags reach the ORFS make of a branch stage, so when
    the detailed route of the link controller's noise rerun 2 was killed at
    1950b51, ORFS went on to fill cells in the `5_2_route.odb` left in the
    folder by the run at 686333c, and copied that to `5_route.odb`. The fill
    step stopped at a pin that the new SDC names and the old database lacks,
    the stage returned an error and wrote no stamp, so nothing was judged on
    it. The ORFS make returns the failed step's status, so such a stage
    fails even where its later steps pass on old files; until it runs again
    its folder holds files of two keys, which nothing but the stamps tells
    apart.
