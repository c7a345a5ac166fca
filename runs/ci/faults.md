# Planted faults

CI plants each fault of `tests/faults/table.toml` in a fresh copy of the
checkout and runs the fault's own check there. This is the last part of `make
test`, and you run it alone with `python3 tests/faults/plant.py run`. The copy
shares the checkout's build folder, so a fault in a constraint file is judged
on the reduced candidate's stitched database
(`build/link-reduced/candidate/stitch/link_top.odb`) that `make link-ci`
makes. That database was stitched with the clean SDCs, and a planted copy
never restitches it, so a mutant SDC is judged on the clean stitch. Every check
is first run once on a clean copy and must pass there.

## Verdicts

A fault counts as caught only through its check's own verdict. A mutant that
stops the check from reading its input did not build. That is no catch, and
it fails the part just as a missed fault does.

| Check | Caught | Did not build |
|---|---|---|
| `python3 -m pytest ...` | exit status 1 with at least one `FAILED` test | the planted Python file does not compile, pytest exits with 2 to 5 (collection or import error, interrupt, usage error, nothing collected), or it exits with 1 and reports only `ERROR` entries |
| `signoff run ... --out DIR` | exit status 1, no check or item in error, and an item of `DIR/report.json` fails that did not fail on the clean copy | `report.json` is missing or unreadable, sign-off exits with 2 or gives the verdict `ERROR`, or any check or item has the status `error` (sign-off's status when a tool stops, on a Tcl error in an SDC for example) |

Any other outcome is a miss, and a time-out counts as a failed build. A check
of any other kind stops the run, because no rule tells its catches from its
failed builds. `tests/faults/test_plant.py` feeds each rule a bad input: a
small pytest project whose module has a syntax error or lacks the name that
the test imports, and the sign-off report of F3 below.

A row whose status is `equivalent` stays in the table and is not run. The run
also needs three or more rows, one of them in constraints or flow settings (a
`.sdc` or `.mk` file, or a file under `flow/`).

## The table at 97d84f5

| Fault | File | Mutation | Check | Verdict |
|---|---|---|---|---|
| F2 | `kupang_scan/plan_partition.py` | `least[j] -= delta` deleted | unit tests | caught |
| F4 | `kupang_scan/plan_select.py` | `reason, detail = "no_scan_twin", ...` deleted | unit tests | caught |
| F5 | `tests/cases/link/sdc/shift.sdc` | `set_propagated_clock [all_clocks]` deleted | sign-off early run | equivalent, not run |
| F6 | `tests/cases/link/sdc/shift.sdc` | the `set_max_delay` into the transmit SRAMs deleted | sign-off early run | missed |
| F7 | `tests/cases/link/sdc/shift.sdc` | the SRAMs' early cell derate of 0.90 deleted | sign-off early run | caught |

F1 and F3 left the table because they did not build. The faults part fails
at this commit, because F6 is missed.

## Run at 97d84f5

`python3 tests/faults/plant.py run` ran in a clone with a link to its own
build folder, after `make candidate-stitch-reduced LINK_CORES_reduced=4`. It
took 737 s on a machine shared with other flow runs (load average 14 to 24).
Each check passed on its clean copy first.

```
fault F5: equivalent, so not run
fault F2: kupang_scan/plan_partition.py (delete) -> pass
  caught by 'python3 -m pytest -q -x -p no:cacheprovider tests/unit' (exit 1, 181 s)
    FAILED tests/unit/test_port_matching.py::test_matching_reaches_least_total_distance[0]
    E       assert 1607 == 1497
fault F4: kupang_scan/plan_select.py (delete) -> pass
  caught by 'python3 -m pytest -q -x -p no:cacheprovider tests/unit' (exit 1, 149 s)
    FAILED tests/unit/test_left_off.py::test_reason_is_given_exactly[no_scan_twin_DFFHQx4]
    E           AssertionError: kupang-scan plan stitch --snapshot ...
    E           exit 3
