# CI run

CI runs `make test` through `.ci/run`. It has three parts: the unit and
developer tests, `make link-ci` and the planted faults. `make link-ci` takes the
reduced link controller from RTL through the stitch and, in the tree stage,
the reorder pass to a routed block, traces its chains with `kupang-scan
verify`, times its shift hops with `verify --timing`, shifts patterns through
the routed netlist with the shift bench, and runs the RTL smoke bench. Runs 1
to 4 built the candidate without the reorder pass. Each part runs even when an earlier one
fails, and the last line names every part that failed.

You reproduce a run with a fresh clone and an empty home folder:

```
git clone /work/main /tmp/ci-clone-candidate
cd /tmp/ci-clone-candidate
HOME=$(mktemp -d) CI=true bash .ci/run
```

`build/` is then made as a plain folder, and every stage runs from the RTL.
The flow has six cores (`CI_CORES`).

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
