# CI run

CI runs `make test` through `.ci/run`: the unit tests, `make link-ci` and the planted
faults. `make link-ci` takes the reduced link controller from RTL to a routed
candidate, traces its chains with `kupang-scan verify`, shifts patterns through
the routed netlist with the shift bench, and runs the RTL smoke bench.

The run below was made on a fresh clone of commit 8e9a9ac with an empty home
folder (`HOME=$(mktemp -d) CI=true bash .ci/run`), so `build/` was made as a
plain folder and every stage ran from the RTL. The flow had six cores. The
machine was shared with other runs, and its load average was near 12.

## Time

| Part | Time | Result |
|---|---|---|
| unit tests | 119 s | 185 passed |
| `make link-ci` | 1,018 s | failed in verify |
| planted faults | 1 s | failed, no fault table |
| total | 19 min 0 s | failed |

| `make link-ci` stage | Time |
|---|---|
| synthesis | 12 s |
| floorplan | 34 s |
| placement (start database) | 73 s |
| stitch | 11 s |
| repair and detailed placement | 38 s |
| clock tree and timing repair | 46 s |
| global route | 84 s |
| detailed route | 675 s |
| final report | 41 s |
| verify, shift bench, smoke bench | about 10 s |

Detailed routing took two thirds of the run. Its time depends on the load of
the machine, so you should expect less on an idle one.

## Results

The stitch placed 1,028 of 1,062 registers on four chains of 257 and added two
lockup latches. The 34 registers left off are the 18 reset synchronizer stages
(no scan twin) and the 16 registers of the dont-touch injection LFSR.

The flow's repair after stitching buffered the scan paths. In the routed
netlist, 365 of the 1,028 SI pins are driven through a BUFx2 that repair added,
and every SE pin is reached through a buffer tree. Verify's trace, hop and
scan-enable checks passed through them, and so did the shift bench:

```
chain chain0: 257 flops, 64 bits checked, 0 mismatches, pass
...
shift-bench: PASS: 4 passed, 0 failed
```

The smoke bench passed all 17 of its runs.

## Failures

Verify failed its synchronizer check with 47 faults, and `make link-ci` fails
with it:

```
verify: synchronizers: fail (0.0 s)
FAULT synchronizer [chain1, position 163, u_tx_fifo.u_read_sync.stage_q[0]_reg[1]]: synchronizer u_tx_fifo.u_read_sync.stage_q[0]_reg[1] > u_tx_fifo.u_read_sync.stage_q[0]_reg[4] is not one unit in order, with no lockup latch inside, in its chain
47 faults
```

The stitch pass had found no synchronizer run (`found 0 synchronizer runs and a
segment of 29`), so it ordered the stages as free registers. The snapshot lists
the supply nets with every cell's supply pins as loads, and the planner's stage
follower then sees three input nets on the inverter between two stages and
stops. This is not fixed yet.

The planted faults fail because `tests/faults/table.toml` has not been drawn.

## Not checked in CI

CI runs neither the baseline branch nor the scan-wire measurement, and the
candidate has no reorder pass after the clock tree yet.
