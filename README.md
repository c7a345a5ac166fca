# kupang-scan

kupang-scan stitches scan chains into a placed ASAP7 block of up to 55,000
cells and revisits them once the clock tree exists. A Python planner makes
every decision, and a Tcl layer inside OpenROAD reads the database, hands the
planner a snapshot, applies its edits as one transaction and legalizes them.

After placement, `kupang-scan stitch` swaps the registers for their scan twins,
gives the clock gates test control, partitions and orders the chains across
clocks and edges, inserts lockup latches where a chain crosses either, and
balances the lengths. After clock-tree synthesis, `kupang-scan reorder` times
the shift hops with propagated clocks, reorders inside the balance and puts
delay cells on scan-only branches, or leaves the hops within one clock to the
flow's own hold repair (`--flow-hold-repair`). Both write the edited database,
a SCANDEF, a chain file for pattern generation and a replayable change list.
`kupang-scan verify`, `shift-bench`, `lockup-bench` and `scan-wire` judge a
stitched block, however it was stitched.

The user guide, `doc/user_guide.rst`, takes you through both passes on the
reduced link controller: every command with its options and outputs, how to
read the report and the checks, and what to do about each error. The
commands, formats and rules are in `doc/specification.rst`. The test block is
described in `doc/link_controller.rst`, and the reviews of the plan in
`doc/design_review.rst`.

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
| `make BLOCK=NAME TARGET` | the same targets on another test block, whose file `tests/cases/*/NAME.block.mk` names its sources, settings and build folder (`build/NAME/`); `link_drop` is the link controller after the netlist drop |

Results go to `build/`, which may be a link to a cache folder. The records of
the runs that decided something are in `runs/`. A full-size branch takes two
to three hours, most of it in detailed routing, which needs about 17 GB, so
run at most two branches at once on a 48 GB machine (`make -j2`, with
`BRANCH_CORES_full=6`).

## Release 1.0

Release 1.0 is the whole job on the full-size link controller: `stitch`
after placement and `reorder --flow-hold-repair` after the clock tree, with
`verify`, `verify --timing`, `shift-bench`, `lockup-bench` and `scan-wire` to
judge the result, and `make release-full` to build every figure below from
committed files. The package version is 1.0.0.

It leaves release two open: the AES-GCM engine and the incremental stitch
from a previous SCANDEF (`stitch --previous`), which answers that it is not
built yet.

## Status

The full-size figures come from one run of `make release-full` from a clean
checkout of commit 9b979b9, the release commit (`runs/link/release/`). The
start database and both branches were taken from the cache, where checkouts
with the same stage keys had built them, and the release checkout ran the
checks, the sign-off of both branches and the table. Limits are the baseline's
figure in this run less the spread of the noise band (commit ebcffc5, on a
start database that matches this one instance by instance, with the same
branch steps).

### Bars of the release flow at full size

