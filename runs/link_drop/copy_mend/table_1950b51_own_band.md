<!-- Written by flow/release_table.py at commit 1950b51, clean tree. -->

# Release table

The noise band is `/work/run-final/build/link_drop/link-full/noise/band.md`, whose first line reads: | Figure | baseline | noise-1 | noise-2 | noise-3 | Spread |

| Input | Path |
|---|---|
| `--baseline-signoff` | `/work/run-final/build/link_drop/signoff/release-full-baseline` |
| `--release-signoff` | `/work/run-final/build/link_drop/signoff/release-full-reorder` |
| `--band` | `/work/run-final/build/link_drop/link-full/noise/band.md` |
| `--baseline-grt-log` | `/work/run-final/build/link_drop/link-full/baseline/logs/5_1_grt.log` |
| `--release-grt-log` | `/work/run-final/build/link_drop/link-full/reorder/logs/5_1_grt.log` |
| `--baseline-wire` | `/work/run-final/build/link_drop/link-full/release/baseline_wire/baseline.json` |
| `--release-wire` | `/work/run-final/build/link_drop/link-full/reorder/scan_wire/reorder.json` |
| `--verify` | `/work/run-final/build/link_drop/link-full/reorder/verify/link_top.verify.json` |
| `--timing` | `/work/run-final/build/link_drop/link-full/reorder/timing/link_top.verify.json` |
| `--bench` | `/work/run-final/build/link_drop/link-full/reorder/bench/bench.log` |
| `--lockup` | `/work/run-final/build/link_drop/link-full/release/lockup/link_top.lockup.json` |
| `--chains` | `/work/run-final/build/link_drop/link-full/reorder/reorder/link_top.chains.json` |

