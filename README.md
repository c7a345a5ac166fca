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
delay cells on scan-only branches. Both write the edited database, a SCANDEF,
a chain file for pattern generation and a replayable change list.
`kupang-scan verify`, `shift-bench` and `scan-wire` judge a stitched block,
however it was stitched.

The commands, formats and rules are in `doc/specification.rst`. The test
block is described in `doc/link_controller.rst`, and the review of the plan
in `doc/design_review.rst`.

## Install and test

You need the machine's OpenROAD, Yosys, Icarus Verilog, ORFS (at
`$FLOW_HOME`) and Python 3.11 or newer with pytest. The package itself uses
the standard library alone.

```
python3 -m pip install .        # optional: puts kupang-scan on PATH
make test                       # what CI runs
```

`make test` runs the unit and developer tests, then `make link-ci` (the
reduced link controller from RTL through stitch, clock tree with the reorder
pass, routing, `verify`, `verify --timing` and the shift bench, plus the RTL
smoke bench), then the planted faults of `tests/faults/table.toml`. Each part runs even when an earlier one
fails, and the last lines name what failed.

## Full-size runs

Full-size runs are make targets outside CI. Each stage is keyed on the
content of its inputs, so a stopped run resumes at the stage it lost.

| Target | Builds |
|---|---|
| `make link-full` | the start database, the baseline (OpenROAD's own DFT), the candidate (kupang-scan stitch), their checks and sign-off |
| `make reorder-full` | the candidate with `kupang-scan reorder` after the tree |
| `make link-noise` | the noise band: baseline reruns with neutral changes and their own router seeds |
| `make model` | the Murphi models of the link controller's replay rules (needs Debian's `rumur`) |

Results go to `build/`, which may be a link to a cache folder. The records of
the runs that decided something are in `runs/`. A full-size branch takes about
three hours, most of it in detailed routing, which needs about 17 GB, so run
at most two branches at once on a 48 GB machine (`make -j2`, with
`BRANCH_CORES_full=5`).

## Status

Figures name the commit and run that made them. The full-size records are
in `runs/link/`, the CI record in `runs/ci/README.md`.

### Met

| Item | Evidence |
|---|---|
| `make test` passes from a clean clone with an empty home folder | commit 3d28a18, 27 min: 508 unit and developer tests, `make link-ci`, planted faults 3 of 3 caught; again at 46f3470 in 35 min under load (`runs/ci/README.md`, runs 3 and 4) |
| Reduced link controller stitched, routed, traced and shifted | `make link-ci` at 3d28a18: 1,028 of 1,062 registers on 4 chains of 257, verify 0 faults, shift bench 4 of 4 chains on the routed netlist |
| Stitch pass under 10 minutes at full size | 48 s for 49,933 instances, load and legalization included (`runs/link/candidate/README.md`, commit ba3f985) |
| Full-size chains balanced, traced and shifted | commit ba3f985, routed: 16 chains of 679 or 680, all 10,872 scannable registers, 34 left off with reasons (18 without a scan twin, 16 dont-touch), 51 synchronizer runs kept whole, the 41-register segment in order, 2 lockup latches; verify 0 faults and shift bench 16 of 16 chains on the routed netlist (at 3d28a18) |
| Full-size scan wire below the baseline's | 20,007 um against 21,696 um routed, same start (`kupang-scan scan-wire`, run 4) |
| Full-size equivalence with scan off | sign-off `equiv` passes on both routed branches |
| Full-size cell area within 2% | 7,915.9 um2 against the baseline's 8,112.6 um2 (-2.4%) |
| Full-size routing | 0 router violations and no global-route overflow in both branches; sign-off `routing`, `placement`, `grid`, `macros`, `crossings` and `structure` pass in both |
| Full-size DRC deck | sign-off `drc` passes in both branches on the 45 of 225 windows that it draws (19,665 and 17,446 markers in rules that stock blocks also break, which it does not judge) |
| Full-size baseline built and signed off | OpenROAD's own DFT on the same start through the same branch steps, routed with 0 violations (`runs/link/baseline/README.md`, run 4) |
| Reduced block after reorder: no shift hold miss on a scan hop | commit 6f4d7f1, `make reorder-reduced`: `verify --timing` with the routed SPEF finds 0 faults, and sign-off timing (at 49c6b47 with the current shift SDC) passes all 39 slack items |
| Scan library, chain rules, islands, synchronizers, segment, transaction, replay | the unit tests named in `doc/design_review.rst` |
| Replay protocol model-checked before its RTL | `make model`, four runs, six broken variants caught (`doc/link_controller.rst`) |

### Open

| Item | State |
|---|---|
| Zero shift hold at full size | not met in either branch: the candidate misses at 4 hops from scan-in ports (worst -17.9 ps at FF) and at none between registers; the baseline at 3 port hops and 1 register hop (-7.3 ps). Known issue 4 |
| Functional timing no worse than the baseline beyond noise | undecided: the candidate's worst register setup is -19.5 ps against -13.9 ps (output setup -70 ps against -126 ps), and no full-size noise band has been measured |
| Reorder branch at full size | routed (commit 6df3c32, second checkout) and shifts 16 of 16 chains, but verify fails on a lockup latch that the flow resized, and its scan wire (33,061 um) is above the baseline's (known issue 18) |
| Noise band at full size | not run; one rerun was started |
| Release 2 (AES-GCM engine, netlist drop with `stitch --previous`) | not started |