| Bar | Baseline | Release flow | Limit | Result |
|---|---|---|---|---|
| Every scannable register on a chain | | 10,872 of 10,872, 34 left off with reasons (18 without a scan twin, 16 dont-touch) | every one | met |
| Chain lengths within one flop | | 16 chains of 679 or 680 | within one | met |
| Chains traced on the routed netlist | | `verify`: 0 faults, 12 of 12 checks (synchronizer runs whole, the segment in order) | 0 faults | met |
| Known pattern shifted through the routed netlist | | shift bench in Icarus: 16 of 16 chains | every chain | met |
| Shift hold at FF (sign-off) | -7.3 ps | +3.5 ps | at least 0 | met |
| Shift hold at FF, every scan hop with the routed SPEF | | `verify --timing`: +3.5 ps, 0 hops miss | at least 0 | met |
| Shift setup at SS (sign-off) | +1,799.7 ps | +1,788.6 ps | at least 0 | met |
| Routed scan wire, lockup latches included | 21,696.1 um | 19,485.5 um (-10.2%) | below the baseline | met |
| Register setup, func, SS | -13.9 ps | -7.8 ps | -27.9 ps | met |
| Output setup, func, SS | -125.6 ps | -44.3 ps | -198.2 ps | met |
| Register hold, func, FF | -2.1 ps | +5.4 ps | -6.5 ps | met |
| Router violations (DRC count), global-route overflow | 0, 0 | 0, 0 | 0, 0 | met |
| Cell area, read as growth | 8,112.6 um2 | 7,940.2 um2 (-2.1%) | at most +2% | met |
| Logic with scan off equal to the unstitched netlist | pass | pass (sign-off `equiv`) | pass | met |
| Lockup latches drive only scan inputs | | `verify` pass and `lockup-bench` 0 mismatches, 2 latches | pass | met |
| DRC deck, clocks, crossings, grid, placement, routing | pass (clocks fail) | pass | pass | met |
| Electrical (slew) | fail, 165 pins at SS | fail, 17 pins at SS, 33 at FF | pass | missed (known issue 16) |

### Met beside the bars

| Item | Evidence |
|---|---|
| `make test` passes from a clean clone with an empty home folder, within 20 minutes | commit 9b979b9, 1,074 s at `CI_CORES=6` with a full-size route on the machine, and commit da71e91, 741 s on all 15 cores of an idle machine: unit and developer tests, `make link-ci` with the reorder pass, planted faults F2, F4, F6 and F7 caught (`runs/ci/README.md`, runs 10 and 11) |
| Stitch pass under 10 minutes at full size | the release run's stitch stage took 50 s for 49,933 instances, load and legalization included; the reorder pass planned in 49 s |
| Full-size noise band | three baseline reruns with rotated chains and their own router seeds, signed off and tabulated by `make link-noise` (`runs/link/noise/README.md`, commit ebcffc5) |
| Cause of the reorder pass's scan wire found and fixed | `runs/link/reorder/scan_wire_cause.md`: the pass's own delay cells cost 3.4 um of detour per hop against 1.1 um for the flow's hold buffers; `--flow-hold-repair` leaves hops within one clock to the flow |
| Stage keys by content | `make stage-keys` prints the same keys in two checkouts at different paths (`tests/unit/test_stage_keys.py`) |
| User guide followed as a new user would | 38 commands on the reduced block from a clean checkout, 37 as the guide says, 1 stopped by the machine's memory guard (`runs/guide/README.md`, commit 038ff01) |
| RTL smoke bench at the design's clock periods | `run.py --full` passes 17 of 17 in Icarus (commit 68087e0) |
| Scan library, chain rules, islands, synchronizers, segment, transaction, replay | the unit tests named in `doc/design_review.rst` |
| Replay protocol model-checked before its RTL | `make model`, four runs, six broken variants caught (`doc/link_controller.rst`) |

### Open

| Item | State |
|---|---|
| Sign-off's electrical check | slew over 320 ps at cloned cells, in the baseline and the release flow alike (known issue 16) |
| Scan wire on the reduced block | 1,791.5 um against the baseline's 1,782.3 um (+0.5%, commit ffde142); the bar is judged at full size (known issue 17) |
| Release 2: AES-GCM engine | reference model landed and checked against the published AES and GCM vectors (`tests/unit/test_aes_gcm_model.py`); RTL, specification, bench, constraints and flow settings not complete; no flow run (known issue 2) |
| Release 2: netlist drop and `stitch --previous` | the incremental stitch's rule is specified (`doc/specification.rst`, "Incremental stitch"); the drop's flow settings (`BLOCK=link_drop`) landed; the pass, its tests and review, and every full-size run of the drop are open (known issue 1) |
| Release 2: `make -j2` from an empty cache | the start's ORFS make now gets `-j1` (commit 598d578); no empty-cache build has been run since |

## Known issues

