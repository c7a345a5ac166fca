# Link controller baseline

The baseline is the start database stitched by OpenROAD's own scan insertion and then taken through the same branch steps as the candidate: repair_design and detailed placement, clock-tree synthesis, timing repair after the tree, global and detailed routing and the final reports. It is the stock-stitched block that every bar of kupang-scan is judged against.

You build it from the project's root:

```
make baseline-reduced
make baseline-full
```

The result is in `build/link-<size>/baseline/`: `6_final.odb`, `6_final.gds`, `6_final.v` and the other ORFS results, with `logs/`, `reports/` and `stage_times.txt`. The insertion itself writes `edit/`: the edited placement (`3_3_place_gp.odb`), its netlist, the DFT plan, the traced chains (`chains.tsv`, `chains.json` in the chain-file format of the specification, `chains.md`) and `chains.png`. Each stage is keyed on the content of its inputs, so a stopped run resumes at the stage it lost. You sign a branch off with `signoff run signoff/link.toml -D size=<size> -D branch=baseline -D scan=baseline`.

## The stock insertion

`flow/baseline_dft.tcl` runs these commands on the start database, with the flow SDC for the clocks:

1. `scan_replace`, which swaps each plain flop for its scan twin.
2. `set_dft_config -clock_mixing no_mix -max_chains N -max_length L`, with the RTL's ports as the name patterns (`scan_in[{}]`, `scan_out[{}]`, `scan_en`).
3. `execute_dft_plan`, which orders each chain by location and stitches it to the existing ports.

With no clock mixing the stock flow builds chains per clock and edge, and `-max_chains` limits each domain, not the block. The script therefore reads the size of every domain from a trial plan and takes the shortest `L` at which the domains need no more than the block's chain count (4 reduced, 16 full). The stock flow adds no lockup latches and does not revisit the order after the tree.

## Chains

Reduced block, start key 9eba7726, insertion key 801baaaa:

| Chain | Scan-in | Scan-out | Domain | Length |
|---|---|---|---|---|
| chain0 | scan_in[0] | scan_out[0] | clk_tx rise | 327 |
| chain1 | scan_in[1] | scan_out[1] | clk_rx rise | 371 |
| chain2 | scan_in[2] | scan_out[2] | clk_core rise | 312 |
| chain3 | scan_in[3] | scan_out[3] | clk_rx fall | 18 |

All 1,028 scannable registers are on a chain, traced from port to port in the edited database. The 18 reset-synchronizer flops (DFFASRHQNx1, no scan twin) and the 16 dont-touch registers of `u_tx.u_dt_inject` are left off, as `scan_replace` skips both. The four domains fill the four chains, so the lengths follow the domains (18 to 371) and are far from balanced. The pre-ordered segment `cfg_shadow` lies in chain2 but scattered over positions 2 to 306, since the stock flow knows no segment.

![Baseline chains, reduced block](chains_reduced.png)

The picture is drawn by `flow/baseline_scan.py` from the insertion's trace: each chain runs from its scan-in port through its registers to its scan-out port, and the grey blocks are the SRAMs.

Full block, insertion of the second full-size run (core at 58%, see the record of the full-size runs). The insertion took 13 s and traced all 10,872 scan flops of 10,918 registers:

| Domain | Scan flops | Chains | Lengths |
|---|---|---|---|
| clk_core rise | 4,544 | 6 (scan ports 2 to 6 and 15) | 754 to 758 |
| clk_rx rise | 4,792 | 7 (8 to 14) | 682 to 685 |
| clk_tx rise | 1,392 | 2 (0 and 1) | 696 |
| clk_rx fall | 144 | 1 (7) | 144 |

A length of 758 is the shortest that fits the four domains into 16 chains. The insertion gave 100 clock gates the scan enable, removed 116 unloaded tie cells and reported one chain ending on a register that captures from another clock (`u_cfg.copy_q_reg[469]`, from `clk_rx`).

## Run-time fixes

The stock commands do not run as they stand on ASAP7 as installed. Each fix below is the smallest that made them run, and each is a known issue of the stock flow rather than a change to it.

