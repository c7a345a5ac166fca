# User guide run

The user guide (`doc/user_guide.rst`) was followed from start to end at
commit 038ff01 on the reduced link controller, as a first-time user would.
The checkout was a fresh clone whose `build/` pointed to an empty cache
folder, so every stage ran from the RTL. Each command was pasted as the guide
writes it. `BRANCH_CORES_reduced=4 LINK_CORES_reduced=4` was added to every
make line and `KUPANG_THREADS=4` was set in the shell. Nothing else was added.
The machine was shared with other flow runs, at a load average of 9 to 27 on
15 cores.

Every command of the guide's code blocks ended with the exit status that
the guide gives. One make target named in its text, `make scan-wire-reduced`,
failed because the machine's memory guard killed its baseline route. The
printed output matched the guide except for the figures
of the reorder pass and the routed scan wire that follows from them. The
guide's figures come from a run at 13023e6, and the reorder pass's move
search changed after that run (957b269), so the guide is out of date there.
The tool is not at fault. The reduced branch routed in 23 minutes, against
the guide's 36.

## Commands

The commands are listed in the guide's order. The library and lockup demo
commands were run while the reorder branch routed, because they do not read
it. Times are wall-clock seconds. A `make reorder-routed-reduced` that is up
to date took 2 to 3 s, and `kit=$(...)` about 1 s. Each section repeats
these two, and they are left out below. All of those repeats also passed.

| Section | Command | Status | Time (s) | Output as the guide says |
|---|---|---|---|---|
| Getting started | `kit=$(flow/candidate_kit.sh tests/cases/link/orfs/config_reduced.mk)` | 0 | 0.7 | yes |
| Getting started | `echo $kit` | 0 | 0.0 | yes, three LEFs and six Liberty files a corner |
| stitch | `make link-start-reduced` | 0 | 141 | yes (guide 2 minutes) |
| stitch | `mkdir -p build/guide` | 0 | 0.0 | yes |
| stitch | `python3 -m kupang_scan stitch $kit --odb build/link-reduced/start/start.odb ...` | 0 | 13.9 | yes, the six quoted lines (guide 10 s) |
| reorder | `make reorder-routed-reduced` (first run) | 0 | 1,365 | figures differ, see below (guide 36 minutes) |
| reorder | `python3 -m kupang_scan reorder $kit --odb build/link-reduced/reorder/4_cts.odb ...` | 0 | 30.4 | figures differ, see below |
| verify | `python3 -m kupang_scan verify $kit --netlist build/link-reduced/reorder/6_final.v ...` | 0 | 2.6 | yes, every line |
| verify --timing | `python3 -m kupang_scan verify $kit --timing --odb build/link-reduced/reorder/6_final.odb ...` | 0 | 22.4 | yes, worst setup 1.8489 ns against 1.8488 ns |
| shift-bench | `python3 -m kupang_scan shift-bench --netlist build/link-reduced/reorder/6_final.v ...` | 0 | 2.8 | yes, every line |
| scan-wire | `python3 -m kupang_scan scan-wire $kit --odb build/link-reduced/reorder/6_final.odb ...` | 0 | 3.7 | figure differs, 1,791.545 um against 1,792.757 um |
| replay | `make candidate-stitch-reduced` | 0 | 16.6 | yes |
| replay | `mkdir -p build/guide` | 0 | 0.0 | yes |
| replay | `python3 -m kupang_scan replay $kit --odb build/link-reduced/start/start.odb ...` | 0 | 8.0 | yes, two files, netlist the same as the stitch's |
| library | `mkdir -p build/guide` | 0 | 0.0 | yes |
| library | `python3 -m kupang_scan library --lib ... --out build/guide/library.json` | 0 | 0.3 | yes, 70 cells, 6 of 9, the same three without a twin |
| lockup-bench | `python3 -m kupang_scan lockup-bench --netlist tests/cases/lockup/demo.v ...` | 0 | 0.7 | yes |
| lockup-bench | the same with `tests/cases/lockup/demo_planted.v` | 1 | 0.7 | yes, status 1 with the mismatches listed |
| lockup-bench | `python3 -m kupang_scan lockup-bench $kit --netlist build/link-reduced/reorder/6_final.v ...` | 0 | 19.4 | yes, 2,324 signals, 7,275 samples, 184 unknown at the end |
| Commands | `python3 -m kupang_scan replay --help` | 0 | 0.2 | yes, the Liberty options are listed as optional |
| Judging a result | `make reorder-reduced` | 0 | 36.6 | yes, 0 faults, shift bench PASS, routed shift hold +9.5 ps |
| scan-wire | `make scan-wire-reduced` | 2 | 3,160 | no, the baseline's detailed route was killed, see below |

