# Netlist drop: start and release flow on the RTL of 1950b51

Commit 1950b51 changes the drop's own `link_replay.sv` as it changes the
released one (`../../link/copy_mend/README.md`), which adds one register and
changes every stage key. In a clone of 1950b51 whose `build/` is the
machine's cache, `make -k BLOCK=link_drop branch-baseline-full` built the
start and the baseline, `make -k BLOCK=link_drop reorder-routed-full` the
release branch once the link controller's reorder tree stage existed, and
`make -k -j2 BLOCK=link_drop release-full` the checks, both sign-offs and the
table, all with `BRANCH_CORES_full=7`. The link controller's branches and
noise reruns and a CI run ran beside them. A run-time guard outside the
repository held each detailed route with SIGSTOP until its expected peak
memory fitted; it paused the baseline's route twice for a few minutes when
memory ran low. The table is `table_1950b51.md` (written by
`flow/release_table.py`, against the drop's noise band of the RTL before the
mends, `../noise/band_full.md`), the chains after the tree
`chains_1950b51.png`.

## Start

Synthesis 83 s, floorplan 64 s, placement 333 s: 11,121 flip-flops (11,089
scannable, 16 without a scan twin, 16 dont-touch), 550 in synchronizer runs,
6,868 behind 101 clock gates. Per clock: `clk_core` 4,574, `clk_rx` 4,824
rising and 144 falling, `clk_tx` 1,579.

## Release branch

`stitch --previous` on the link controller's reorder tree stage of the same
commit took the plain stitch, as before: the kept chains cost 49,919 um
against 46,713 um, and matched to the ports of the previous chains 8,899 kept
registers changed chain or position (stage 74 s, planning 31.6 s). The
reorder pass moved 472 registers, added 25 delay cells and left 1,955 hops to
the flow's hold repair; the check of those hops found 0 of 1,955 open.

## Result against the band before the mends

1 of 39 judged rows fails: sign-off's electrical check in the release flow.

| Row | Baseline | Release flow | Limit | Result |
|---|---|---|---|---|
| Scannable registers on a chain, lengths | | 11,089 of 11,089; 16 chains of 693 or 694 | every one, within one | pass |
| `verify`, shift bench, lockup bench | | 0 faults, 12 of 12 checks; 16 of 16 chains; 0 mismatches over 2 latches | pass | pass |
| Shift hold, FF (sign-off) | -5.4 ps | +4.2 ps (+28.9 ps at SS) | at least 0 | pass |
| Shift hold, FF, every scan hop (routed SPEF) | | +5.2 ps, 0 hops miss | at least 0 | pass |
| Shift setup, SS | +1,781.8 ps | +1,771.6 ps | at least 0 | pass |
| Routed scan wire | 21,595 um | 19,513 um (-9.6%) | below the baseline | pass |
| Register setup, func, SS | -13.3 ps | +17.9 ps | -33.4 ps | pass |
| Output setup, func, SS | -176.0 ps | -40.6 ps | -223.6 ps | pass |
| Register hold, func, FF | +5.2 ps | +4.2 ps | +3.9 ps | pass |
| Output hold, func, FF | +41.9 ps | +44.2 ps | +40.1 ps | pass |
| Router violations, global-route overflow | 0, 0 | 0, 0 | 0, 0 | pass |
| Cell area | 8,208.1 um2 | 8,067.7 um2 (-1.7%) | at most +2% | pass |
| Equivalence, DRC deck, clocks, crossings and the other sign-off checks | pass (crossings fail) | pass | pass | pass |
| Electrical (slew) | pass, 13 of 13 items | fail, 24 pins at SS, 33 at FF, worst `clone7440/A` 384.5 ps at FF | at most 320 ps | fail |

The clocks check passes in both branches (22 of 22 items), with one SRAM a
clock leaf. The baseline's crossings check fails as on the link controller.

## The electrical miss

Read from the routed database with OpenROAD: the worst pins are on net
`net4815`, which a BUFx24 (`load_slew4831`) drives to 84 scan-enable pins and
6 buffer inputs within a box of 25.1 um half-perimeter. That buffer is the
last of a chain of BUFx24 named `load_slew*` on the scan-enable tree
(`load_slew4832` drives 35 scan-enable pins and `load_slew4831`,
`load_slew4833` 49 and `load_slew4832`). `load_slew` is the name that
`repair_design` gives the buffers of its load splitting; which of the
flow's calls of it inserted these was not read.
The slew repair after timing repair (`flow/slew_repair.tcl`, 20% margin on
the global-route estimate) found 14 violations in this branch and inserted
15 buffers in 13 nets. Why the routed slew on `net4815` is 12 to 20% over the
limit at every corner, where the estimate passed, was not traced. At
686333c the release flow missed the same check on another net, one of 88
NAND2 inputs behind a placement buffer.

## Stages

| Stage | Baseline | Release flow |
|---|---|---|
| Scan insertion | 13 s | stitch 74 s |
| Place | 159 s | 202 s |
| Tree | 388 s | 1,064 s (reorder pass 328 s) |
| Global route | 1,073 s | 1,164 s |
| Detailed route | 6,876 s (peak 18.4 GiB) | 9,797 s, of which 85 minutes held (peak 17.2 GiB) |
| Final | 269 s | 210 s |

## Noise band on this RTL

The drop's three baseline reruns (rotated chains, router seeds 1 to 3) were
built to global routing at nice 19 with the stage targets of
`make stage-keys`, then each to its final stage at seven threads, two at a
time (rerun 1 beside the link controller's rerun 2, then reruns 2 and 3
together). `make -k BLOCK=link_drop noise-full BRANCH_CORES_full=7` in the
clone of 1950b51 then signed off the baseline and the three reruns
(`--only slack,placement,routing`; each fails the slack check on the stock
chains' shift hold, as the band expects, and writes every figure) and wrote
the band, committed as `band_1950b51.md` (written by `flow/noise_band.py`,
with its first line added).

| Rerun | Tree | Global route | Detailed route | Peak | Violations |
|---|---|---|---|---|---|
| 1 | 958 s | 2,059 s | 4,056 s | 18.1 GiB | 0 |
| 2 | 992 s | 2,122 s | 4,048 s | 18.5 GiB | 0 |
| 3 | 1,051 s | 2,090 s | 4,959 s | 18.0 GiB | 0 |

The band's spreads in the rows that the functional bar reads: register setup
at SS 24.6 ps, output setup at SS 42.0 ps, register hold at FF 4.9 ps,
output hold at FF 1.6 ps, cell area 9.6 um2. The drop's band of 686333c
(`../mended/band_686333c.md`) read 43.3, 82.2, 3.9 and 2.7 ps in the same
rows.

## Result against its own band

`table_1950b51_own_band.md` (written by `flow/release_table.py` from the
same sign-offs as `table_1950b51.md`, with `--band` on this band): 1 of 39
judged rows fails, the same one, the electrical check of the release flow
(above). The functional limits move within the band: register setup at SS
-37.8 ps (release +17.9 ps), output setup at SS -218.0 ps (-40.6 ps),
register hold at FF +0.3 ps (+4.2 ps), output hold at FF +40.2 ps
(+44.2 ps); the release flow meets each.
