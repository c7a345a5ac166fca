# CI run

CI runs `make test` through `.ci/run`. It has three parts: the unit and
developer tests, `make link-ci` and the planted faults. `make link-ci` takes the
reduced link controller from RTL through the stitch and, in the tree stage,
the reorder pass to a routed block, traces its chains with `kupang-scan
verify`, times its shift hops with `verify --timing`, shifts patterns through
the routed netlist with the shift bench, and runs the RTL smoke bench. Runs 1
to 4 built the candidate without the reorder pass.

Since run 9 the parts run side by side. The flow starts with the candidate's
stitch. The planted faults read that stitch and run `tests/unit` in copies of
the tree whose `build` link reaches the same scratch folder, so they start
once both the stitch and `tests/unit` are done. The developer tests and the
rest of the flow run beside them. Each output line starts with its part's
name, every part runs even when another fails, and the last lines give each
part's time and name every part that failed.

You reproduce a run with a fresh clone and an empty home folder:

```
git clone /work/main /tmp/ci-clone
cd /tmp/ci-clone
HOME=$(mktemp -d) CI=true CI_CORES=6 bash .ci/run
```

`build/` is then made as a plain folder, and every stage runs from the RTL.
`make test` takes every core of the machine (`nproc`) unless you give
`CI_CORES`, and the flow gets two cores fewer, one each for the unit tests and
the planted faults. Give `CI_CORES=6` on a machine that full-size runs share.
Runs 1 to 8 ran the parts one after another with six cores for the flow.

## Run 30 (commit 83764a8)

Every core (15) in a clean clone with an empty home folder, on an otherwise
idle machine. The RTL smoke bench ran 33 of 33 at the reduced size with
`reset_copy` not run there, and `reset_copy` at full size on the released
RTL (73.0 s) and on the drop (60.6 s), both passing. The planted faults:
6 caught, 0 missed, 0 did not build.

| Part | Time | Result |
|---|---|---|
| unit and developer tests | 644 s | passed |
| `make link-ci` | 697 s | passed |
| planted faults | 992 s | passed |
| `make test` | 1,360 s | passed |

## Run 29 (commit 3dc9db7)

`CI_CORES=4` at nice 10 in a clean clone with an empty home folder, beside
two full-size detailed routes of the link controller and the drop (load
average 17.6 to 21.2). The reduced block's detailed route was held by a
run-time memory guard outside the repository for about seven minutes
before the guard was changed to leave reduced-size routes alone. The RTL
smoke bench ran 33 of 33 at the reduced size with `reset_copy` not run
there, and `reset_copy` at full size on the released RTL (101.5 s) and on
the drop (107.2 s), both passing.

| Part | Time | Result |
|---|---|---|
| unit and developer tests | 1,851 s | passed |
| `make link-ci` | 3,928 s | passed |
| planted faults | 2,378 s | passed |
| `make test` | 3,930 s | passed |

## Run 28 (commit c14e4a7)

`CI_CORES=8` beside full-size runs of the test blocks (load average 10 at
the start, 13 at the end), with the review's mends of the reset scheme.
Later commits change documents and run records only.

| Part | Time | Result |
|---|---|---|
| unit and developer tests | 1,231 s | passed |
| `make link-ci` | 1,328 s | passed |
| planted faults | 2,037 s | passed |
| `make test` | 2,777 s | passed |

## Run 27 (commit c39032b)

`CI_CORES=6` beside full-size routes of all three test blocks (load average
18 at the start, 13 at the end), after the mended RTL and the fixes of run
26. Commits up to c14e4a7 change the RTL and benches again (the review's
mends) and were run as run 28.

| Part | Time | Result |
|---|---|---|
| unit and developer tests | 1,848 s | passed |
| `make link-ci` | 3,101 s | passed |
| planted faults | 3,458 s | passed |
| `make test` | 4,324 s | passed |

## Run 26 (commit df77599)

`CI_CORES=6` beside full-size runs (load average 15 to 23). It failed: the
AES-GCM constraint check (`tests/aes_dev/test_constraints.py`) found two
exception pairs that its table of specified exceptions lacked, the bounds
of the new crossing reset's request and acknowledge. The planted faults
failed on the same check before any fault. The table gained both pairs
(commit a9dcaa6). `make link-ci`, with the mended RTL's smoke bench, passed
in 2,173 s.

## Run 25 (commit 1d513dc)