The last three rows come from the guide's text and not from its code blocks.
One more run was made from its text. The reorder command with
`--flow-hold-repair` added and `--out build/guide/reorder-flow` took 26.7 s
and gave what the guide says (no delay cell, 6 hops left to the flow). A
first attempt at it ran in a shell where `kit` was not set and stopped with
status 2 (`no LEF file given`), which is the guide's input error.

The stitch's chain file, SCANDEF, change list and netlist were compared with
`cmp` against those of `make candidate-stitch-reduced` and are the same byte
for byte, as the guide says.

## Failure of make scan-wire-reduced

`make scan-wire-reduced` routed the stitch-only branch (detailed routing
1,512 s) and then the baseline branch. The baseline's detailed route was
stopped by SIGTERM after 20 minutes, in its sixth stubborn-tiles iteration
with 5 violations left, and make stopped with status 2. No scan-wire figure
was written.

```
Command terminated by signal 15
Elapsed time: 20:26.33[h:]min:sec. CPU time: user 3437.67 sys 53.78 (284%). Peak memory: 5783088KB.
make[1]: *** [/opt/orfs/flow/Makefile:553: do-5_2_route] Error 1
```

The signal came from a memory guard that runs on the shared machine, outside
the project, which logged at the same second that it killed the reduced
route because only 3,337 MB was left while full-size routes were running. The
failure is the environment's, not the guide's or the tool's. The baseline's
route had grown to 5.8 GB, more than the reorder branch's, and had not
cleared its last 5 violations. Whether it would have finished clean was not
found out.

## Differences from the guide

The reorder pass inside the tree stage reported these figures. The worst
shift hold before and after matches, the move and the hops left to the flow
do not.

| Figure | Guide (13023e6) | This run (038ff01) |
|---|---|---|
| time in the session | 27 s | 28 s |
| registers moved | 2 | 1 |
| delay cells | 6 | 6 |
| hops left to the flow's repair | 15 | 16 |
| worst shift hold after the pass | -5.2 ps | -5.2 ps |
| routed worst shift hold (`verify --timing`) | +9.5 ps | +9.5 ps |

The build made for the guide at 13023e6 was still in the cache and was
read without being changed. Its start database and `3_place.odb` are the same
byte for byte as this run's, and the tree stage logs the same hold model and
20 predicted misses before the pass. The two runs part at the move search.

```
13023e6: kupang-scan: reordered 2 registers: predicted hold misses 20 before and 18 after (0.1 s)
038ff01: kupang-scan: reordered 1 registers: predicted hold misses 20 before and 19 after (0.1 s)
```

Commit 957b269 came after that run and charges a same-clock hop that is
left to the flow 1.1 um a cell in the move search, in place of 2 um. The
tree database that the reorder example reads therefore differs, and so do
that example's figures and the routed scan wire.

| Figure | Guide | This run |
|---|---|---|
| reorder by hand, delay cells | 6 | 5 |
| reorder by hand, open hop after legalization | 9.5 ps | 8.6 ps |
| reorder by hand, hops and registers kept in place | 13 and 130 | 13 and 130 |
| routed scan-only wire | 1,792.757 um | 1,791.545 um |

The guide should be rerun at the present commit, or it should say that its
reorder figures predate 957b269.

The tree stage log (`build/link-reduced/reorder/logs/4_1_cts.log`), where
the guide tells you to read the pass's report, shows one corrupted name in
the table of hold paths left open. The report file itself is correct.

```
log:    u_rx_fifo.mem[1]_reg[18] [1]_reg[18]                u_rx_fifo.mem[0]_reg[18]  ...
report: u_rx_fifo.mem[1]_reg[18]                u_rx_fifo.mem[0]_reg[18]  ...
```