## Known issues

Each item is open, with its reason. Run records are in `runs/`.

1. **Noise band at full size not run.** `make link-noise` runs three baseline
   reruns with rotated chains and their own router seeds and tabulates the
   spread. One full-size branch takes about three hours and 17 GB in detailed
   routing, so no more than two fit at once, and the reruns did not fit in the
   time after the baseline. The functional bar therefore has no measured
   noise band at full size. On the reduced block the band was measured once,
   at the earlier 20 ps hold margin (`runs/link/noise/README.md`), and the
   instance order is not varied.
2. **`stitch --previous` is not built.** The command answers that it is not
   built yet. Its rules are in the specification, including a new domain
   segment where moves within a domain cannot restore balance.
3. **The AES-GCM test block is not started.**
4. **Shift hold misses at the scan-in ports.** Each scan port is timed
   against every clock, because a chain may start on any of them. A hop from
   a scan-in port into a register behind a clock gate then launches at one
   clock's mean register arrival and captures up to 40 ps later, and neither
   the stitch nor the flow's repair closes it. The full-size candidate misses
   at 4 such hops (worst -17.9 ps at FF), the baseline at 3. Timing each port
   against its own chain's clock, or delay cells on port hops in the reorder
   pass, would remove them.
5. **Reorder leaves hops without room to the flow.** At full size 94 of
   10,858 hops found no free site for a delay cell within 10 um and are left
   to the flow's hold repair (run 4). Delay cells are sized from Liberty tables
   and not by the timer, the SPEF route of the pass is untested, and the pass
   inside a flow session builds its library from the fast corner alone. The
   reorder pass has not yet run on the clock-net-weighted stitch.
6. **CI takes about 27 minutes**, against an aim of 20. Detailed routing of
   the reduced block is most of it, and the reduced block has about 4,900
   cells where about 3,000 were planned.
7. **Stage keys hash the inputs' absolute paths.** `link_hash` feeds
   `sha256sum` the paths as make sees them, so a checkout in another folder
   computes other keys and rebuilds every stage, although the content is the
   same. A later session that lays the checkout at the same path reuses the
   cache.
8. **A start symbol inside a frame is lost with it.** The receiver drops a
   control beat that arrives inside a frame together with the frame, as its
   rules say, so a replay whose STP follows a cut frame's STP directly is not
   seen until the replay timer expires. The framer always ends a cut frame
   with an idle beat, and the bench's loopback used to delete that beat, which
   made `replay-7` fail at the design's periods. With the loopback fixed,
   `run.py --full` passes 17 of 17 (seeds 1 and 3 of `replay-7` too, Icarus,
   commit 68087e0). The receiver itself is unchanged, because an RTL
   change would restart every full-size run, and Verilator was not run.
9. **One status bit has no synchronizer.** `u_deskew.locked_q` reaches
   `cfg_rdata` directly and is listed in sign-off's crossings as scheme
   "other".
10. **The bench misses one planted RTL fault.** A reload without a queue
    flush is not caught by `tests/cases/link/tb/run.py --mutants`, which
    therefore fails.
11. **Parts of the replay protocol are not modelled.** Beats, timer periods,
    the crossings and resets are left out, and the wide pipeline model runs
    without lane faults to stay under five minutes.
12. **The synchronizer search is generous.** The planner takes any input port
    as a possible asynchronous source, which costs only an ordering
    constraint, but a false run longer than a balanced chain would stop the
    stitch with exit status 3.
13. **The stock scan insertion needed run-time fixes** (a Liberty copy with
    `test_cell` groups, clock-gate test enables, tie cells and port buffers),
    listed in `runs/link/baseline/README.md`.
14. **The shift SDC carries two test-condition constraints beyond the scan
    enable.** The resets are held inactive by case analysis, and the paths
    from other domains into the replay buffer's SRAM inputs are bounded by
    one shift period with no hold check (`doc/link_controller.rst`). The
    SRAM exception rests on the SRAMs holding no scan state. No write inhibit
    in test mode backs it in the RTL.
15. **The branch steps differ from the block's own settings in four
    places**, for every branch alike: hold is repaired to a 10 ps margin, the
    legalizer may move a cell four times as far as its default after hold
    repair, the hold repairs may use the delay cells HB1xp67 to HB4xp67 that
    the platform bars, and the tree is built from BUFx12
    (`flow/branch.mk`, `flow/branch_repair.tcl`).
16. **The full-size candidate and reorder runs come from a second checkout.**
    The first candidate of run 4 (stitch by distance alone) was stopped in
    detailed routing to make room for the stitch with the clock-net weight,
    which was rebuilt in another folder with its own start database from the
    same sources (known issue 7). The reorder branch there uses the stitch by
    distance alone.
17. **Slew limits fail in both full-size branches.** Sign-off finds 165
    (baseline) and 28 (candidate) pins over 320 ps, at cells that timing
    repair cloned, and the baseline's clock slew reaches 67 ps at four
    registers against 60.
18. **Verify does not follow a resized lockup latch, and reorder costs scan
    wire.** On the full-size reorder branch the flow's repair resized a
    lockup latch from DLLx1 to DLLx2, and verify stopped tracing there (73
    faults), although the netlist is connected and the shift bench passes 16
    of 16 chains. The reorder's 3,461 delay cells put its routed scan wire at
    33,061 um, above the baseline's 21,696 um (`runs/link/README.md`).

