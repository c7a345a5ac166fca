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
| `make test` passes from a clean clone with an empty home folder | commit 46d4c37, 1,796 s with a full-size route on the machine: unit and developer tests, `make link-ci` with the reorder pass, planted faults 3 of 3 caught (`runs/ci/README.md`, runs 5 to 8) |
| Reduced link controller stitched, reordered, routed, traced and shifted | `make link-ci` at 46d4c37: 1,028 of 1,062 registers on 4 chains of 257; verify, `verify --timing` and the shift bench pass on the routed reorder branch |
| Stitch pass under 10 minutes at full size | 48 s for 49,933 instances, load and legalization included (`runs/link/candidate/README.md`, commit ba3f985); the reorder pass takes 18 s to plan (95737b6) |
| Full-size chains balanced, traced and shifted | routed: 16 chains of 679 or 680, all 10,872 scannable registers, 34 left off with reasons (18 without a scan twin, 16 dont-touch), 51 synchronizer runs kept whole, the 41-register segment in order, 2 lockup latches; verify 0 faults and shift bench 16 of 16 chains on the routed netlist of the candidate (ba3f985) and of the reorder branch (95737b6, `runs/link/reorder/README.md`) |
| Full-size functional mode no worse than the baseline beyond rerun noise (reorder branch) | 95737b6: register setup -4.6 ps, output setup -14.0 ps, functional hold at FF +4.0 ps, against limits of -27.9, -198.2 and -6.6 ps from the noise band; 0 router violations, no overflow, cell area -3.2% (`runs/link/noise/README.md`) |
| Zero shift hold at full size (reorder branch) | f36701f: sign-off's shift hold at FF passes (worst +7.3 ps) and `verify --timing` with the routed SPEF finds no miss on any scan hop (worst +4.6 ps, port hops included); its one sign-off slack miss is functional register setup, -5.5 ps, within the noise band (`runs/link/reorder/README.md`). The candidate misses at 4 port hops, the baseline and its reruns at 1 to 4 |
| Full-size noise band | three baseline reruns with rotated chains and their own router seeds, signed off and tabulated by `make link-noise` (`runs/link/noise/README.md`, commit ebcffc5) |
| Full-size scan wire below the baseline's (stitch only) | the candidate's 20,007 um against 21,696 um routed, same start (`kupang-scan scan-wire`, run 4); the reorder branch is above it (Open) |
| Full-size equivalence with scan off | sign-off `equiv` passes on the baseline, the candidate and the reorder branch |
| Full-size routing and DRC deck | 0 router violations and no global-route overflow in all three branches; sign-off `routing`, `placement`, `grid`, `macros`, `crossings` and `structure` pass, and `drc` passes on the 45 of 225 windows that it draws |
| Full-size baseline built and signed off | OpenROAD's own DFT on the same start through the same branch steps, routed with 0 violations (`runs/link/baseline/README.md`, run 4) |
| Reduced block after reorder: shift timing | commit 95737b6: `verify --timing` with the routed SPEF finds 0 faults, and sign-off timing passes all eight checks, slack 39 of 39 items (`runs/link/reorder/README.md`) |
| RTL smoke bench at the design's clock periods | `run.py --full` passes 17 of 17 in Icarus (commit 68087e0) |
| Scan library, chain rules, islands, synchronizers, segment, transaction, replay | the unit tests named in `doc/design_review.rst` |
| Replay protocol model-checked before its RTL | `make model`, four runs, six broken variants caught (`doc/link_controller.rst`) |

### Open

| Item | State |
|---|---|
| Full-size scan wire below the baseline's with the reorder pass | not met: 24,311 um at 95737b6 and 25,465 um at f36701f, against 21,696 um, from the pass's delay cells and moves; placing delay cells beside the capturing register made it worse. Known issue 18 |
| Functional hold of the stitch-only candidate | -10.0 ps at a scan-in port hop, 3.4 ps beyond the noise band |
| Release 2 (AES-GCM engine, netlist drop with `stitch --previous`) | not started |

## Known issues

Each item is open, with its reason. Run records are in `runs/`.

1. **Rerun 3 of the full-size noise band lost its router log.** A second
   make of the band restarted its detailed-route stage for a few seconds after
   the first had finished it. The routed database was kept and its stamp set
   again by hand, and the band takes router violations and routed wire from
   sign-off for every run (`runs/link/noise/README.md`). The band varies the
   chain order and the router seed, not the instance order.
2. **`stitch --previous` is not built.** The command answers that it is not
   built yet. Its rules are in the specification, including a new domain
   segment where moves within a domain cannot restore balance.
3. **The AES-GCM test block is not started.**
4. **Shift hold misses at the scan-in ports.** Each scan port is timed
   against every clock's mean register arrival, because a chain may start on
   any of them, and no repair of the flow sees those hops. The reorder pass
   now times and repairs them: the reduced block meets shift hold at sign-off
   (95737b6), but at full size the hop from `scan_in[7]`, repaired to the
   10 ps margin at placement, routed at -2.7 ps. Port hops are now repaired
   to twice the margin (f36701f), and that full-size branch meets shift hold
   at sign-off (worst +7.3 ps at FF). The stitch
   alone leaves the port hops to the flow and misses at 4 of them (-17.9 ps),
   which also costs it functional hold beyond the noise band.
5. **Reorder leaves hops without room to the flow.** At full size 22 of
   10,858 hops found no free site for a delay cell within 10 um (in the receive
   FIFO's register array) and are left to the flow's hold repair. Delay cells
   are sized from Liberty tables and not by the timer, the SPEF route of the
   pass is untested, and the pass inside a flow session builds its library
   from the fast corner alone. The search weighs only the eight nearest
   registers of each domain, so it can miss a cheaper swap further away.
6. **CI takes 28 to 30 minutes**, against an aim of 20, with full-size runs
   on the machine. Detailed routing of the reduced block is most of it, and
   the reduced block has about 4,900 cells where about 3,000 were planned.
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
16. **The full-size candidate and reorder runs come from other checkouts.**
    The stage keys hash paths (known issue 7), so the candidate of run 4 and
    the reorder branch at 95737b6 were built in a second checkout and the
    reorder branch at f36701f in a third, each with its own start database
    rebuilt from the same sources. The start databases of the first two were
    compared instance by instance and match.
17. **Slew limits fail in every full-size branch.** Sign-off finds 165
    (baseline), 28 (candidate) and 3 (reorder, 95737b6) pins over 320 ps, at
    cells that timing repair cloned, and the baseline's clock slew reaches
    67 ps at four registers against 60.
18. **The reorder pass costs scan wire.** At 95737b6 the full-size reorder
    branch routed 24,311 um of scan wire against the baseline's 21,696 um and
    the stitch-only candidate's 20,007 um. Its moves added about 915 um of
    order to save 173 delay cells, and its 1,755 delay cells, placed beside
    their launching registers, cost about 1.9 um each, far more than the
    flow's hold buffers beside the capturing pin. On the reduced block the
    reorder branch is 1.2% above a baseline on the same start, because the
    stitch's clock-net weight lengthens the order there (1,927.9 um against
    1,766.6 um at placement). Commit f36701f places delay cells beside the
    capturing register and charges a move 2 um per delay cell, and its
    full-size branch routed 25,465 um, more and not less: the wire on the
    functional nets grew, and the cause of the flow's cheaper hold buffers is
    not found (`runs/link/reorder/README.md`).
19. **Some rules of the port-hop repair are tested only on forced cases.** A
    new first register on the other edge (which the search never produces,
    because moves stay in one domain) is tested on an edited clock edge, and
    the hop to a scan-out port is not timed by the pass.
