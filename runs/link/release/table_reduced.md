<!-- Written by flow/release_table.py at commit ffde142, tree with uncommitted changes. -->

# Release table

The noise band is `/work/main/runs/link/noise/band_reduced.md`, whose first line reads: unread (/work/main/runs/link/noise/band_reduced.md is missing)

| Input | Path |
|---|---|
| `--baseline-signoff` | `/work/main/build/signoff/release-reduced-baseline` |
| `--release-signoff` | `/work/main/build/signoff/release-reduced-reorder` |
| `--band` | `/work/main/runs/link/noise/band_reduced.md` |
| `--baseline-grt-log` | `/work/main/build/link-reduced/baseline/logs/5_1_grt.log` |
| `--release-grt-log` | `/work/main/build/link-reduced/reorder/logs/5_1_grt.log` |
| `--baseline-wire` | `/work/main/build/link-reduced/release/baseline_wire/baseline.json` |
| `--release-wire` | `/work/main/build/link-reduced/reorder/scan_wire/reorder.json` |
| `--verify` | `/work/main/build/link-reduced/reorder/verify/link_top.verify.json` |
| `--timing` | `/work/main/build/link-reduced/reorder/timing/link_top.verify.json` |
| `--bench` | `/work/main/build/link-reduced/reorder/bench/bench.log` |
| `--lockup` | `/work/main/build/link-reduced/release/lockup/link_top.lockup.json` |
| `--chains` | `/work/main/build/link-reduced/reorder/reorder/link_top.chains.json` |