| Bar | Figure | Baseline | Release | Limit | Result | Source | Note |
|---|---|---|---|---|---|---|---|
| Inputs | baseline sign-off run release-full-baseline | read | n/a | readable, after routing | PASS | release-full-baseline/report.json | verdict FAIL, checks run 16, not run 18 |
| Inputs | release sign-off run release-full-reorder | n/a | read | readable, after routing | PASS | release-full-reorder/report.json | verdict FAIL, checks run 16, not run 18 |
| Chain coverage and integrity | Scannable registers on a chain | n/a | 11,089 of 11,089 | every one | PASS | --verify checks.coverage, figures.on_chains | coverage check pass, 32 registers left off with reasons |
| Chain coverage and integrity | Chain lengths | n/a | 16 chains of 693 to 694 | within 1 | PASS | --chains chains[].length, cells[].kind |  |
| Chain coverage and integrity | Chain lengths, traced | n/a | spread 1 | within 1 | PASS | --verify checks.balance, figures.lengths | balance check pass |
| Chain coverage and integrity | Chains traced | n/a | 0 faults, 12 of 12 checks pass | 0 faults | PASS | --verify faults, checks, chains[].complete |  |
| Chain coverage and integrity | Chains shifted in simulation | n/a | 16 of 16 chains | every chain | PASS | --bench last shift-bench line |  |
| Chain coverage and integrity | Lockup latches drive only scan inputs, structure | n/a | 2 lockup latches, check pass | check passes | PASS | --verify checks.lockups |  |
| Chain coverage and integrity | Lockup latches drive only scan inputs, simulation | n/a | 0 mismatches over 2 lockups | 0 mismatches | PASS | --lockup status, lockups, mismatches | status pass |
| Shift timing | Shift hold, FF | -5.4 ps | +4.2 ps | >= 0 ps | PASS | sign-off slack hold/shift/FF (release-full-baseline, release-full-reorder) | sign-off item pass |
| Shift timing | Shift hold, FF, output ports | +41.9 ps | +44.2 ps | >= 0 ps | PASS | sign-off slack output_hold/shift/FF (release-full-baseline, release-full-reorder) | sign-off item pass |
| Shift timing | Shift hold, SS | -15.4 ps | +28.9 ps | >= 0 ps | INFO | sign-off slack hold/shift/SS (release-full-baseline, release-full-reorder) | sign-off item pass |
| Shift timing | Shift hold, TT | -6.5 ps | +16.3 ps | >= 0 ps | INFO | sign-off slack hold/shift/TT (release-full-baseline, release-full-reorder) | sign-off item pass |
| Shift timing | Shift hold, FF, every scan hop (routed SPEF) | n/a | +5.2 ps, 0 hops miss | >= 0 ps | PASS | --timing shift_timing.hold_violations, shift_hold_worst_fast_ns | shift_timing check pass, parasitics from SPEF |
| Shift timing | Shift setup, SS | +1781.8 ps | +1771.6 ps | >= 0 ps | PASS | sign-off slack setup/shift/SS (release-full-baseline, release-full-reorder) | sign-off item pass |
| Shift timing | Shift setup, SS, output ports | +1527.6 ps | +5769.4 ps | >= 0 ps | PASS | sign-off slack output_setup/shift/SS (release-full-baseline, release-full-reorder) | sign-off item pass |
| Shift timing | Shift setup, SS, every scan hop (routed SPEF) | n/a | +1770.6 ps, 0 hops miss | >= 0 ps | PASS | --timing shift_timing.setup_violations, shift_setup_worst_slow_ns | shift_timing check pass, parasitics from SPEF |
| Scan routing | Routed scan wire | 21,595 um | 19,513 um (-9.6%) | below the baseline | PASS | --baseline-wire, --release-wire total_um, problems |  |
| Functional mode | Register setup, SS | -13.3 ps | +17.9 ps | -37.8 ps | PASS | sign-off slack setup/func/SS (release-full-baseline, release-full-reorder), band signoff.setup_func_SS_ns | within the band |
| Functional mode | Output setup, SS | -176.0 ps | -40.6 ps | -218.0 ps | PASS | sign-off slack output_setup/func/SS (release-full-baseline, release-full-reorder), band signoff.output_setup_func_SS_ns | within the band |
| Functional mode | Register hold, FF | +5.2 ps | +4.2 ps | +0.3 ps | PASS | sign-off slack hold/func/FF (release-full-baseline, release-full-reorder), band signoff.hold_func_FF_ns | within the band |
| Functional mode | Output hold, FF | +41.9 ps | +44.2 ps | +40.2 ps | PASS | sign-off slack output_hold/func/FF (release-full-baseline, release-full-reorder), band signoff.output_hold_func_FF_ns | within the band |
| Functional mode | Register setup, TT | +385.1 ps | +405.8 ps | +369.3 ps | INFO | sign-off slack setup/func/TT (release-full-baseline, release-full-reorder), band signoff.setup_func_TT_ns | within the band |
| Functional mode | Output setup, TT | +166.1 ps | +307.8 ps | +140.6 ps | INFO | sign-off slack output_setup/func/TT (release-full-baseline, release-full-reorder), band signoff.output_setup_func_TT_ns | within the band |
| Functional mode | Register setup, FF | +433.2 ps | +442.0 ps | +428.1 ps | INFO | sign-off slack setup/func/FF (release-full-baseline, release-full-reorder), band signoff.setup_func_FF_ns | within the band |
| Functional mode | Output setup, FF | +355.7 ps | +476.4 ps | +321.2 ps | INFO | sign-off slack output_setup/func/FF (release-full-baseline, release-full-reorder), band signoff.output_setup_func_FF_ns | within the band |
| Functional mode | Register hold, SS | +8.1 ps | +21.8 ps | -12.1 ps | INFO | sign-off slack hold/func/SS (release-full-baseline, release-full-reorder), band signoff.hold_func_SS_ns | within the band |
| Functional mode | Register hold, TT | +8.8 ps | +11.9 ps | +0.6 ps | INFO | sign-off slack hold/func/TT (release-full-baseline, release-full-reorder), band signoff.hold_func_TT_ns | within the band |
| Functional mode | Recovery, removal, pulse width and period, every mode and corner | 15 of 15 pass | 15 of 15 pass | every item passes | PASS | sign-off slack, items other than setup and hold (release-full-baseline, release-full-reorder) |  |
| Functional mode | Router violations | 0 | 0 | <= 0 | PASS | sign-off routing figure router_violations (release-full-baseline, release-full-reorder), band signoff.router_violations |  |
| Functional mode | Global-route overflow | 0 | 0 | <= 0 | PASS | --baseline-grt-log, --release-grt-log last Total row, band grt_overflow |  |
| Functional mode | Cell area | 8,208.1 um2 | 8,067.7 um2 (-1.7%) | <= 8,372.2 um2 (+2%) | PASS | sign-off placement figure cell_area_um2 (release-full-baseline, release-full-reorder) |  |
| Functional mode | Equivalence with scan off | pass, 6 of 6 items | pass, 6 of 6 items | pass | PASS | sign-off equiv (release-full-baseline, release-full-reorder) |  |
| Functional mode | DRC deck | pass, 3 of 3 items, drc_violations 0 | pass, 3 of 3 items, drc_violations 0 | pass | PASS | sign-off drc, figure drc_violations (release-full-baseline, release-full-reorder) |  |
| Sign-off | clocks check | pass, 22 of 22 items | pass, 22 of 22 items | pass | PASS | sign-off clocks (release-full-baseline, release-full-reorder) |  |
| Sign-off | crossings check | fail, 7 of 8 items | pass, 8 of 8 items | pass | PASS | sign-off crossings (release-full-baseline, release-full-reorder) |  |
| Sign-off | electrical check | pass, 13 of 13 items | fail, 7 of 13 items | pass | FAIL | sign-off electrical (release-full-baseline, release-full-reorder) | slew/func/SS: 24 pins over; worst clone7440/A 0.3614 ns (at most 0.32), u_deskew.line_q[0]_reg[407]/SE 0.3612 ns (at most 0.32); slew/func/TT: 24 pins over; worst clone7440/A 0.3644 ns (at most 0.32), u_deskew.line_q[0]_reg[407]/SE 0.3641 ns (at most 0.32) |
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
