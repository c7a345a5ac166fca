<!-- Written by flow/release_table.py at commit 1950b51, clean tree. -->

# Release table

The noise band is `/work/run-final/build/link-full/noise/band.md`, whose first line reads: | Figure | baseline | noise-1 | noise-2 | noise-3 | Spread |

| Input | Path |
|---|---|
| `--baseline-signoff` | `/work/run-final/build/signoff/release-full-baseline` |
| `--release-signoff` | `/work/run-final/build/signoff/release-full-reorder` |
| `--band` | `/work/run-final/build/link-full/noise/band.md` |
| `--baseline-grt-log` | `/work/run-final/build/link-full/baseline/logs/5_1_grt.log` |
| `--release-grt-log` | `/work/run-final/build/link-full/reorder/logs/5_1_grt.log` |
| `--baseline-wire` | `/work/run-final/build/link-full/release/baseline_wire/baseline.json` |
| `--release-wire` | `/work/run-final/build/link-full/reorder/scan_wire/reorder.json` |
| `--verify` | `/work/run-final/build/link-full/reorder/verify/link_top.verify.json` |
| `--timing` | `/work/run-final/build/link-full/reorder/timing/link_top.verify.json` |
| `--bench` | `/work/run-final/build/link-full/reorder/bench/bench.log` |
| `--lockup` | `/work/run-final/build/link-full/release/lockup/link_top.lockup.json` |
| `--chains` | `/work/run-final/build/link-full/reorder/reorder/link_top.chains.json` |