Each item is open, with its reason. Run records are in `runs/`.

1. **`stitch --previous` is not released.** Its rules are in the
   specification, including the rule for a drop that is placed anew (each
   chain keeps its previous order while that costs at most 5% more estimated
   wire than a fresh order) and a new domain segment where moves within a
   domain cannot restore balance. The netlist drop's start, baseline, noise
   band and release flow have not run.
2. **The AES-GCM test block is not complete.** Its Python reference model
   passes the published vectors. Its RTL, specification and bench are being
   written, and its constraints, scan configuration and sign-off
   configuration are not written, so `make BLOCK=aes_gcm` cannot run yet. No
   start, baseline, noise band or release run exists.
3. **The check of the hops left to the flow disagrees with the flow on
   the reduced block.** Before leaving a hop to the flow, the pass now times
   it in the flow's own SDC and repairs it itself where the flow would not
   time it or would see better slack (`doc/design_review.rst`, F1 and F2).
   `reorder --check-left` and `flow/reorder_post_repair.tcl` time the left
   hops after the flow's repair (F3). On the reduced block's tree-stage
   database 6 of 16 left hops read 7.6 to 9.8 ps in a fresh session where
   the flow's own log reports 10.07 ps as its worst, and the cause is not
   found, so the check is not yet called by any flow target.
4. **The scan-out hop is timed and repaired but not yet through a flow**
   (F4, commit 623df17): the search does not weigh scan-out misses, and some
   port-hop rules are tested only on forced cases.
5. **The pass's own delay cells go to free sites with every other cell
   held.** With `--flow-hold-repair` only port hops and hops between clocks
   get them (19 at full size), but each costs about three times the routed
   detour of a flow hold buffer (`runs/link/reorder/scan_wire_cause.md`).
   Without the option the pass costs scan wire (25,465 um at f36701f). Delay
   cells are sized from Liberty tables and not by the timer, the pass inside a
   flow session builds its library from the fast corner alone, and the search
   weighs only the eight nearest registers of each domain.
6. **The hook's report fix reruns the release flow.** The hook now prints
   the pass's report a line at a time (commit 12f0e4d), which changes the
   tree stage's key, so the link controller's release branch must be rebuilt
   before its figures can be quoted again at a later commit.
7. **Some of the tool's options are awkward** (found by following the user
   guide): `replay` needs Liberty for both corners although the specification
   names only `--odb`, `--changes` and `--out`; `stitch` and `reorder` require
   `--sdc-func` and never read it; the help shows required inputs as optional;
   `library --lib` takes several files after one option where `verify` takes
   one per `--lib`; the passes need the parent of `--out` to exist while the
   checks make it; the reorder report always prints "Registers left off (0)";
   `shift-bench` and `lockup-bench` need `flow/simlib.py` beside the package;
   `verify --timing` before the tree reports hundreds of misses without saying
   that the result means nothing there (`runs/guide/README.md`).
8. **The lockup bench drives random stimulus.** It never builds valid frames,
   2,402 of 19,727 compared signals were still unknown at the end of the
   release run, and its race-free timing rests on the 20 ps output delay of
   the cell models. It showed a planted connection at full size and on the
   reduced block, but a connection masked by unknown values or logic could go
   unseen.
9. **Planted faults: F3 left the table and F6 needed a new check.** F3 did
   not build (its SDC no longer read), and earlier CI runs wrongly counted it
   as caught. F6, a deleted bound in the shift SDC, was missed by sign-off's
   early run and is now caught by `tests/link_dev/test_shift_bounds.py`; F5
   is equivalent; F4 is caught through a crash of the planner rather than its
   own check of the reason (`runs/ci/faults.md`).