fault F6: tests/cases/link/sdc/shift.sdc (delete) -> # set_max_delay -ignore_clock_latency -from [get_clocks {clk_core clk_rx}] -to $tx_sram_inputs $shift_period
  MISSED by 'signoff run signoff/link.toml --early build/link-reduced/candidate/stitch/link_top.odb ...' (exit 0, 29 s)
    signoff exit 0, verdict PARTIAL, and no item failed that passed on the clean copy
fault F7: tests/cases/link/sdc/shift.sdc (delete) -> # set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
  caught by 'signoff run signoff/link.toml --early build/link-reduced/candidate/stitch/link_top.odb ...' (exit 1, 30 s)
    sdc:derate/shift: fail u_rx.u_buffer.g_row[0].g_column[0].u_macro, u_tx.u_replay.u_buffer.g_row[0].g_column[0].u_macro: derated 5%, with a typical view only (at least 10% each way)
faults: 3 caught, 1 missed, 0 did not build
```

Without the deleted line, F2's assignment gives a port matching of 1,607
where the least total distance is 1,497. F4 is caught by the test's check
that the planner succeeds. The planner stops in `select_registers` with
`KeyError: None` (an internal failure, exit status 3) on a register that has
no scan twin, so the test's own check of the reason is never reached.

## Drawing the constraint rows

The constraint rows are drawn over `tests/cases/link/sdc/shift.sdc` and
`tests/cases/link/sdc/func.sdc` and checked by sign-off's early run, except
F6, whose check was changed after it was missed (see the next section). Sign-off
reads both files directly, so a fault there is judged in about 30 s and no
flow stage reruns. A fault in `flow.sdc`, in a flow hook or in the ORFS
settings reruns the reduced block from that stage, detailed routing included
(10 to 15 minutes), which CI's time cannot hold. The sign-off configurations
are left out because they set the judge and not the design.

Each row below was committed before it was run.

| Fault | Seed | Line | Outcome |
|---|---|---|---|
| F3 | 20261221 | `shift.sdc` 33 | did not build, left the table |
| F5 | 20261223 | `shift.sdc` 16 | equivalent, listed and not run |
| F6 | 20261224 | `shift.sdc` 108 | missed, listed |
| F7 | 20261225 | `shift.sdc` 47 | caught |

F3 deleted `set scan_data ...`, so the shift SDC stopped at its next line.
Before the verdict rules, plant.py counted this failure as a catch. With them
it prints:

```
fault F3: tests/cases/link/sdc/shift.sdc (delete) -> # set scan_data [get_pins -of_objects $scan_registers -filter "lib_pin_name == D"]
  DID NOT BUILD under 'signoff run signoff/link.toml --early ...' (exit 1, 7 s)
    signoff exit 1, verdict FAIL
    sdc:run: error openroad exited with 1: Error: tests/cases/link/sdc/shift.sdc:37: can't read "scan_data": no such variable; see .../faults/early/timing/shift/SS/sta.log
    constrained:run: error openroad exited with 1: Error: tests/cases/link/sdc/shift.sdc:37: can't read "scan_data": no such variable; ...
    exceptions:run: error openroad exited with 1: Error: tests/cases/link/sdc/shift.sdc:37: can't read "scan_data": no such variable; ...