`CI_CORES=8` at the start of a session on a new machine (load average 1 at
the start, 21 at the end, as full-size runs began), on the RTL before the
mends: unit and developer tests 1,297 s, `make link-ci` 1,438 s, planted
faults 1,770 s, all passed, `make test` 2,569 s.

## Run 24 (commit f5513ee)

The same command without `CI_CORES` on an idle machine (load average 0.1 at
the start, 1.0 at the end), at a commit whose code and tests are those of
80380bb.

| Part | Time | Result |
|---|---|---|
| unit and developer tests | 575 s | passed |
| `make link-ci` | 474 s | passed |
| planted faults | 848 s | passed, F2, F4, F6, F7, F8 and F9 caught |
| `make test` | 1,203 s | passed |

## Run 23 (commit 80380bb)

The same command without `CI_CORES` at the release's last code commit, whose
code is that of 3bbd7fb and whose tests judge port hops against the new
margin. The release's full-size branches were in their last stages and
sign-off at the start (load average 10, and 1 at the end).

| Part | Time | Result |
|---|---|---|
| unit and developer tests | 536 s | passed |
| `make link-ci` | 505 s | passed |
| planted faults | 792 s | passed, F2, F4, F6, F7, F8 and F9 caught |
| `make test` | 1,135 s | passed |

## Run 22 (commit 3bbd7fb)

The same command beside the release's full-size routes (load average 13 to
16). It failed: `tests/unit/test_scan_out_hop.py` took a scan-out hop at
30 ps as met, which is below the new port margin of 40 ps, so the pass gave
it delay cells; the planted faults then failed on the same test in their
clean copy. `make link-ci` passed in 501 s. Commit 80380bb moved that test and
`tests/unit/test_flow_hold_repair.py` to the port margin.

## Run 21 (commit 816d3b0)