| Bar | Figure | Baseline | Release | Limit | Result | Source | Note |
|---|---|---|---|---|---|---|---|
| Inputs | baseline sign-off run release-full-baseline | read | n/a | readable, after routing | PASS | release-full-baseline/report.json | verdict FAIL, checks run 16, not run 18 |
| Inputs | release sign-off run release-full-reorder | n/a | read | readable, after routing | PASS | release-full-reorder/report.json | verdict PARTIAL, checks run 16, not run 18 |
| Chain coverage and integrity | Scannable registers on a chain | n/a | 10,950 of 10,950 | every one | PASS | --verify checks.coverage, figures.on_chains | coverage check pass, 32 registers left off with reasons |
| Chain coverage and integrity | Chain lengths | n/a | 16 chains of 684 to 685 | within 1 | PASS | --chains chains[].length, cells[].kind |  |
| Chain coverage and integrity | Chain lengths, traced | n/a | spread 1 | within 1 | PASS | --verify checks.balance, figures.lengths | balance check pass |
| Chain coverage and integrity | Chains traced | n/a | 0 faults, 12 of 12 checks pass | 0 faults | PASS | --verify faults, checks, chains[].complete |  |
| Chain coverage and integrity | Chains shifted in simulation | n/a | 16 of 16 chains | every chain | PASS | --bench last shift-bench line |  |
| Chain coverage and integrity | Lockup latches drive only scan inputs, structure | n/a | 2 lockup latches, check pass | check passes | PASS | --verify checks.lockups |  |
| Chain coverage and integrity | Lockup latches drive only scan inputs, simulation | n/a | 0 mismatches over 2 lockups | 0 mismatches | PASS | --lockup status, lockups, mismatches | status pass |
| Shift timing | Shift hold, FF | -11.0 ps | +3.2 ps | >= 0 ps | PASS | sign-off slack hold/shift/FF (release-full-baseline, release-full-reorder) | sign-off item pass |
| Shift timing | Shift hold, FF, output ports | +47.7 ps | +45.2 ps | >= 0 ps | PASS | sign-off slack output_hold/shift/FF (release-full-baseline, release-full-reorder) | sign-off item pass |
| Shift timing | Shift hold, SS | -17.5 ps | +25.7 ps | >= 0 ps | INFO | sign-off slack hold/shift/SS (release-full-baseline, release-full-reorder) | sign-off item pass |
| Shift timing | Shift hold, TT | -12.3 ps | +14.8 ps | >= 0 ps | INFO | sign-off slack hold/shift/TT (release-full-baseline, release-full-reorder) | sign-off item pass |
| Shift timing | Shift hold, FF, every scan hop (routed SPEF) | n/a | +3.2 ps, 0 hops miss | >= 0 ps | PASS | --timing shift_timing.hold_violations, shift_hold_worst_fast_ns | shift_timing check pass, parasitics from SPEF |
| Shift timing | Shift setup, SS | +1812.0 ps | +1776.4 ps | >= 0 ps | PASS | sign-off slack setup/shift/SS (release-full-baseline, release-full-reorder) | sign-off item pass |
| Shift timing | Shift setup, SS, output ports | +1527.1 ps | +5828.6 ps | >= 0 ps | PASS | sign-off slack output_setup/shift/SS (release-full-baseline, release-full-reorder) | sign-off item pass |
| Shift timing | Shift setup, SS, every scan hop (routed SPEF) | n/a | +1774.3 ps, 0 hops miss | >= 0 ps | PASS | --timing shift_timing.setup_violations, shift_setup_worst_slow_ns | shift_timing check pass, parasitics from SPEF |
| Scan routing | Routed scan wire | 21,285 um | 19,764 um (-7.1%) | below the baseline | PASS | --baseline-wire, --release-wire total_um, problems |  |
| Functional mode | Register setup, SS | +19.2 ps | +23.3 ps | +5.7 ps | PASS | sign-off slack setup/func/SS (release-full-baseline, release-full-reorder), band signoff.setup_func_SS_ns | within the band |
| Functional mode | Output setup, SS | -62.4 ps | +18.6 ps | -134.1 ps | PASS | sign-off slack output_setup/func/SS (release-full-baseline, release-full-reorder), band signoff.output_setup_func_SS_ns | within the band |
| Functional mode | Register hold, FF | +2.9 ps | +3.2 ps | -0.8 ps | PASS | sign-off slack hold/func/FF (release-full-baseline, release-full-reorder), band signoff.hold_func_FF_ns | within the band |
| Functional mode | Output hold, FF | +47.7 ps | +45.2 ps | +45.3 ps | FAIL | sign-off slack output_hold/func/FF (release-full-baseline, release-full-reorder), band signoff.output_hold_func_FF_ns | beyond the band |
| Functional mode | Register setup, TT | +412.8 ps | +409.4 ps | +401.9 ps | INFO | sign-off slack setup/func/TT (release-full-baseline, release-full-reorder), band signoff.setup_func_TT_ns | within the band |
| Functional mode | Output setup, TT | +319.3 ps | +361.2 ps | +279.8 ps | INFO | sign-off slack output_setup/func/TT (release-full-baseline, release-full-reorder), band signoff.output_setup_func_TT_ns | within the band |
| Functional mode | Register setup, FF | +439.7 ps | +446.7 ps | +434.4 ps | INFO | sign-off slack setup/func/FF (release-full-baseline, release-full-reorder), band signoff.setup_func_FF_ns | within the band |
| Functional mode | Output setup, FF | +516.6 ps | +537.9 ps | +500.9 ps | INFO | sign-off slack output_setup/func/FF (release-full-baseline, release-full-reorder), band signoff.output_setup_func_FF_ns | within the band |
| Functional mode | Register hold, SS | +22.0 ps | +23.1 ps | +12.3 ps | INFO | sign-off slack hold/func/SS (release-full-baseline, release-full-reorder), band signoff.hold_func_SS_ns | within the band |
| Functional mode | Register hold, TT | +10.5 ps | +13.4 ps | +5.4 ps | INFO | sign-off slack hold/func/TT (release-full-baseline, release-full-reorder), band signoff.hold_func_TT_ns | within the band |
| Functional mode | Recovery, removal, pulse width and period, every mode and corner | 15 of 15 pass | 15 of 15 pass | every item passes | PASS | sign-off slack, items other than setup and hold (release-full-baseline, release-full-reorder) |  |
| Functional mode | Router violations | 0 | 0 | <= 0 | PASS | sign-off routing figure router_violations (release-full-baseline, release-full-reorder), band signoff.router_violations |  |
| Functional mode | Global-route overflow | 0 | 0 | <= 0 | PASS | --baseline-grt-log, --release-grt-log last Total row, band grt_overflow |  |
| Functional mode | Cell area | 8,101.7 um2 | 7,974.0 um2 (-1.6%) | <= 8,263.7 um2 (+2%) | PASS | sign-off placement figure cell_area_um2 (release-full-baseline, release-full-reorder) |  |
| Functional mode | Equivalence with scan off | pass, 6 of 6 items | pass, 6 of 6 items | pass | PASS | sign-off equiv (release-full-baseline, release-full-reorder) |  |
| Functional mode | DRC deck | pass, 3 of 3 items, drc_violations 0 | pass, 3 of 3 items, drc_violations 0 | pass | PASS | sign-off drc, figure drc_violations (release-full-baseline, release-full-reorder) |  |
| Sign-off | clocks check | pass, 22 of 22 items | pass, 22 of 22 items | pass | PASS | sign-off clocks (release-full-baseline, release-full-reorder) |  |
| Sign-off | crossings check | fail, 8 of 9 items | pass, 9 of 9 items | pass | PASS | sign-off crossings (release-full-baseline, release-full-reorder) |  |
| Sign-off | electrical check | pass, 13 of 13 items | pass, 13 of 13 items | pass | PASS | sign-off electrical (release-full-baseline, release-full-reorder) |  |
| Sign-off | grid check | pass, 7 of 7 items | pass, 7 of 7 items | pass | PASS | sign-off grid (release-full-baseline, release-full-reorder) |  |
| Sign-off | placement check | pass, 4 of 4 items | pass, 4 of 4 items | pass | PASS | sign-off placement (release-full-baseline, release-full-reorder) |  |
| Sign-off | routing check | pass, 4 of 4 items | pass, 4 of 4 items | pass | PASS | sign-off routing (release-full-baseline, release-full-reorder) |  |
| Sign-off | structure check | pass, 7 of 7 items | pass, 7 of 7 items | pass | PASS | sign-off structure (release-full-baseline, release-full-reorder) |  |
| Sign-off | macros check | pass, 7 of 7 items | pass, 7 of 7 items | pass | PASS | sign-off macros (release-full-baseline, release-full-reorder) |  |
| Sign-off | corners check | pass, 11 of 11 items | pass, 11 of 11 items | pass | PASS | sign-off corners (release-full-baseline, release-full-reorder) |  |
| Sign-off | parasitics check | pass, 3 of 3 items | pass, 3 of 3 items | pass | PASS | sign-off parasitics (release-full-baseline, release-full-reorder) |  |
| Sign-off | constrained check | pass, 19 of 19 items | pass, 19 of 19 items | pass | PASS | sign-off constrained (release-full-baseline, release-full-reorder) |  |
| Sign-off | exceptions check | pass, 3 of 3 items | pass, 3 of 3 items | pass | PASS | sign-off exceptions (release-full-baseline, release-full-reorder) |  |
| Sign-off | sdc check | pass, 24 of 24 items | pass, 24 of 24 items | pass | PASS | sign-off sdc (release-full-baseline, release-full-reorder) |  |

1 of 39 judged rows fail, and 8 rows are for information.