10. **A start symbol inside a frame is lost with it.** The receiver drops a
    control beat that arrives inside a frame together with the frame, as its
    rules say, so a replay whose STP follows a cut frame's STP directly is not
    seen until the replay timer expires. The framer always ends a cut frame
    with an idle beat, and with the bench's loopback fixed `run.py --full`
    passes 17 of 17 (Icarus, commit 68087e0). The receiver is unchanged and
    Verilator was not run. It does not touch the bars, because every bar
    compares the baseline and the release flow built from the same RTL and
    judges the scan path, and equivalence is proved against the unstitched
    netlist of that RTL.
11. **The bench misses one planted RTL fault.** A reload without a queue
    flush is not caught by `tests/cases/link/tb/run.py --mutants`, which
    therefore fails. It does not touch the bars for the same reason as item
    10: the RTL bench judges the test block's function, not the scan
    insertion.
12. **One status bit has no synchronizer.** `u_deskew.locked_q` reaches
    `cfg_rdata` directly and is listed in sign-off's crossings as scheme
    "other".
13. **Parts of the replay protocol are not modelled.** Beats, timer periods,
    the crossings and resets are left out, and the wide pipeline model runs
    without lane faults to stay under five minutes.
14. **The synchronizer search is generous.** The planner takes any input port
    as a possible asynchronous source, which costs only an ordering
    constraint, but a false run longer than a balanced chain would stop the
    stitch with exit status 3.
15. **The stock scan insertion needed run-time fixes** (a Liberty copy with
    `test_cell` groups, clock-gate test enables, tie cells and port buffers),
    listed in `runs/link/baseline/README.md`.
16. **Slew limits fail in every full-size branch.** Sign-off finds 165 pins
    (baseline) and 17 (release flow) over 320 ps at SS, at cells that timing
    repair cloned, and the baseline's clock slew reaches 67 ps at four
    registers against 60 (release run). Cause, read from the reports: the
    stock step repairs slew at global routing before timing repair, whose
    clones and buffers then load repaired nets, with nothing after it
    (`runs/link/release/slew_cause.md`). The drop's and the AES-GCM block's
    branch steps repair slew again after timing repair with a 20% margin
    (`flow/slew_repair.tcl`); no branch with that step has been routed yet.
17. **The reduced block misses the scan-wire bar by 0.5%.** There the stitch
    orders the chains about 10% longer than the stock insertion (1,953.8 um
    at placement against about 1,767 um), because of its clock-net weight, and
    the fewer repaired hops do not make up for it (1,791.5 against 1,782.3 um
    routed, commit ffde142). At full size the stitch's order is the shorter.
18. **The shift SDC carries two test-condition constraints beyond the scan
    enable.** The resets are held inactive by case analysis, and the paths
    from other domains into the replay buffer's SRAM inputs are bounded by
    one shift period with no hold check (`doc/link_controller.rst`). The
    SRAM exception rests on the SRAMs holding no scan state. No write inhibit
    in test mode backs it in the RTL.
19. **The branch steps differ from the block's own settings in four
    places**, for every branch alike: hold is repaired to a 10 ps margin, the
    legalizer may move a cell four times as far as its default after hold
    repair, the hold repairs may use the delay cells HB1xp67 to HB4xp67 that
    the platform bars, and the tree is built from BUFx12
    (`flow/branch.mk`, `flow/branch_repair.tcl`).
20. **The release run reused cached stages.** The start database, the
    baseline and the release flow's branch were built by two other checkouts
    whose stage keys match the release commit's, and the release checkout ran
    the rest. Rerun 3 of the noise band lost its router log to an aborted
    second make, and the band takes its router figures from sign-off
    (`runs/link/noise/README.md`).
21. **CI's time depends on the machine.** Run 10 took 1,074 s at six cores
    beside a full-size route. `make test` takes every core unless `CI_CORES`
    is given, the reduced block has about 4,900 cells where about 3,000 were
    planned, and its routing can end in a stubborn-tiles pass at the power via
    stacks, which cell padding made rarer but did not remove
    (`runs/ci/README.md`, run 9).