The same command without `CI_CORES`, with the scan-out buffer in the stitch,
beside three full-size release flows (the link controller's baseline and
release branch, and the AES-GCM engine's release branch), whose detailed
routes overlapped the planted faults (load average 6 at the start, 28 at the
end). Commits after it change the version and documents only.

| Part | Time | Result |
|---|---|---|
| unit and developer tests | 697 s | passed |
| `make link-ci` | 582 s | passed |
| planted faults | 1,396 s | passed, F2, F4, F6, F7, F8 and F9 caught |
| `make test` | 1,782 s | passed |

## Run 20 (commit 0aa7f2c)

The same command without `CI_CORES` at the session's last code commit but
records, with two of the drop's full-size detailed routes on the machine
(load average 3 at the start, 17 at the end).

| Part | Time | Result |
|---|---|---|
| unit and developer tests | 692 s | passed |
| `make link-ci` | 690 s | passed |
| planted faults | 996 s | passed, F2, F4, F6, F7, F8 and F9 caught |
| `make test` | 1,464 s | passed |

## Run 19 (commit 3206fe0)

The same command without `CI_CORES`, after the fix of run 18, with three of
the drop's full-size detailed routes and its release branch on the machine
(load average 17 to 28 throughout).

| Part | Time | Result |
|---|---|---|
| unit and developer tests | 1,061 s | passed |
| `make link-ci` | 971 s | passed |
| planted faults | 1,657 s | passed, F2, F4, F6, F7, F8 and F9 caught |
| `make test` | 2,234 s | passed |

The total is nearly twice that of runs 16 and 17 because of the load. The
suites grew by about 40 s (the port matching, the option fixes and the
incremental stitch's five former expected failures), and the planted faults,
which rerun `tests/unit` up to the catching test for F2, F4 and F9, grew with
them. CI's time on an idle machine at this commit was not measured.

## Run 18 (commit b412cbb)

The same command without `CI_CORES`, after the port matching of
`stitch --previous`, the fixes of its five expected failures and the option
fixes, with the drop's five full-size branches in their tree and
global-route stages on the machine (load average 17 to 23).

| Part | Time | Result |
|---|---|---|
| unit and developer tests | 953 s | passed |
| `make link-ci` | 914 s | passed |
| planted faults | 180 s | failed before any fault was planted |
| `make test` | about 1,140 s | failed |

The planted faults first run each check on a clean copy of the tree, whose
`build` is a link to the checkout's. There
`tests/unit/test_cli_options.py::test_reorder_hands_its_wire_rc_to_the_pass`
failed, because the arguments file names the wire RC file by its resolved
path and the test compared it with the path through the link:

```
[faults]     FAILED tests/unit/test_cli_options.py::test_reorder_hands_its_wire_rc_to_the_pass - AssertionError: ['set ks::arg(wire_rc) /tmp/ci-18/build/unit/test_cli_options/test_reorder_hands_its_wire_rc_to_the_pass/wire_rc.tcl']
[faults] plant: 'python3 -m pytest -q -x -p no:cacheprovider tests/unit' fails on a clean copy, so it can catch nothing
```

The test and one other of the same kind, which failed the same way in a
checkout whose `build` is a link, now compare the resolved path (commit
3206fe0).

## Run 17 (commit 566dd5d)

The same command, after the row capacity check learned the legalizer's reach
(commit 0841961), with the drop's release branch in its tree stage on the
machine (load average 3 at the end).

| Part | Time | Result |
|---|---|---|
| unit and developer tests | 566 s | passed |
| `make link-ci` | 506 s | passed |
| planted faults | 802 s | passed, F2, F4, F6, F7, F8 and F9 caught |
| `make test` | 1,154 s | passed |

## Run 16 (commit 617e50a)

The same command without `CI_CORES`, after the fix of run 15, with one
full-size branch in its tree stage on the machine (load average 2 at the end).

| Part | Time | Result |
|---|---|---|
| unit and developer tests | 542 s | passed |
| `make link-ci` | 491 s | passed |
| planted faults | 798 s | passed, F2, F4, F6, F7, F8 and F9 caught |
| `make test` | 1,131 s | passed |

The planted faults start once `tests/unit` is done, so they set the total.
Their time grew from 488 s in run 14 with F8, F9 and the longer unit suite.

## Run 15 (commit dd944e3)

The same command without `CI_CORES`, at commit dd944e3, after the left-hop check
stopped failing hops short of the margin, with three full-size branches on
the machine (load average 9 to 11 at the end). It added `tests/aes_dev` to the
developer tests and planted faults F8 and F9.

| Part | Time | Result |
|---|---|---|
| unit and developer tests | 610 s | failed |
| `make link-ci` | 585 s | passed |
| planted faults | 940 s | passed, F2, F4, F6, F7, F8 and F9 caught |
| `make test` | 1,280 s | failed |

The one failure was `tests/reorder_dev/test_flow_view.py`, which still
expected the old reason ("below the margin") for a left hop at -37.9 ps. It
now expects "a hold violation" (commit c7cb249). The planted faults took
longest, because each fault that `tests/unit` catches reruns the suite up to
its first failure beside the flow.

## Run 14 (commit 662f3c6)

The same command without `CI_CORES` on an idle machine, after the AES-GCM
RTL, the netlist drop's parameter and the reorder pass's flow-view and
scan-out checks landed.

| Part | Time | Result |
|---|---|---|
| unit and developer tests | 409 s | passed |
| `make link-ci` | 455 s | passed |
| planted faults | 488 s | passed |
| `make test` | 702 s | passed |

## Runs 12 and 13 (commits b7fbe56 and ca26534)

The same command without `CI_CORES`, on a machine with no full-size run (load
average under 0.5 at the start), so `make test` took all 15 cores. Run 12
covers the flow's block files and the `-j1` change, run 13 also
`stitch --previous`.

| Part | Run 12 | Run 13 |
|---|---|---|
| unit and developer tests | 364 s, passed | 407 s, passed |
| `make link-ci` | 450 s, passed | 486 s, passed |
| planted faults | 413 s, passed | 441 s, passed |
| `make test` | 607 s, passed | 674 s, passed |

## Run 11 (commit da71e91)

The same command without `CI_CORES`, on an otherwise idle machine (load
average 0.5 at the start), so `make test` took all 15 cores and gave the flow
13. Commits after 9b979b9 change only documents and run records.

| Part | Time | Result |
|---|---|---|
| unit and developer tests | 457 s | passed |
| `make link-ci` | 556 s | passed |
| planted faults | 499 s | F2, F4, F6 and F7 caught, F5 not run |
| `make test` | 741 s | passed |

## Run 10 (commit 9b979b9)

The release commit was run from a fresh clone with an empty home folder and
`CI_CORES=6`, while a full-size baseline routed on six more cores and the
release run's checks and sign-off ran beside it (load average 7 to 11):

```
git clone /work/main /tmp/ci-s7b && cd /tmp/ci-s7b
HOME=$(mktemp -d) CI=true CI_CORES=6 bash .ci/run
```

| Part | Time | Result |
|---|---|---|
| unit and developer tests | 571 s | passed |
| `make link-ci` (4 flow cores) | 1,072 s | passed: verify 0 faults, `verify --timing` worst shift hold +9.7 ps, shift bench 4 of 4, smoke bench, shift SDC bounds 5 of 5 |
| planted faults | 684 s | F2, F4, F6 and F7 caught, F5 equivalent and not run |
| `make test` | 1,074 s | passed |

The reduced reorder branch took 750 s to route with no stubborn-tiles pass
(stages: place 30 s, tree 59 s, global route 38 s, final 39 s). CI met its
20-minute aim in this run. The planted faults printed:

```
[faults] fault F6: tests/cases/link/sdc/shift.sdc (delete) -> # set_max_delay -ignore_clock_latency ...
[faults]   caught by 'python3 -m pytest -q -x -p no:cacheprovider tests/link_dev/test_shift_bounds.py' (exit 1, 4 s)
[faults] fault F7: tests/cases/link/sdc/shift.sdc (delete) -> # set_timing_derate -early 0.90 -cell_delay ...
[faults]   caught by 'signoff run signoff/link.toml --early ... --out build/faults/early' (exit 1, 20 s)
[faults] faults: 4 caught, 0 missed, 0 did not build
```

## Run 9 (commit a2a8eaf)

This run puts the parts of `make test` side by side and pads the reduced
block's cells, to bring CI nearer its aim of 20 minutes. Every figure below
was taken while other work loaded the machine (load averages from `uptime`
are given), so the times are long against runs 1 to 8.

### Cause of the long routing tail

Detailed routing is most of `make link-ci`, and in most runs of the reduced
block it ended in a stubborn-tiles pass on its last few violations. The log
of the reorder branch that `/work/main` held before this run (3 threads, an
earlier tree) shows it:

```
[INFO DRT-0195] Start 3rd guides tiles iteration.
[INFO DRT-0199]   Number of violations = 5.
Viol/Layer          M2     M3
Metal Spacing        2      2
eolKeepOut           0      1
[INFO DRT-0195] Start 5th stubborn tiles iteration.
[INFO DRT-0267] cpu time = 00:16:14, elapsed time = 00:05:27, memory = 5262.12 (MB), peak = 5872.20 (MB)
```

That branch's global route was routed again with a violation report after
every iteration (`detailed_route -drc_report_iter_step 1`). It gave the same
counts, and its report after the fourth iteration names the
five violations:

```
violation type: Metal Spacing  srcs: net:net410 net:VSS  bbox = (18.5070, 43.7570) - (18.5220, 43.7710) on Layer M3
violation type: Metal Spacing  srcs: net:net397 net:VSS  bbox = (23.9400, 23.2370) - (23.9580, 23.2510) on Layer M3
violation type: Metal Spacing  srcs: net:clknet_0__4275_ net:VSS  bbox = (12.9910, 42.6690) - (13.0190, 42.6960) on Layer M2
violation type: Metal Spacing  srcs: net:clknet_0__4275_ net:VSS  bbox = (12.9960, 42.6690) - (13.1190, 42.6960) on Layer M2
violation type: Lef58EolKeepOut  srcs: net:net410 net:VSS  bbox = (18.5070, 43.7570) - (18.5070, 43.7710) on Layer M3
```

Each lies on a power via stack. The platform's grid joins the M2 rails to the
M5 straps (pitch 5.4 um) with a VIA23, VIA34 and VIA45 stack at every
crossing, and each stack has an M3 pad (0.09 by 0.034 um). The VSS pads at
x = 13.1, 18.5 and 23.9 um, for example the pad at (18.507 43.723) to
(18.597 43.757), are the ones named above. Net `net410` is a scan-enable net
that repair buffered: `load_slew412` (BUFx24) drives the SE pins of 32
SDFHx1 registers of `u_tx.u_request_sync`, `u_tx.ack_*` and `u_ack` placed
around the strap at x = 18.5 um. Net `net397` is another scan-enable net, over
the replay and framer registers, and `clknet_0__4275_` is the root of one
clock gate's tree (`clkbuf_0__4275_` to four BUFx12). Their wires reach pins
under a strap, where every rail carries such a pad, and the guide-tile passes
found no legal track. The stubborn pass then routes nine versions of a
widened box around each group of violations, which took 5 min 27 s of the
15 min 29 s and raised the memory from 2.2 to 5.9 GB. Three of the four
unpadded routings below ended with such a pass:

| Branch | Tree | Threads | Violations after passes 0, 1, 2, 3 | Stubborn pass | Detailed route |
|---|---|---|---|---|---|
| reorder | earlier (log above) | 3 | 1,384, 125, 54, 5 | 5 min 27 s, 5.9 GB | 929 s |
| reorder | later (rerun in `/work/main` during this run) | 4 | 1,359, 128, 49, 4 | 10 min 28 s, 4.0 GB | 1,878 s |
| baseline | same stage keys as d79f4eb | 4 | 1,531, 117, 61, 6 | 12 min 55 s, 5.3 GB | 2,107 s |
| reorder | d79f4eb (before) | 6 | 1,344, 111, 66, 0 | none | 826 s |

The baseline's last five were of the same kind: M3 against VSS at
x = 13.1 and 45.6 um, and the root net `clknet_0__4259_` against VDD on M2.

### Fix

`tests/cases/link/orfs/config_reduced.mk` now pads every cell by two sites in
global placement and one in detailed placement (`CELL_PAD_IN_SITES_*`),
which leaves room for pin access between neighbours. The reduced block has
45% core utilization, so the room is there. The padding was tried on d79f4eb
from make's command line, and the after run below has it in the file:

| Branch | Threads | Violations after passes 0, 1, 2, 3 | Stubborn pass | Detailed route |
|---|---|---|---|---|
| reorder | 3 | 1,330, 87, 48, 0 | none | 1,670 s (load 25 to 30) |
| baseline | 6 | 1,333, 134, 21, 1 | 4 min 21 s, 4.5 GB | 967 s |
| reorder in `make test` | 4 | 1,330, 87, 48, 0 | none | 1,281 s |

Padding left fewer violations after the optimization passes on both branches
(48 against 66 and 21 against 61), but it does not remove the cause. The baseline still kept one
violation for a stubborn pass, although a shorter one. The reorder branch of
this tree finished after its third pass both with and without padding, so
this run shows no time gained by padding on the branch that CI routes. Each
configuration was routed once.

### Parallel parts and cores

`make test` now runs the parts as described at the top. `CI_CORES` comes from
`nproc`, the flow gets two fewer, and the stitch runs first as
`make link-ci-stitch`. At `CI_CORES=6` the flow has four cores where it had
six, so `make link-ci` alone is slower inside `make test`, but the unit tests
(368, 19, 18, 97 and 45 passed) and the planted faults no longer add to it.

### Times

| Figure | Before (d79f4eb, no padding) | After (a2a8eaf) |
|---|---|---|
| `make test`, `CI_CORES=6` | not run (run 8: 1,796 s, parts in turn) | 1,759 s |
| unit and developer tests | run 8: 438 s | 1,028 s, beside the flow |
| `make link-ci` | 1,216 s alone, six cores | 1,757 s, four cores |
| planted faults | run 8: 502 s | 1,192 s, beside the flow |
| synthesis | 17 s | 19 s |
| floorplan | 38 s | 44 s |
| placement (start database) | 66 s | 95 s |
| stitch | 11 s | 14 s |
| repair and detailed placement | 37 s | 48 s |
| clock tree, reorder and timing repair | 63 s | 83 s |
| global route and repair | 70 s | 68 s |
| detailed route | 845 s | 1,300 s |
| final report | 37 s | 45 s |
| load average at start and end | 8.8, 21.5 | 23.3, 20.3 |

The before figure of `make link-ci` was taken in a clone of the tree with
`make link-ci CI_CORES=6`, and the after figures from a fresh clone with an
empty home folder through `.ci/run` with `CI_CORES=6`. A whole `make test`
was not run before the change.

Every part passed in the after run. Verify and `verify --timing` found 0
faults on the routed reorder branch (worst shift hold +10.5 ps at the fast
corner), the shift bench passed 4 of 4 chains, the smoke bench 17 of 17, and
the planted faults were caught 3 of 3 (F2 in 287 s, F3 in 20 s, F4 in
166 s). The flow is now the critical path. The three parts took 3,977 s
between them, and side by side `make test` ended 2 s after the flow:

```
test: unit passed in 1028 s
test: link-ci passed in 1757 s
test: faults passed in 1192 s
ci: make test passed in 1759 s
```

### Not done

CI did not reach 20 minutes on this machine. Detailed routing took 0.5 to
0.6 s of CPU for each cell of the block (41 to 50 CPU minutes at about 4,900
cells, stubborn pass left out) in every run above, so at four to six cores
it stays near ten minutes even without a stubborn pass. The reduced block has
about 4,900 cells where about 3,000 were planned, and its parameters were not
changed here. The ordered segment of `scan_reduced.toml` rests on them
(`CHANNELS`), and the planted faults read the same block. No run was made
on an idle machine with all its cores, and padding was not tried on the
full-size blocks.

## Run 8 (commit 46d4c37)

The last code of the session (the noise band's script and its test), from a
clean clone in `/tmp/ci-s6d` with an empty home folder, beside one full-size
detailed route: `make test` passed in 1,796 s (unit and developer tests 438
s, `make link-ci` 855 s, planted faults 502 s, 3 of 3 caught).

## Run 7 (commit 4d8bdcb)

After the reorder pass's delay cells moved beside the capturing register and
port hops got twice the margin, from a clean clone in `/tmp/ci-s6c` with an
empty home folder, beside one full-size detailed route: `make test` passed in
1,705 s (unit and developer tests 430 s, `make link-ci` 789 s, planted faults
486 s, 3 of 3 caught).

## Run 6 (commit 95737b6)

The same check after the change to delay-cell placement, from a clean clone
in `/tmp/ci-s6b` with an empty home folder, beside two full-size detailed
routes: `make test` passed in 1,768 s (unit and developer tests 352 s, `make
link-ci` 992 s with 737 s of detailed routing, planted faults 423 s, 3 of 3
caught).

## Run 5 (commit 8d8e9de)

The first run with the reorder pass in `make link-ci`, from a clean clone in
`/tmp/ci-s6` with an empty home folder, beside two full-size detailed routes.
`make test` passed in 1,470 s: unit and developer tests 393 s (349, 19, 18, 97
and 45 passed), `make link-ci` 711 s, planted faults 365 s (3 of 3 caught).

```
kupang-scan: retimed 1030 hops: worst shift hold 0.0086 ns, 1 below the margin
link-ci: stitch, reorder, routing, verify, shift timing, shift bench and smoke bench passed
stitch 0 s
place 21 s
cts 41 s
grt 55 s
route 471 s
final 24 s
```

The reorder branch takes the candidate's stitch (hence 0 s). Verify and
`verify --timing` found 0 faults, and the shift bench passed 4 of 4 chains.

## Run 4 (commit 46f3470)

The same check on the tree that adds only records and a probe script to run
3's: `make test` passed in 2,080 s (unit and developer tests 501 s, `make
link-ci` 1,044 s, planted faults 534 s, 3 of 3 caught), with two full-size
branches and a sign-off run on the machine.

## Run 3 (commit 3d28a18)

A clean clone in `/tmp/ci-d` with an empty home folder, while two full-size
branches were in detailed routing on five cores each.

| Part | Time | Result |
|---|---|---|
| unit and developer tests | 369 s | 508 passed (343 unit, 19, 18, 97 and 31 in the developer folders) |
| `make link-ci` | 850 s | passed |
| planted faults | 401 s | 3 of 3 caught |
| total | 27 min 0 s | passed |

| `make link-ci` stage | Time |
|---|---|
| synthesis | 11 s |
| floorplan | 27 s |
| placement (start database) | 49 s |
| stitch | 8 s |
| repair and detailed placement | 25 s |
| clock tree and timing repair | 22 s |
| global route and repair | 51 s |
| detailed route | 624 s |
| final report | 27 s |

The stitch put 1,028 of 1,062 registers on four chains of 257 with two lockup
latches, and the flow's hold repair added 79 cells after the tree and 3 after
global routing. Verify passed every check on the routed netlist, the shift
bench passed 4 of 4 chains and the smoke bench 17 of 17:

```
checks: ports pass, trace pass, drivers pass, scandef pass, coverage pass, scan_enable pass, balance pass, lockups pass, hops pass, synchronizers pass, segment pass, sdc_shift pass
0 faults
shift-bench: PASS: 4 passed, 0 failed
faults: 3 passed, 0 failed
```

Two runs before it failed, and their fixes are in this commit. At 6df3c32,
verify's SDC check could not read the shift SDC's new SRAM exception (a
`foreach` loop and a `direction` filter), and at 5e6536b the planted-fault
part stopped because sign-off's early run on the clean copy found that the
receive SRAMs' exception matched no path.

## Run 2 (commit a2639da)

The machine was shared with a full-size branch on seven cores and other work,
with a load average between 3 and 8.

| Part | Time | Result |
|---|---|---|
| unit and developer tests | 424 s | 428 passed |
| `make link-ci` | 1,112 s | passed |
| planted faults | 466 s | failed, F2 missed |
| total | 33 min 25 s | failed |

| `make link-ci` stage | Time |
|---|---|
| synthesis | 13 s |
| floorplan | 33 s |
| placement (start database) | 58 s |
| stitch | 11 s |
| repair and detailed placement | 30 s |
| clock tree and timing repair | 32 s |
| global route and repair | 63 s |
| detailed route | 835 s |
| final report | 29 s |
| verify, shift bench, smoke bench | about 10 s |

The unit tests take 214 s of their part and the checks' developer tests 155 s.

### Results

The stitch put 1,028 of 1,062 registers on four chains of 257 with two lockup
latches. The 34 registers left off are the 18 reset synchronizer stages (no
scan twin) and the 16 registers of the dont-touch injection LFSR.

The flow's repair after stitching buffered the scan paths. In the routed
netlist, 122 of the 1,028 SI pins are driven through a BUFx2 that repair added,
and every SE pin is reached through a buffer tree. Verify passed every check
through them, and so did the shift bench:

```
checks: ports pass, trace pass, drivers pass, scandef pass, coverage pass, scan_enable pass, balance pass, lockups pass, hops pass, synchronizers pass, segment pass, sdc_shift pass
shift timing not checked (no --timing)
chain chain0: 257 flops, 64 bits checked, 0 mismatches, pass
shift-bench: PASS: 4 passed, 0 failed
```

The smoke bench passed all 17 of its runs.

### Failures and time

The planted fault F2 (a line of `kupang_scan/plan_partition.py` replaced by
`pass`) was not caught, because all 286 unit tests passed with it:

```
fault F2: kupang_scan/plan_partition.py (delete) -> pass
  MISSED: 'python3 -m pytest -q -x -p no:cacheprovider tests/unit' passed with the fault planted (184 s)
faults: 2 passed, 1 failed
```

The run took 33 minutes against the 20 that CI aims at. Detailed routing of the
reduced block is three quarters of `make link-ci`. It cleared 1,430 violations
to 14 in four iterations (about 8 minutes), and then spent 5 minutes and 7 GB in
one stubborn-tiles iteration on the last 14. The planted faults run the unit
tests three times (a clean copy, then F2 and F4), which is most of their part.

## Run 1 (commit 8e9a9ac)

The first run took 19 minutes (119 s of unit tests, 1,018 s of `make link-ci`
and no fault table yet). Verify failed its synchronizer check with 47 faults,
because the stitch pass had found no synchronizer run:

```
kupang-scan: found 0 synchronizer runs and a segment of 29 (0.0 s)
verify: synchronizers: fail (0.0 s)
47 faults
```

The snapshot listed the supply nets with every cell's supply pins as loads, so
the planner's stage follower saw three input nets on the inverter between two
stages and stopped. The planner has since been changed to find runs through
inverters and reset gating, and Run 2 found and kept them.

A third run, started between these two in `/tmp/ci-clone`, shared that folder
with another CI run started at the same time. Its build folder was removed
under it, so its figures are not used.

## Planted faults

A planted fault is caught only when its check gives a verdict against it.
From commit 3a5a66a on, a mutant that stops its check from reading its input
(a Tcl error in an SDC, a Python module that does not import) is reported as
not built, and fails the part like a missed fault. Runs 3 to 8 counted F3, a
mutant of that kind, as caught. F3 has left the table, F5 is listed as
equivalent, F6 is missed, and F7 is caught (`runs/ci/faults.md`, run at
97d84f5), so the faults part fails until a check catches F6.

## Not checked in CI

CI runs neither the baseline branch nor the scan-wire measurement, and it no
longer routes the candidate without the reorder pass. Sign-off is run in CI
only by the planted faults in the shift SDC, as an early run.
