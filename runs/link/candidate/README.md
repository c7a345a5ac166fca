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

This stitch was made on the start database with key 854361bb (core at 58%
before stitching), with the tool at commit 0b6d91a and the shift SDC at
commit d182c9d. It was run by `make branch-candidate-full` with seven cores.

| Figure | Value |
|---|---|
| registers | 10,906 |
| registers on chains | 10,872 |
| chains | 16 |
| chain lengths | 679 (eight chains) and 680 (eight chains) |
| lockup latches | 2 |
| clock gates given test enable | 100 |
| synchronizer runs kept whole | 52 |
| pre-ordered segment | 41 registers, in one chain |
| instances moved by legalization | 22,864 of 49,871 |
| scan wire estimate | 16,280.6 um |
| stitch time | 43 s |

Every plain register is a DFFHQNx1 (1.08 um wide) and its twin is an SDFHx1
(1.35 um), so each swap needs five more sites. Legalization then moves nearly
half of the block's instances, most by a few sites.

| Lockup latch | Chain | From | To | Crossing |
|---|---|---|---|---|
| `ks_lockup_2_0` | chain2 | `u_rx_fifo.mem[8]_reg[80]` | `u_tx.u_framer.queue_q[1]_reg[29]` | clk_rx rise to clk_tx rise |
| `ks_lockup_5_0` | chain5 | `g_channel[3].g_count[1].u_count.count_reg[22]` | `u_rx_fifo.mem[9]_reg[22]` | clk_core rise to clk_rx rise |

| Reason left off | Registers | Which |
|---|---|---|
| `no_scan_twin` | 18 | both stages of the nine reset synchronizers (DFFASRHQNx1) |
| `dont_touch` | 16 | `u_tx.u_dt_inject.lfsr_q_reg[0]` to `[15]` |

The pass's own log gives the time of each step:

```
kupang-scan: stitch: scan library of 203 cells, 6 plain flops with a scan twin (2.2 s)
kupang-scan: read link_top with 49871 instances in 5.8 s
kupang-scan: shift clocks of 11006 sequential instances found in 3.7 s
kupang-scan: snapshot of 11006 sequential instances and 18484 nets written in 13.8 s
kupang-scan: found 52 synchronizer runs and a segment of 41 (0.3 s)
kupang-scan: partitioned 4 domains over 1 islands into 16 chains (0.7 s)
kupang-scan: ordered chains, 112 registers moved across chain boundaries (5.9 s)
kupang-scan: planned in 7.2 s
kupang-scan: change list checked: 33206 edits in 2.2 s
kupang-scan: change list applied in 3.5 s
kupang-scan: legalized in 1.8 s: 22864 instances moved
```

The 43 s of the stage include loading the database, legalization and writing
the results, and the specification's budget is ten minutes. The stitch of the
earlier start database (core at 65%, key dbe36d81) took 51 s. It put the same
10,872 registers on chains of 679 and 680 with two lockup latches, found 51
synchronizer runs and moved 24,995 instances in legalization.

![Chains of the full-size stitch](chains.png)

The picture was drawn by `flow/candidate_picture.py` (`make
candidate-picture-full`) from the pass's snapshot and chain file. Each chain
has its own colour, the SRAMs and their halos are grey, and the registers left
off are crosses. The flow places every scan port near the lower left corner,
so the first and last hop of each chain runs there.

## After stitching

The full-size branch has not reached routing on either start database.
`runs/link/README.md` gives both runs. On the 65% core, the flow's hold repair
after the tree inserted 592 buffers and detailed placement then failed on
1,049 instances at 76% utilization. On the 58% core, the tree stage passed
(6,242 hold buffers, 67% utilization), and detailed placement after the repair
that follows global routing failed on six instances. Verify, the shift bench
and the scan-wire measurement have therefore not run at full size.

On the reduced block, `make link-ci` ran the branch through routing, and
`runs/ci/README.md` gives its verify and shift bench results.