faults: 0 caught, 0 missed, 1 did not build
```

The drawer now rejects such a mutant before it becomes a row. It skips the
deleted `set` of a Tcl variable that is read further down, and a Python
mutant that does not compile.

F5 removes `set_propagated_clock` from the shift SDC, and every reader gives
the same result without it. Sign-off times every mode with propagated clocks
and its early run with ideal ones, the reorder pass and `verify --timing` call
`set_propagated_clock` themselves after reading the SDC, and the stitch reads
the SDC before the tree, where the line does not run. Sign-off's `clocks`
check on the routed reduced reorder branch (the main checkout's last one)
gave the same 22 items with and without the line.

F6 removes the bound of one shift period on the crossings from `clk_core` and
`clk_rx` into the transmit SRAMs' inputs. In shift mode all three clocks are
related, so these paths then get an ordinary setup check at the shift period,
which the block meets, and the early run has no item that asks for the bound.
A whole sign-off of `slack`, `constrained` and `exceptions` on the routed
reduced reorder branch passed too, with and without the line. Only its
figures moved:

| Figure | Clean | F6 |
|---|---|---|
| `exceptions` | 13 | 12 |
| `excepted_endpoints` | 3,002 | 2,981 |
| `setup_slack_ns` | 0.3711 | 0.3711 |
| `hold_slack_ns` | 0.009324 | 0.009324 |

F6 is therefore not equivalent, but no check that the project runs fails on
it. The missed fault stays listed, and CI's faults part fails until a check
catches it.

## F6's check

Sign-off's early run missed F6 at 97d84f5, because no check of the project
asked for the bound. The row keeps its fault, and its check was changed to
`tests/checks_dev/test_shift_bounds.py`:

```
python3 -m pytest -q -x -p no:cacheprovider tests/checks_dev/test_shift_bounds.py
```

The test times the reduced stitched database in openroad with the slow
Liberty that `flow/candidate_kit.sh` names and the shift SDC of its own
checkout. It takes `build/link-reduced/candidate/stitch/link_top.odb`, which
`make link-ci` makes, or the reorder branch's stitch when that is missing.
Without either it ends in an error and never skips. You can point it at
another SDC with `KS_SHIFT_SDC`. The test requires the following of the
transmit SRAM inputs that a path from `clk_core` or `clk_rx` reaches:

- The worst setup path ends at a max-delay bound, not at an ordinary setup
  check, and so does every other path from those clocks.
- The bound's required time is 10 ns less the SRAM's library setup time, with
  no clock latency or uncertainty in it.
- No hold check starts at `clk_core` or `clk_rx`.

The paths from `clk_tx` must keep their ordinary setup and hold checks. The
stitched database has ideal clocks with no latency, so the test gives the
clocks a network latency of 3% (`clk_core`), 4% (`clk_rx`) and 10% (`clk_tx`)
of the period after reading the SDC. A bound that counts latency then needs
the data by 10.92 ns and fails. Note that OpenSTA keeps a source latency in the
arrival of a bound with `-ignore_clock_latency`, so only network latency is
set.

On the candidate's reduced stitch, each SDC gave the following. The mutants
are copies of `shift.sdc` with one line changed, passed in `KS_SHIFT_SDC`.
Each run took about 5 s.

| SDC | Inputs reached | At the bound | Hold checks from `clk_core`, `clk_rx` | Result |
|---|---|---|---|---|
| `shift.sdc` | 21 of 42 | 21 | 0 | 5 passed |
| F6, `set_max_delay` deleted | 21 of 42 | 0, ordinary check, required 10.92 ns | 0 | 1 failed, 4 passed |
| `-ignore_clock_latency` removed | 21 of 42 | 0, bound with required 10.92 ns | 0 | 1 failed, 4 passed |
| `set_false_path -hold` deleted | 21 of 42 | 21 | 21 | 1 failed, 4 passed |

`python3 tests/faults/plant.py run --id F6` then printed:

```
fault F5: equivalent, so not run
clean copy: python3 -m pytest -q -x -p no:cacheprovider tests/checks_dev/test_shift_bounds.py
fault F6: tests/cases/link/sdc/shift.sdc (delete) -> # set_max_delay -ignore_clock_latency -from [get_clocks {clk_core clk_rx}] -to $tx_sram_inputs $shift_period
  caught by 'python3 -m pytest -q -x -p no:cacheprovider tests/checks_dev/test_shift_bounds.py' (exit 1, 7 s)
    FAILED tests/checks_dev/test_shift_bounds.py::test_worst_setup_path_ends_at_the_bound
    E       AssertionError: u_tx.u_replay.u_buffer.g_row[0].g_column[0].u_macro/addr_in[0] from clk_rx: ordinary check, required 10.9200 ns, setup 0.0500 ns
    E         u_tx.u_replay.u_buffer.g_row[0].g_column[0].u_macro/addr_in[1] from clk_rx: ordinary check, required 10.9200 ns, setup 0.0500 ns
    E         u_tx.u_replay.u_buffer.g_row[0].g_column[0].u_macro/addr_in[2] from clk_rx: ordinary check, required 10.9200 ns, setup 0.0500 ns
    E         u_tx.u_replay.u_buffer.g_row[0].g_column[0].u_macro/ce_in from clk_rx: ordinary check, required 10.9200 ns, setup 0.0500 ns