| Issue | Seen | Fix |
|---|---|---|
| The ASAP7 Liberty has no `test_cell` groups, so `scan_replace` finds no scan cell | `DFT-0002 ... No scan equivalent lib cell found` on every register | `flow/lib_testcell.py` writes a Liberty copy into `build/link-<size>/<branch>/edit/lib/` in which SDFH* and SDFL* carry a `test_cell` group (SI as scan-in, SE as scan enable, QN as inverted scan-out) |
| `scan_replace` pairs cells by their output functions alone, which ignores the clock edge and the drive | with `test_cell` groups only, every DFFHQN and DFFLQN became SDFLx4, so rising registers would capture on the falling edge | the same copy renames each flop's state variables after its twin (same edge and output, nearest drive), so each plain flop can pair only with that twin |
| `execute_dft_plan` leaves the clock gates' SE tied low | gated registers would get no clock while shifting unless their enable is high | the SE pin of every ICGx1 is moved to `scan_en` (23 gates reduced) |
| Stitching the scan-out ports and the gates' SE leaves tie cells driving nets that keep the old port names | `write_verilog` then shows a TIELO driving `scan_out[0]` beside `assign scan_out[0] = ...` | unloaded tie cells and their nets are deleted (27 reduced) |
| The scan ports meet logic directly, because ORFS buffers ports during global placement, which a branch does not rerun | sign-off `electrical`: `7 ports meet logic with no buffer or pad between: scan_in[0], ...` | `flow/branch_pre_resize.tcl` buffers every port that an edit left without a buffer (BUFx2, 9 ports reduced). This is a branch step, so the candidate gets it too |

`execute_dft_plan` found the RTL's scan ports by name and needed no fix for them. The Liberty copies are used only for the insertion, and the flow's own stages read the installed Liberty.

The effect of the Liberty copy was seen on a 50-register design placed by ORFS in a scratch folder, with two rising and two falling groups:

| Liberty read by `scan_replace` | DFFHQNx1 became | DFFLQNx1 became | Registers replaced |
|---|---|---|---|
| as installed | nothing | nothing | 0 of 48 |
| with `test_cell` groups | SDFLx4 | SDFLx4 | 48 of 48, rising ones on the wrong edge |
| with `test_cell` groups and twin-named states | SDFHx1 | SDFLx1 | 48 of 48 |

## Figures

Reduced block, start key 9eba7726, branch steps of commit f4229f6 (hold margin 20 ps) on 6 cores, signed off with `--only logic,timing,layout`. An earlier run of the same insertion, before a change to the stage bookkeeping only, gave the same sign-off figures to the last digit.

| Figure | Value |
|---|---|
| Setup slack, func, SS | +0.395 ns |
| Hold slack, func, FF | +0.012 ns |
| Hold slack, shift, SS | -0.022 ns (`scan_in[0]` to `u_tx_port.config_value_reg[12]/SI`) |
| Cell area | 862.6 um2 |
| Routed wire | 19,678 um |
| Router violations | 0 |
| Global-route overflow | 0 |
| Hold buffers after the tree | 652 |

| Stage | Time |
|---|---|
| insertion | 3 s |
| repair_design and detailed placement | 36 s |
| clock tree and repair | 44 s |
| global route | 74 s |
| detailed route | 634 s |
| final report | 45 s |
| GDS | 6 s |

These lines of the sign-off run bear on the baseline itself:

```
FAIL  crossings    8 of 9 items passed
        fail unlisted/func: 3 crossings with no [[crossing]] entry: g_rx_count[2].u_count.count_reg[1] (clk_rx) to scan_out[1] (clk_core), ...
FAIL  slack        36 of 42 items passed
        fail hold/shift/SS: -0.02234 ns (at least 0), scan_in[0] to u_tx_port.config_value_reg[12]/SI; 2 of 1146 endpoints miss
```

Both come from the constraints rather than the insertion. The flow SDC times the scan ports against `clk_core`, while the stock chains of the transmit and receive domains begin and end there. Its false hold paths between the clocks then hide the port-to-first-register hold from the flow's repair, which sign-off's shift mode times with every clock related. The same holds for any chain that starts or ends outside the core domain, so the candidate meets it too.

## What failed or was not checked

- The full-size baseline's routed figures are not recorded here. The reduced figures were taken with the branch steps' earlier hold margin of 20 ps, before the steps moved to 10 ps.
- Sign-off's `grid` fails on the supply pins of the 16 dont-touch registers (`ODB-0383`: global_connect skips dont-touch instances), `rtl` fails because the start database predates the current RTL, and `power` and `ir` could not build the bench. None of these is caused by the insertion.
- `drc` and `lvs` were not run on the baseline, and nothing traced or shifted its chains after routing. The chain file is written for `kupang-scan verify` and the shift bench.
- A chain that ends on a register capturing from another clock is reported by the insertion and left in place. The reduced run reported none.

