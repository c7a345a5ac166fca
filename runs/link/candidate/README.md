# Candidate stitch of the link controller

The candidate branch stitches the start database with `kupang-scan stitch`
(`flow/candidate_stitch.sh`) and hands the stitched database to the same
branch steps as the baseline. You build it and its checks from the project's
root:

```
make candidate-full BRANCH_CORES_full=7
make candidate-reduced
```

| Target | Result in `build/link-<cfg>/candidate/` |
|---|---|
| `candidate-stitch-<cfg>` | `stitch/` (database, netlist, SCANDEF, chain file, change list, report) and `edit/3_3_place_gp.odb` |
| `candidate-picture-<cfg>` | `chains.png`, the chains over the stitched placement |
| `candidate-routed-<cfg>` | the branch through the final report (`6_final.odb`, `6_final.v`) |
| `branch-candidate-<cfg>` | the branch through GDS |
| `candidate-verify-<cfg>` | `verify/`, the chains traced in `6_final.v` |
| `candidate-bench-<cfg>` | `bench/`, the shift bench on `6_final.v` in Icarus |
| `scan-wire-<cfg>` | `scan_wire/candidate.json` and `scan_wire/baseline.json`; this builds the baseline branch too |
| `candidate-<cfg>` | all of the above |

Each stage is keyed on the content of its inputs. The stitch key hashes the
stitch scripts, the tool's sources other than the check modules, the scan
configuration, both SDCs and the start key, so a change to verify or the bench
reruns the checks alone. The post-tree hook point of the branch steps is left
empty (`CANDIDATE_PRE_REPAIR_TCL`), and `flow/reorder.mk` builds the branch that
runs `kupang-scan reorder` there.

## Full-size stitch

This stitch was made on the start database with key 78f98733 (core at 55%
before stitching), with the tool at commit af8c0bd and the shift SDC at
commit bdfe681. It was run by `make branch-candidate-full` with seven cores.

| Figure | Value |
|---|---|
| registers | 10,906 |
| registers on chains | 10,872 |
| chains | 16 |
| chain lengths | 679 (seven chains) and 680 (nine chains) |
| lockup latches | 2 |
| clock gates given test enable | 100 |
| synchronizer runs kept whole | 51 |
| pre-ordered segment | 41 registers, in one chain |
| instances moved by legalization | 23,806 of 49,933 |
| scan wire estimate | 16,185.7 um |
| stitch time | 35 s |

Every plain register is a DFFHQNx1 (1.08 um wide) and its twin is an SDFHx1
(1.35 um), so each swap needs five more sites. Legalization then moves nearly
half of the block's instances, most by a few sites.

| Lockup latch | Chain | From | To | Crossing |
|---|---|---|---|---|
| `ks_lockup_0_0` | chain0 | `g_channel[3].g_count[3].u_count.count_reg[16]` | `u_rx_fifo.mem[4]_reg[19]` | clk_core rise to clk_rx rise |
| `ks_lockup_12_0` | chain12 | `u_rx_fifo.mem[3]_reg[58]` | `u_tx_port.config_value_reg[11]` | clk_rx rise to clk_tx rise |

| Reason left off | Registers | Which |
|---|---|---|
| `no_scan_twin` | 18 | both stages of the nine reset synchronizers (DFFASRHQNx1) |
| `dont_touch` | 16 | `u_tx.u_dt_inject.lfsr_q_reg[0]` to `[15]` |

The pass's own log gives the time of each step:

```
kupang-scan: stitch: scan library of 203 cells, 6 plain flops with a scan twin (2.0 s)
kupang-scan: read link_top with 49933 instances in 4.4 s
kupang-scan: shift clocks of 11006 sequential instances found in 2.9 s
kupang-scan: snapshot of 11006 sequential instances and 18485 nets written in 11.3 s
kupang-scan: found 51 synchronizer runs and a segment of 41 (0.2 s)
kupang-scan: partitioned 4 domains over 1 islands into 16 chains (0.4 s)
kupang-scan: ordered chains, 154 registers moved across chain boundaries (3.9 s)
kupang-scan: planned in 4.8 s
kupang-scan: change list checked: 33206 edits in 2.5 s
kupang-scan: change list applied in 3.3 s
kupang-scan: legalized in 1.6 s: 23806 instances moved
```

The 35 s of the stage include loading the database, legalization and writing
the results, against the specification's budget of ten minutes. The two earlier
start databases gave the same counts of registers, chains and lockup latches:

| Start key | Core before stitching | Stitch time | Synchronizer runs | Instances moved |
|---|---|---|---|---|
| dbe36d81 | 65% | 51 s | 51 | 24,995 |
| 854361bb | 58% | 43 s | 52 | 22,864 |
| 78f98733 | 55% | 35 s | 51 | 23,806 |

![Chains of the full-size stitch](chains.png)

The picture was drawn by `flow/candidate_picture.py` (`make
candidate-picture-full`) from the pass's snapshot and chain file of the
78f98733 stitch. Each chain has its own colour, the SRAMs and their halos are
grey, and the registers left off are crosses. The flow places every scan port
near the lower left corner, so the first and last hop of each chain runs there.

## After stitching, runs 1 to 3

On the first three start databases the full-size branch did not reach
routing. Each time, the flow's hold repair put so many buffers beside the
densest register groups that detailed placement could not legalize them.