faults: 1 caught, 0 missed, 0 did not build
```

The planted copy links to the checkout's build folder, so F6 was judged on the
stitch that `make candidate-stitch-reduced LINK_CORES_reduced=4` had made from
the clean SDC. The stitch was not rerun with the mutant.

## Run at e461588

`python3 tests/faults/plant.py run` ran in the main checkout at e461588 with
no uncommitted change, after `make candidate-stitch-reduced
LINK_CORES_reduced=4`. It stopped before planting any fault, because the unit
tests fail on a clean copy:

```
fault F5: equivalent, so not run
clean copy: python3 -m pytest -q -x -p no:cacheprovider tests/checks_dev/test_shift_bounds.py
clean copy: python3 -m pytest -q -x -p no:cacheprovider tests/unit
    E               subprocess.CalledProcessError: Command '['git', '-C', '/tmp/fault-clean-f4eaaqg3/flow', 'rev-parse', 'HEAD']' returned non-zero exit status 128.
    FAILED tests/unit/test_release_table.py::test_table_files_name_their_generator
    1 failed, 273 passed in 222.34s (0:03:42)
plant: 'python3 -m pytest -q -x -p no:cacheprovider tests/unit' fails on a clean copy, so it can catch nothing
```

The test compares the release table's header with `git rev-parse HEAD`, and a
planted copy holds the tracked files without a Git repository. The test
passes in the checkout. So F2 and F4 were not run, and the faults part fails
at this commit until that test or the copy changes.

The two constraint rows were then run alone with `python3 tests/faults/plant.py
run --id F6 F7` (71 s). Both checks passed on their clean copies first.

```
fault F6: tests/cases/link/sdc/shift.sdc (delete) -> # set_max_delay -ignore_clock_latency -from [get_clocks {clk_core clk_rx}] -to $tx_sram_inputs $shift_period
  caught by 'python3 -m pytest -q -x -p no:cacheprovider tests/checks_dev/test_shift_bounds.py' (exit 1, 6 s)
    FAILED tests/checks_dev/test_shift_bounds.py::test_worst_setup_path_ends_at_the_bound
    E       AssertionError: u_tx.u_replay.u_buffer.g_row[0].g_column[0].u_macro/addr_in[0] from clk_rx: ordinary check, required 10.9200 ns, setup 0.0500 ns
fault F7: tests/cases/link/sdc/shift.sdc (delete) -> # set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
  caught by 'signoff run signoff/link.toml --early build/link-reduced/candidate/stitch/link_top.odb ...' (exit 1, 28 s)
    sdc:derate/shift: fail u_rx.u_buffer.g_row[0].g_column[0].u_macro, u_tx.u_replay.u_buffer.g_row[0].g_column[0].u_macro: derated 5%, with a typical view only (at least 10% each way)
