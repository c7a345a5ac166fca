# Empty-cache build under make -j2

`make -j2 release-reduced` ran in a clean clone of commit d0c1d47 with an
empty build folder and an empty HOME, on a machine that was running three
full-size branches at the same time (load average about 20). The start's
synthesis and floorplan goals ran one after the other in one ORFS make
(`make -j1 ... do-1_synth do-floorplan`), the floorplan read the finished
`1_synth.odb`, and every stage through sign-off and the table ran. The whole
target took 924 s and ended with make's status 2, because the table has
failing rows.

| Row | Baseline | Release | Result |
|---|---|---|---|
| Scannable registers on a chain | | 1,028 of 1,028 | pass |
| Chain lengths | | 4 chains of 257 | pass |
| Shift hold, FF, every scan hop | | +9.7 ps, 0 hops miss | pass |
| Shift setup, SS | +1,848.6 ps | +1,847.8 ps | pass |
| Routed scan wire | 1,713 um | 1,812 um (+5.8%) | fail |
| Cell area | 807.9 um2 | 804.9 um2 (-0.4%) | pass |
| Equivalence with scan off | pass | pass | pass |
| Functional setup, hold, router violations, overflow (12 rows) | | | fail, no reduced noise band |

The functional rows fail for the same reason as in the release 1.0 record:
no noise band was ever run at the reduced size, so the table cannot judge
them. The scan-wire row was already a miss at release 1.0 (known issue 17,
1,792 against 1,782 um at commit ffde142). Here the baseline routed 69 um
shorter and the release flow 20 um longer than in that record. Whether the
reduced baseline's stage keys at ffde142 equal those of this commit was not
checked. The release flow's tool has changed since (the flow-view check and
the scan-out hop). The difference was not investigated further.

The full-size target was not rerun from an empty cache in this session. Its
start and branches are too long to run beside the AES-GCM and drop runs.