| Start key | Stage that failed | Hold buffers | Utilization | Cells not placed |
|---|---|---|---|---|
| dbe36d81 | tree (repair after CTS) | 592 (20 ps margin, stopped at -15 ps) | 76% | 1,049 |
| 854361bb | global route (repair after GRT) | 6,242 after the tree (10 ps margin) | 67% after the tree | 6 |
| 78f98733 | tree (repair after CTS) | 6,960 (10 ps margin) | 64% | 99 |

The last run's repair and failure, from its tree stage log:

```
[INFO RSZ-0046] Found 5687 endpoints with hold violations.
[INFO RSZ-0032] Inserted 6960 hold buffers.
[INFO DPL-0034] Detailed placement failed on the following 99 instances:
[INFO DPL-0035]  u_tx_fifo.mem\[7\]_reg\[79\]
[ERROR DPL-0036] Detailed placement failed.
```

Most of the cells that could not be placed belong to the transmit FIFO's
register array, where the chain runs from each register to its neighbour in
the next sites and almost every hop falls short of the hold margin. The
baseline branch needed 4,934 hold buffers on the 854361bb start.
`runs/link/README.md` gives the baseline side of these runs, and run 4 below
the fixes that followed.

## Routed, run 4

The stitch with the clock-net weight (tool and flow at commit ba3f985, start
key 9ed3b8ea in a second checkout, the same sources as 78f98733) was taken
through routing on five cores. Verify and the shift bench ran with the tool at
commit 3d28a18, and sign-off at the same commit with `--only
timing,placement,macros,grid,routing,antenna,crossings,structure`, `--only
equiv` and `--only drc` (`build/signoff/link-full-candidate-*` of that
checkout).

![Chains of the routed candidate](chains_full.png)

| Stage | Time | Result |
|---|---|---|
| stitch | 48 s | 16 chains of 679 and 680, 2 lockup latches, 2,044 hops between clock nets |
| repair and detailed placement | 217 s | |
| tree and repair | 494 s | 1,969 hold cells, worst setup -18 ps after repair |
| global route and repair | 1,234 s | no overflow, 91 more hold cells |
| detailed route | 7,427 s | 0 violations |
| final report | 257 s | |

```
verify: chains 16, registers 10906, scannable 10872, on chains 10872, lockups 2, length spread 1
checks: ports pass, trace pass, drivers pass, scandef pass, coverage pass, scan_enable pass, balance pass, lockups pass, hops pass, synchronizers pass, segment pass, sdc_shift pass
0 faults
shift-bench: PASS: 16 passed, 0 failed
scan-wire: link_top: 20006.701 um of scan-only wire on 12808 nets (1934 whole, 10874 shared with functional logic)
```

Sign-off failed shift hold at four hops from a scan-in port, and at none
between registers:

```
scan_in[1]  -> u_tx_fifo.mem[1]_reg[39]/SI          -17.9 ps
scan_in[11] -> g_rx_count[7].u_count.count_reg[12]/SI -13.5 ps
scan_in[5]  -> u_rx_fifo.mem[2]_reg[12]/SI          -9.4 ps
scan_in[13] -> u_rx_fifo.mem[2]_reg[19]/SI          -7.6 ps
```

The candidate's figures beside the baseline's (`runs/link/baseline/README.md`),
both signed off at commit 3d28a18:

| Figure | Baseline | Candidate |
|---|---|---|
| Setup slack, func, SS, registers | -13.9 ps, 5 endpoints, -32 ps in all | -19.5 ps, 20 endpoints, -162 ps in all |
| Setup slack, func, SS, outputs | -125.6 ps, 21 endpoints, -479 ps in all | -70.1 ps, 9 endpoints, -283 ps in all |
| Hold slack, func, FF | -2.1 ps, 1 endpoint | -10.0 ps, 1 endpoint (`scan_in[1]` to SI) |
| Shift hold slack, FF | -7.3 ps, 4 endpoints (3 from scan-in ports) | -17.9 ps, 4 endpoints (all from scan-in ports) |
| Shift setup slack, SS | +1.600 ns | +1.780 ns |
| Cells, cell area | 52,213, 8,112.6 um2 | 50,244, 7,915.9 um2 (-2.4%) |
| Wire, vias | 315,850 um, 551,136 | 264,794 um, 503,485 |
| Router violations, global-route overflow | 0, 0 | 0, 0 |
| Routed scan wire | 21,696 um | 20,007 um (-7.8%) |
| Clock slew (TT), skew | 67.2 ps (fails 60), 96 ps | 47.5 ps, 83 ps |
| Pins over the slew limit | 165 | 28 |
| Equivalence with scan off | pass | pass |
| DRC deck, 45 of 225 windows | pass (19,665 markers not judged) | pass (17,446 markers not judged) |

No noise band has been measured at full size, so the functional differences
cannot yet be set against rerun noise.

Each scan port is timed against every clock, because a chain may start on any
of them. The worst path launches at the mean arrival of the transmit clock's
registers (141 ps) and captures at a core register behind a clock gate
(182 ps). The baseline misses at its scan-in ports in the same way.

On the reduced block, `make link-ci` ran the branch through routing, and
`runs/ci/README.md` gives its verify and shift bench results.