| Bar | Figure | Baseline | Release | Limit | Result | Source | Note |
|---|---|---|---|---|---|---|---|
| Inputs | baseline sign-off run release-reduced-baseline | read | n/a | readable, after routing | PASS | release-reduced-baseline/report.json | verdict PARTIAL, checks run 16, not run 18 |
| Inputs | release sign-off run release-reduced-reorder | n/a | read | readable, after routing | PASS | release-reduced-reorder/report.json | verdict PARTIAL, checks run 16, not run 18 |
| Chain coverage and integrity | Scannable registers on a chain | n/a | 1,028 of 1,028 | every one | PASS | --verify checks.coverage, figures.on_chains | coverage check pass, 34 registers left off with reasons |
| Chain coverage and integrity | Chain lengths | n/a | 4 chains of 257 to 257 | within 1 | PASS | --chains chains[].length, cells[].kind |  |
| Chain coverage and integrity | Chain lengths, traced | n/a | spread 0 | within 1 | PASS | --verify checks.balance, figures.lengths | balance check pass |
| Chain coverage and integrity | Chains traced | n/a | 0 faults, 12 of 12 checks pass | 0 faults | PASS | --verify faults, checks, chains[].complete |  |
| Chain coverage and integrity | Chains shifted in simulation | n/a | 4 of 4 chains | every chain | PASS | --bench last shift-bench line |  |
| Chain coverage and integrity | Lockup latches drive only scan inputs, structure | n/a | 2 lockup latches, check pass | check passes | PASS | --verify checks.lockups |  |
| Chain coverage and integrity | Lockup latches drive only scan inputs, simulation | n/a | 0 mismatches over 2 lockups | 0 mismatches | PASS | --lockup status, lockups, mismatches | status pass |
| Shift timing | Shift hold, FF | +7.8 ps | +9.5 ps | >= 0 ps | PASS | sign-off slack hold/shift/FF (release-reduced-baseline, release-reduced-reorder) | sign-off item pass |
| Shift timing | Shift hold, FF, output ports | +50.7 ps | +51.1 ps | >= 0 ps | PASS | sign-off slack output_hold/shift/FF (release-reduced-baseline, release-reduced-reorder) | sign-off item pass |
| Shift timing | Shift hold, SS | +33.5 ps | +35.3 ps | >= 0 ps | INFO | sign-off slack hold/shift/SS (release-reduced-baseline, release-reduced-reorder) | sign-off item pass |
| Shift timing | Shift hold, TT | +18.9 ps | +20.1 ps | >= 0 ps | INFO | sign-off slack hold/shift/TT (release-reduced-baseline, release-reduced-reorder) | sign-off item pass |
| Shift timing | Shift hold, FF, every scan hop (routed SPEF) | n/a | +9.5 ps, 0 hops miss | >= 0 ps | PASS | --timing shift_timing.hold_violations, shift_hold_worst_fast_ns | shift_timing check pass, parasitics from SPEF |
| Shift timing | Shift setup, SS | +1850.2 ps | +1848.9 ps | >= 0 ps | PASS | sign-off slack setup/shift/SS (release-reduced-baseline, release-reduced-reorder) | sign-off item pass |
| Shift timing | Shift setup, SS, output ports | +1725.2 ps | +6477.3 ps | >= 0 ps | PASS | sign-off slack output_setup/shift/SS (release-reduced-baseline, release-reduced-reorder) | sign-off item pass |
| Shift timing | Shift setup, SS, every scan hop (routed SPEF) | n/a | +1848.9 ps, 0 hops miss | >= 0 ps | PASS | --timing shift_timing.setup_violations, shift_setup_worst_slow_ns | shift_timing check pass, parasitics from SPEF |
| Scan routing | Routed scan wire | 1,782 um | 1,792 um (+0.5%) | below the baseline | FAIL | --baseline-wire, --release-wire total_um, problems | at or above the baseline |
| Functional mode | Register setup, SS | +386.5 ps | +370.2 ps | unknown | FAIL | sign-off slack setup/func/SS (release-reduced-baseline, release-reduced-reorder), band signoff.setup_func_SS_ns | band: /work/main/runs/link/noise/band_reduced.md is missing |
| Functional mode | Output setup, SS | +663.0 ps | +667.3 ps | unknown | FAIL | sign-off slack output_setup/func/SS (release-reduced-baseline, release-reduced-reorder), band signoff.output_setup_func_SS_ns | band: /work/main/runs/link/noise/band_reduced.md is missing |
| Functional mode | Register hold, FF | +7.8 ps | +9.3 ps | unknown | FAIL | sign-off slack hold/func/FF (release-reduced-baseline, release-reduced-reorder), band signoff.hold_func_FF_ns | band: /work/main/runs/link/noise/band_reduced.md is missing |
| Functional mode | Output hold, FF | +50.7 ps | +51.1 ps | unknown | FAIL | sign-off slack output_hold/func/FF (release-reduced-baseline, release-reduced-reorder), band signoff.output_hold_func_FF_ns | band: /work/main/runs/link/noise/band_reduced.md is missing |
| Functional mode | Register setup, TT | +452.9 ps | +452.9 ps | unknown | FAIL | sign-off slack setup/func/TT (release-reduced-baseline, release-reduced-reorder), band signoff.setup_func_TT_ns | band: /work/main/runs/link/noise/band_reduced.md is missing |
| Functional mode | Output setup, TT | +838.4 ps | +841.4 ps | unknown | FAIL | sign-off slack output_setup/func/TT (release-reduced-baseline, release-reduced-reorder), band signoff.output_setup_func_TT_ns | band: /work/main/runs/link/noise/band_reduced.md is missing |
| Functional mode | Register setup, FF | +463.9 ps | +466.3 ps | unknown | FAIL | sign-off slack setup/func/FF (release-reduced-baseline, release-reduced-reorder), band signoff.setup_func_FF_ns | band: /work/main/runs/link/noise/band_reduced.md is missing |
| Functional mode | Output setup, FF | +933.0 ps | +935.7 ps | unknown | FAIL | sign-off slack output_setup/func/FF (release-reduced-baseline, release-reduced-reorder), band signoff.output_setup_func_FF_ns | band: /work/main/runs/link/noise/band_reduced.md is missing |
| Functional mode | Register hold, SS | +33.3 ps | +35.3 ps | unknown | FAIL | sign-off slack hold/func/SS (release-reduced-baseline, release-reduced-reorder), band signoff.hold_func_SS_ns | band: /work/main/runs/link/noise/band_reduced.md is missing |
| Functional mode | Register hold, TT | +17.4 ps | +18.7 ps | unknown | FAIL | sign-off slack hold/func/TT (release-reduced-baseline, release-reduced-reorder), band signoff.hold_func_TT_ns | band: /work/main/runs/link/noise/band_reduced.md is missing |
| Functional mode | Recovery, removal, pulse width and period, every mode and corner | 15 of 15 pass | 15 of 15 pass | every item passes | PASS | sign-off slack, items other than setup and hold (release-reduced-baseline, release-reduced-reorder) |  |
| Functional mode | Router violations | 0 | 0 | unknown | FAIL | sign-off routing figure router_violations (release-reduced-baseline, release-reduced-reorder), band signoff.router_violations | band: /work/main/runs/link/noise/band_reduced.md is missing |
| Functional mode | Global-route overflow | 0 | 0 | unknown | FAIL | --baseline-grt-log, --release-grt-log last Total row, band grt_overflow | band: /work/main/runs/link/noise/band_reduced.md is missing |
| Functional mode | Cell area | 807.9 um2 | 803.2 um2 (-0.6%) | <= 824.1 um2 (+2%) | PASS | sign-off placement figure cell_area_um2 (release-reduced-baseline, release-reduced-reorder) |  |
| Functional mode | Equivalence with scan off | pass, 6 of 6 items | pass, 6 of 6 items | pass | PASS | sign-off equiv (release-reduced-baseline, release-reduced-reorder) |  |
| Functional mode | DRC deck | pass, 3 of 3 items, drc_violations 0 | pass, 3 of 3 items, drc_violations 0 | pass | PASS | sign-off drc, figure drc_violations (release-reduced-baseline, release-reduced-reorder) |  |
| Sign-off | clocks check | pass, 22 of 22 items | pass, 22 of 22 items | pass | PASS | sign-off clocks (release-reduced-baseline, release-reduced-reorder) |  |
| Sign-off | crossings check | pass, 9 of 9 items | pass, 9 of 9 items | pass | PASS | sign-off crossings (release-reduced-baseline, release-reduced-reorder) |  |
| Sign-off | electrical check | pass, 13 of 13 items | pass, 13 of 13 items | pass | PASS | sign-off electrical (release-reduced-baseline, release-reduced-reorder) |  |
| Sign-off | grid check | pass, 7 of 7 items | pass, 7 of 7 items | pass | PASS | sign-off grid (release-reduced-baseline, release-reduced-reorder) |  |
| Sign-off | placement check | pass, 4 of 4 items | pass, 4 of 4 items | pass | PASS | sign-off placement (release-reduced-baseline, release-reduced-reorder) |  |
| Sign-off | routing check | pass, 4 of 4 items | pass, 4 of 4 items | pass | PASS | sign-off routing (release-reduced-baseline, release-reduced-reorder) |  |
| Sign-off | structure check | pass, 7 of 7 items | pass, 7 of 7 items | pass | PASS | sign-off structure (release-reduced-baseline, release-reduced-reorder) |  |
| Sign-off | macros check | pass, 7 of 7 items | pass, 7 of 7 items | pass | PASS | sign-off macros (release-reduced-baseline, release-reduced-reorder) |  |
| Sign-off | corners check | pass, 11 of 11 items | pass, 11 of 11 items | pass | PASS | sign-off corners (release-reduced-baseline, release-reduced-reorder) |  |
| Sign-off | parasitics check | pass, 3 of 3 items | pass, 3 of 3 items | pass | PASS | sign-off parasitics (release-reduced-baseline, release-reduced-reorder) |  |
| Sign-off | constrained check | pass, 19 of 19 items | pass, 19 of 19 items | pass | PASS | sign-off constrained (release-reduced-baseline, release-reduced-reorder) |  |
| Sign-off | exceptions check | pass, 3 of 3 items | pass, 3 of 3 items | pass | PASS | sign-off exceptions (release-reduced-baseline, release-reduced-reorder) |  |
| Sign-off | sdc check | pass, 24 of 24 items | pass, 24 of 24 items | pass | PASS | sign-off sdc (release-reduced-baseline, release-reduced-reorder) |  |

13 of 45 judged rows fail, and 2 rows are for information.