The build made for the guide shows the same fault on another line. In both
the repeated text follows character 4,107 of the report, which suggests that
OpenROAD's logging splits a single `puts` of more than 4 KiB.
`flow/reorder_pre_repair.tcl` prints the whole report with one `puts`.
Printing it a line at a time should avoid the fault, but this was not tried.
You should read `build/link-reduced/reorder/reorder/link_top.report.txt`
instead of the log.

The guide's table under *Judging a result* says that `scan-wire` passes when
the figure is below the baseline's. `make reorder-reduced` and `make
reorder-scan-wire-reduced` measure the reorder branch alone and compare it
with nothing. The baseline's figure needs `make scan-wire-reduced`, which
routes two more branches. The guide should say so.

The README's known issue 7 says that stage keys hash absolute paths. This
clone and the guide's build, at different paths, printed the same keys for
synthesis, floorplan, placement and the start database, so that issue looks
out of date. It was: the README no longer lists it.

## Not run or not finished

- `python3 -m pip install .` was not run, because it would install the
  package into the Python that other runs on the machine share. The guide
  marks it as optional, and every example uses `python3 -m kupang_scan`.
- `make scan-wire-reduced` failed as above and was not run again, so the
  reorder branch's 1,791.5 um was compared with no baseline figure from this
  run.
- `make release-reduced` was not run. It signs off both branches and needs
  the baseline branch as well.
- The separate targets `make reorder-verify-reduced`, `reorder-timing-reduced`,
  `reorder-bench-reduced` and `reorder-scan-wire-reduced` were not run on
  their own. `make reorder-reduced` ran all four checks.
- The error messages under *Errors* were not reproduced. They are examples
  and not commands.
- The guide's claim that the replayed database has the same master,
  location and orientation for every instance as the stitch's was not
  checked. Only the two netlists were compared.
- The README's `make test` was not run, because it is not part of the guide.

## New parts, followed again

The guide's new parts (`stitch --previous` with `--keep-order-margin`,
`reorder --previous`, the flow-view check with `--sdc-flow`, the scan-out hop,
`reorder --check-left` with the flow's written parasitics) were followed three
times, at commits 113bec8, 7bd7707 and 890dfa4, each in a fresh clone with
its own build folder and an environment of `HOME`, `PATH` and `FLOW_HOME`
only. The code blocks were taken from the .rst by a script and run verbatim;
the guide quotes the run at 890dfa4. The machine's load average was 9 to 22.

| Step | Exit status | Time |
|---|---|---|
| `make link-start-reduced`, then `stitch` | 0, 0 | 87 s, 8 s |
| `make reorder-picture-reduced` (branch through the tree stage) | 0 | 89 s |
| `make BLOCK=link_drop link-start-reduced` | 0 | 95 s |
| `stitch --previous` on the reduced drop | 0 | 8 s |
| `make BLOCK=link_drop candidate-stitch-reduced` | 0 | 15 s |
| `reorder` by hand, then with `--flow-hold-repair --sdc-flow` | 0, 0 | 15 s, 23 s |
| `make BLOCK=link_drop reorder-picture-reduced`, then `reorder --previous` | 0, 0 | 91 s, 18 s |
| `reorder --check-left` with the flow's written parasitics | 0 | 12 s |
| `make candidate-stitch-reduced`, `replay`, `library`, `--help` | 0 | |

The stitch's files matched those of `make candidate-stitch-reduced` byte for
byte, and the replayed netlist matched the stitch's. On the reduced drop the
kept chains cost 11% more than a plain stitch, 8.8% after one round of
exchanges, so the pass took the plain stitch and 849 of 1,028 kept registers
changed chain or position; with a margin of 100 only 13 changed and the wire
doubled (5,147.7 against 2,500.2 um). The check of the left hops passed with
0 of 17 open (worst 10.6 ps) on the flow's parasitics, and found one hop at
9.2 ps without them.

The guide was wrong in three places, since corrected: the by-hand `reorder`
example waited for the routed target though it reads only the tree stage
(now `make reorder-picture-reduced`), the stitch's printed lines were stale,
and its first account of `--check-left` described a failure that a later fix
removed. The routed examples (`verify`, `verify --timing`, `shift-bench`,
`scan-wire`, the lockup bench) were not rerun, and their figures are still
from 038ff01 and 13023e6. The drop example's figures predate the drop's
changed SRAM halos (commits 85a4faa onwards).
