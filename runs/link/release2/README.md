# Link controller: release flow for version 2.0.0

`make release-full` in a clean clone of commit d26148c (version 2.0.0 with
the scan-out buffer), with `build/` linked to the shared cache. The start
database and the baseline came from the cache with release 1.0's keys; the
baseline branch itself was rebuilt this session from its placed edit, because
the cache had lost its later stages. The release branch (stitch, reorder in
the tree stage, routing) ran at this commit. The table is `table_d26148c.md`
(written by `flow/release_table.py`), the chains after the tree
`chains_d26148c.png`.

The run missed shift hold at one scan-in port hop, so this commit was not
released. The fix followed in commits e67f0bd and 3bbd7fb (below).

## Result

| Row | Baseline | Release flow | Limit | Result |
|---|---|---|---|---|
| Scannable registers on a chain | | 10,872 of 10,872 | every one | pass |
| Chain lengths | | 16 chains of 679 or 680 | within one | pass |
| `verify`, shift bench, lockup bench | | 0 faults in the structural checks; 16 of 16 chains; 0 mismatches over 2 latches | pass | pass |
| Shift hold, FF, every scan hop (routed SPEF) | | -4.0 ps at `scan_in[1]` to `u_tx_fifo.mem[1]_reg[39]/SI`, 1 hop misses | at least 0 | fail |
| Shift hold, FF (sign-off) | -7.3 ps | -5.7 ps, the same hop | at least 0 | fail |
| Shift hold, SS and TT (sign-off, for information) | +1.2, +1.8 ps | -13.1, -8.8 ps, the same hop | at least 0 | fail |
| Shift setup, SS | +1,799.7 ps | +1,787.0 ps | at least 0 | pass |
| Routed scan wire | 21,696 um | 19,529 um (-10.0%) | below the baseline | pass |
| Register setup, func, SS | -13.9 ps | -9.0 ps | -27.9 ps | pass |
| Output setup, func, SS | -125.6 ps | -32.7 ps | -198.2 ps | pass |
| Register hold, func, FF | -2.1 ps | +4.0 ps | -6.5 ps | pass |
| Output hold, func, FF | +45.7 ps | +47.3 ps | +44.9 ps | pass |
| Router violations, overflow | 0, 0 | 0, 0 | 0, 0 | pass |
| Cell area | 8,112.6 um2 | 7,934.1 um2 (-2.2%) | at most +2% | pass |
| Equivalence, DRC deck, clocks, crossings | pass (clocks fail) | pass | pass | pass |
| Electrical (slew) | fail, 165 pins at SS | fail, 89 pins at SS | pass | fail in both (known issue 16) |
| Stitch stage | | 32 s, planner 4.4 s, 16 scan-out buffers | under 10 minutes | pass |

The table marks the row of shift setup over every scan hop as failed too,
because it reads the `shift_timing` check, which failed on the hold miss;
the setup figure itself has 0 hops below zero. The make stopped at that
check, as it should, and the table was written afterwards by the same command
that `make release-full` runs, once `make -k release-full` had built every
other input.

## The port hop

In the tree stage the pass timed the hop from `scan_in[1]` to its first
register at +23.7 ps at the fast corner, above the port margin of twice
`hold_ns` (20 ps), so it added no delay cell. Routed, it reads -4.0 ps. The
register sits about 115 um from the port, and the shift SDC times every scan
input from each clock's mean arrival, so the hop's hold is the difference
between the capturing register's clock arrival and another clock's mean,
which both move after routing. The drop's run at the same commit missed at
the same port the same way: +18.9 ps in the tree stage, a `BUFx2` delay cell
added to reach the margin, -1.3 ps routed (`../../link_drop/release/README.md`).
No flow step after the pass repairs hold on a port hop, since the flow's SDC
does not time the scan ports against the capturing clocks.

Release 1.0 met this row (+3.5 ps) with the same margin, so the margin had
held by chance there. The fix repairs port hops to four times `hold_ns`
(40 ps), which covers the 28 ps that this hop lost between the tree stage and
the routed SPEF with 12 ps to spare (commit e67f0bd, `doc/specification.rst`,
"Repairs"). Its run was stopped in the tree stage: the pass left chain 0's
port hop open at -27.1 ps, because two delay cells (64 ps) could not bring it
to 40 ps, where the old margin had needed only 47 ps and repaired it. Commit
3bbd7fb gives such a hop the two cells of most delay wherever they reach
`hold_ns`, and lists only a hop that they cannot bring that far.

## Release run (commit 3bbd7fb)

`make -k release-full` in a clean clone of 3bbd7fb, whose `build/` held
copies of the cached start, baseline and baseline sign-off (release 1.0's
keys). The release branch ran at this commit: stitch 30 s (planner 4.5 s, 16
scan-out buffers), place 132 s, tree with the reorder pass 700 s (pass 25.1 s,
25 delay cells), global route 652 s, route 3,249 s. The check of the hops left
to the flow found 0 of 2,219 open. Table `table_3bbd7fb.md`, chains
`chains_3bbd7fb.png`. `make stage-keys` prints the same keys at the later
commits that carry only documents and tests.

| Row | Baseline | Release flow | Limit | Result |
|---|---|---|---|---|
| Scannable registers on a chain, lengths | | 10,872 of 10,872; 16 chains of 679 or 680 | every one, within one | pass |
| `verify`, shift bench, lockup bench | | 0 faults; 16 of 16 chains; 0 mismatches over 2 latches | pass | pass |
| Shift hold, FF, every scan hop (routed SPEF) | | +5.3 ps, 0 hops miss | at least 0 | pass |
| Shift hold, FF (sign-off) | -7.3 ps | +4.6 ps | at least 0 | pass |
| Shift hold, SS and TT (sign-off, for information) | +1.2, +1.8 ps | +27.0, +14.7 ps | at least 0 | pass |
| Shift setup, SS | +1,799.7 ps | +1,778.2 ps | at least 0 | pass |
| Routed scan wire | 21,696 um | 19,525 um (-10.0%) | below the baseline | pass |
| Register setup, func, SS | -13.9 ps | -6.1 ps | -27.9 ps | pass |
| Output setup, func, SS | -125.6 ps | -73.4 ps | -198.2 ps | pass |
| Register hold, func, FF | -2.1 ps | +4.6 ps | -6.5 ps | pass |
| Output hold, func, FF | +45.7 ps | +47.4 ps | +44.9 ps | pass |
| Router violations, overflow | 0, 0 | 0, 0 | 0, 0 | pass |
| Cell area | 8,112.6 um2 | 7,948.5 um2 (-2.0%) | at most +2% | pass |
| Equivalence, DRC deck, clocks, crossings, other sign-off checks | pass (clocks fail) | pass | pass | pass |
| Electrical (slew) | fail, 165 pins at SS | fail, 102 pins at SS | pass | fail in both (known issue 16) |
| Stitch stage | | 30 s | under 10 minutes | pass |

The port hops that missed at d26148c are met: no scan hop is below +5.3 ps on
the routed SPEF, and shift hold at SS, which read -13.1 ps at d26148c, is
+27.0 ps.