## Full block, run 4

Start key 78f98733 (core at 55% before stitching), insertion key c6e15b8b,
branch steps of commit 073a43d on five cores (hold margin 10 ps, delay cells
allowed for hold repair, BUFx12 tree). Signed off at commit 3d28a18 with
`--only timing,placement,macros,grid,routing,antenna,crossings,structure`
(`build/signoff/link-full-baseline-r4`).

![Baseline chains, full block](chains_full.png)

The stock insertion put all 10,872 scannable registers on 16 chains of 144 to
758, one domain each, with no lockup latch. Its chain to every scan port
starts from the ports at the lower left, so each chain's first and last hops
cross the block.

| Stage | Time | Result |
|---|---|---|
| insertion | 11 s | 16 chains |
| repair and detailed placement | 201 s | |
| tree and repair | 476 s | 3,787 hold cells (HB4xp67), worst setup -107 ps after repair |
| global route and repair | 1,196 s | no overflow, 124 more hold cells |
| detailed route | 8,642 s | 0 violations after the 11th pass |
| final report | 213 s | |

| Sign-off figure | Value |
|---|---|
| Setup slack, func, SS | -13.9 ps at registers (5 of 22,380 endpoints); -125.6 ps at outputs (21 of 328, `u_rx_fifo.read_q_reg[1]` to `rx_data[33]`) |
| Hold slack, func, FF | -2.1 ps (1 of 21,543 endpoints, a scan hop in `u_deskew`) |
| Shift setup slack, SS | +1.600 ns |
| Shift hold slack, FF | -7.3 ps (4 of 11,601 endpoints, from `scan_in` ports to SI) |
| Clock skew, latency | 96 ps, 325 ps (SS) |
| Cell area | 8,112.6 um2, 52,213 cells, 65.1% of the core |
| Wire | 315,850 um, 551,136 vias, 0 router violations |
| Routed scan wire (`kupang-scan scan-wire`) | 21,696 um on 14,560 nets |
| Shift bench on the routed netlist | 16 of 16 chains pass |

```
FAIL  slack        35 of 39 items passed, 363 s
        fail setup/func/SS: -0.013914 ns (at least 0), tx_channel[1] to g_channel[5].g_count[1].u_count.count_reg[30]/D; 5 of 22380 endpoints miss, by 0.03217 ns in all
        fail output_setup/func/SS: -0.12557 ns (at least 0), u_rx_fifo.read_q_reg[1]/QN to rx_data[33]; 21 of 328 endpoints miss, by 0.4789 ns in all
        fail hold/func/FF: -0.00206 ns (at least 0), u_deskew.line_q[0]_reg[238]/QN to u_deskew.line_q[0]_reg[256]/SI; 1 of 21543 endpoints miss, by 0.00206 ns in all
        fail hold/shift/FF: -0.007348 ns (at least 0), scan_in[11] to u_rx_fifo.mem[13]_reg[36]/SI; 4 of 11601 endpoints miss, by 0.01648 ns in all
FAIL  clocks       20 of 22 items passed, 880 s
        fail slew/func/TT: 67.211 ps (at most 60), u_deskew.line_q[0]_reg[256]/CLK; 4 of 10906 pins over
FAIL  electrical   7 of 13 items passed, 362 s
        fail slew/func/SS: 165 pins over; worst clone5366/A 0.3981 ns (at most 0.32), clone5365/A 0.398 ns (at most 0.32)
PASS  routing      4 of 4 items passed, 362 s
PASS  grid         7 of 7 items passed, 32 s
PASS  crossings    9 of 9 items passed, 79 s
```

Grid passes now that the final stage connects the dont-touch registers'
supply pins. The slew misses are at cells that timing repair cloned, and the
clock slew misses at four registers of `u_deskew`. Equivalence passed (29 s,
scan enable and test mode held at 0), and the DRC deck passed on the 45 of
225 windows that sign-off draws, with 19,665 markers in rules that stock
blocks also break, which it does not judge. LVS, power and drop were not
run on this layout.