faults: 2 caught, 0 missed, 0 did not build
```

| Fault | Check | At 97d84f5 | At e461588 |
|---|---|---|---|
| F2 | unit tests | caught | not run, unit tests fail on the clean copy |
| F4 | unit tests | caught | not run, unit tests fail on the clean copy |
| F5 | sign-off early run | equivalent, not run | equivalent, not run |
| F6 | sign-off early run, then `test_shift_bounds.py` | missed | caught |
| F7 | sign-off early run | caught | caught |

## Not checked

`tests/checks_dev` runs in `make unit`, which `make test` runs before
`link-ci`. On a build folder without the reduced stitch, the shift bound test
therefore ends in an error there. The test does not check that the stitch it
reads matches the checkout's stage key.

`tests/faults/test_plant.py` was not in the folders that `make unit` ran at
97d84f5. It is now, and it passed 10 of 10 when `tests/faults` was run alone
with F6's new check in the table. F5's equivalence
rests on the `clocks` check and on reading the pass's Tcl, and the reorder
pass was not rerun on the mutant.

The test was later moved to `tests/link_dev/test_shift_bounds.py`, which
`make link-ci` runs after the stitch, because `make unit` runs before the
reduced stitch exists in a clean CI run. Row F6's check names the new path.

## Whole table at 9bd581b

After the stage-key and release-table tests were made to run in copies outside
git, `python3 tests/faults/plant.py run` in the development checkout (reduced
stitch with padded cells, machine loaded by two full-size routes) gave:

```
fault F5: equivalent, so not run
fault F2: kupang_scan/plan_partition.py (delete) -> pass
  caught by 'python3 -m pytest -q -x -p no:cacheprovider tests/unit' (exit 1, 145 s)
fault F4: kupang_scan/plan_select.py (delete) -> pass
  caught by 'python3 -m pytest -q -x -p no:cacheprovider tests/unit' (exit 1, 107 s)
fault F6: tests/cases/link/sdc/shift.sdc (delete) -> # set_max_delay -ignore_clock_latency ...
  caught by 'python3 -m pytest -q -x -p no:cacheprovider tests/link_dev/test_shift_bounds.py' (exit 1, 4 s)
fault F7: tests/cases/link/sdc/shift.sdc (delete) -> # set_timing_derate -early 0.90 -cell_delay ...
  caught by 'signoff run signoff/link.toml --early ... --out build/faults/early' (exit 1, 14 s)
faults: 4 caught, 0 missed, 0 did not build
```

## Rows F8 and F9

Two rows were drawn by `tests/faults/plant.py` after the table above, each
committed before its first run: one over the AES-GCM engine's SDCs and ORFS
settings, one over the incremental stitch (`kupang_scan/plan_previous.py`).

| Fault | Seed | File, line | Mutation | Check | Verdict |
|---|---|---|---|---|---|
| F8 | 20261226 | `tests/cases/aes_gcm/orfs/common.mk` 31 | `CORE_ASPECT_RATIO` 1 scaled to 2 | `tests/aes_dev` | caught |
| F9 | 20261227 | `kupang_scan/plan_previous.py` 347 | the gathering cap's 4 a new register raised to 5 | unit tests | caught since bd7d7d2, missed at 7bd7707 |

F8 is judged by `tests/aes_dev`, a check of the engine's constraints and
settings on a generic synthesis, because CI builds no AES-GCM start. F9 was
missed at first: no unit case came near the cap (5 moves at most, against 34).
The cap was then written into the specification and
`tests/unit/test_previous_gather.py` tests it with a cost that always reports
a gain. CI run 17 at 566dd5d (`runs/ci/README.md`) printed:

```
[faults] fault F8: tests/cases/aes_gcm/orfs/common.mk (scale) -> export CORE_ASPECT_RATIO = 2
[faults]   caught by 'python3 -m pytest -q -x -p no:cacheprovider tests/aes_dev' (exit 1, 2 s)
[faults]     FAILED tests/aes_dev/test_constraints.py::test_die_is_square_with_its_margin[full] - AssertionError: core aspect ratio 2, but the die is 92.7 x 92.7 um
[faults] fault F9: kupang_scan/plan_previous.py (off_by_one) -> limit = 5 * sum(1 for unit in arrangement.orders[index] if id(unit) in new) + 10
[faults]   caught by 'python3 -m pytest -q -x -p no:cacheprovider tests/unit' (exit 1, 178 s)
[faults]     FAILED tests/unit/test_previous_gather.py::test_gathering_stops_at_four_moves_a_new_register_and_ten - AssertionError: assert 25 == ((4 * 3) + 10)
[faults] faults: 6 caught, 0 missed, 0 did not build
```

