# Link-layer controller test block

This folder holds the link controller (`link_top`), a test block that carries packets from a core port over a set of transmit lanes, takes them back from a set of receive lanes and replays lost or damaged frames. Its ports, registers, resets and replay rules are given in the link-layer controller specification. The RTL is in `rtl/`, with parameters that default to the full size, and `reduced.params` sets the reduced size that CI runs.

| Instance | Clock | Contents |
|---|---|---|
| `u_core_tx`, `u_core_rx` | `clk_core` | core payload ports |
| `u_cfg` | `clk_core` | register port, staging and shadow registers, counter snapshots |
| `u_tx_fifo`, `u_rx_fifo`, `u_control_fifo` | two each | crossing FIFOs with Gray pointers |
| `u_tx.u_replay` | `clk_tx` | replay pointers, replay timer and replay buffer |
| `u_tx.u_framer` | `clk_tx` | framing, alignment beats, ACK and NAK frames |
| `u_tx.u_dt_inject` | `clk_tx` | error-injection LFSR, marked dont-touch by the flow |
| `u_deskew` | `clk_rx` | falling-edge capture, retiming and lane deskew |
| `u_rx`, `u_ack` | `clk_rx` | frame parser, receive buffer and sequence check |

## Smoke bench

You run the bench on the reduced size with

    python3 tests/cases/link/tb/run.py

It compiles `tb/link_tb_sized.sv` with Icarus (`iverilog -g2012`, the reduced parameters given with `-P`), runs the tests on up to four cores, prints each result as it arrives and ends with a line such as `33 passed, 0 failed, 1 not run at this size`: the 25 tests below, the crossing-reset unit bench for seeds 1 to 8, and the window limit. `reset_copy` runs at full size only, and the reduced run names it as not run, with its reason. Its exit status is non-zero on any failure, and when `--test` runs nothing. `--full` compiles `tb/link_tb.sv` instead, the top that sign-off builds: it instantiates the block with its own default parameters and runs the clocks at the design's periods (1.7, 2.8 and 2.7 ns). `--test NAME` runs one test and `--seed N` reruns them all with another seed. Logs go to `build/link_tb/`. The stimulus, monitors and reference model of both tops are in `tb/link_bench.svh`. The bench has its own SRAM model (`tb/fakeram7_256x32.v`), because the platform's model ORs new data into the old word.

The three clocks run at unrelated periods that drift by a few percent. The transmit lanes are looped back to the receive lanes through a channel model that can skew lanes, corrupt beats, drop frames and hold or delay control frames. The bench checks at the core port that every packet arrives once, in order and unchanged, apart from those that a reset may lose. A lane monitor checks the frame format and every CRC against its own table-driven reference, and checks that a replayed frame equals the original. It also checks that a replay starts at a number that some ACK or NAK carried, and that no frame behind an ACK is sent once the transmitter has taken that ACK.

| Test | Case |
|---|---|
| `basic`, `channels`, `skew` | traffic with stalls, channels turned off, skewed lanes |
| `errors`, `inject` | random corruption and drops, then the design's own injector |
| `reset_core`, `reset_tx`, `reset_rx` | each reset alone, twice in mid-traffic, with a port access in the first ready cycle, and for `reset_tx` and `reset_rx` a counter snapshot taken before the first reset that must read the same after it |
| `replay-1` to `replay-7` | the counterexample cases of the specification |
| `cfg_broadcast` | the COM period on idle lanes follows SHADOW0 after 100 resets of both link domains and 150 core resets across a receive reset |
| `replay_restart` | a frame or an ACK still on the lanes across a transmit or receive reset, every packet sent after it delivered |
| `align_lower` | a lower alignment interval committed after the COM count has passed it |
| `channel_enable` | a transmit channel enabled inside a frame of a packet on it, every frame on the lanes and at the receive port made of beats the core port took for it |
| `reset_pulses` | pulses of 200 to 1,600 ps on each reset port at the design's periods, checked at the core ports and on the lanes |
| `reset_edges` | each reset port falling between clock edges, with the core ports and the replay and drain state checked for changes between edges |
| `reset_packet` | a transmit reset after two beats of a 32-beat packet, whose later beats carry another channel |
| `reset_double` | 40 pairs of short `rst_core_n` pulses in mid-traffic, the second 6 to 24 ns after the first ends, at the design's periods, every beat taken more than three `clk_core` edges after the latest fall delivered |
| `reset_copy` | full size only: 40 rounds at the design's periods, each a `rst_rx_n` pulse of 0.3 to 5 ns in the cycle after the replay unit starts copying a new frame of eight beats from the transmit FIFO, then a `rst_core_n` pulse of 1 to 3.6 ns 24 to 41 ns after the first fell, with packets of one frame streaming and the receive port always ready. No frame or control frame may start on the lanes from 16 to 1,024 `clk_tx` edges after the receive pulse, the first frame after that must carry number 0, the replay pointers must stay in window order (`A <= N <= F`, `F - A <= W`) and the core port must get no packet twice. The test fails unless at least 5 rounds reach a transmit FIFO reset while a copy begun before the restart is under way. It needs the probes, so sign-off's bench does not list it |
| `crossing_reset` | unit bench of `link_crossing_reset` in front of a crossing FIFO (`tb/link_crossing_reset_tb.sv`), seeds 1 to 8, 12 rounds of 30 port pulses or pulse pairs at clock ratios from 1:8 to 8:1, the first round at 2.8 ns read and 1.7 ns write, no entry lost that was committed more than three write edges after the latest fall |
| window limit | a window above half the sequence space must not elaborate |

`--mutants` plants five faults in a copy of the RTL (a wrong CRC polynomial, a deskew tap off by one, NAKs ignored, a reload without a queue flush and no pull-up of the send pointer) and also requires the unit bench to fail on two independent reset synchronizers in place of the crossing reset. It passes only if every one is caught. The reload without a flush is not caught (run of `--mutants --jobs 1` at the reduced size, 5 passed, 1 failed), and the unit bench failed on the independent synchronizers at all eight seeds. The framer already cuts a frame whose next queue entry is a header, which may hide the fault, but that is not shown, so the miss stays listed and `--mutants` fails until `replay-4` or another test catches it.

## Scan configurations

`scan_full.toml` and `scan_reduced.toml` give the shadow registers `u_cfg.shadow_q_reg[0]` upwards as the ordered segment (41 and 29 registers) and mark `u_tx.u_dt_inject.*`, the 16 LFSR registers, dont-touch. These names were read from the netlists that the flow's synthesis script wrote.

## Results

The flow's synthesis (`do-yosys` of the block's ORFS configuration with `flow/synth.tcl`) gave the following for the RTL of commit `ca1e2d2`, in the full-size start built at `55ddcd8` and the reduced start of a CI run at `df77599`.

| Size | Cells | SRAMs | Registers | Falling-edge | Asynchronous reset | Clock gates |
|---|---|---|---|---|---|---|
| full | 46,233 | 12 | 10,977 | 144 | 16 | 100 |
| reduced | 5,159 | 2 | 1,133 | 18 | 16 | 23 |

On the RTL of commit `1950b51`, in Icarus with seed 1 and three runs at a time, the bench passed 33 of 33 at the reduced size with `reset_copy` not run, and 34 of 34 at full size, and the same on the netlist drop at both sizes. `reset_copy` also passed seeds 2 to 6 at full size on both versions, with 28 to 35 of its 40 rounds reaching a copy from before the restart. On the RTL before `1950b51` it fails at full size on both versions (seed 1, 302 errors): frames start 535 `clk_tx` edges after the receive pulse, inside the hold-off, the replay pointers stand at acked 0, send 255 and next 255, and the core port gets old packets a second time.

On earlier RTL, at commit `9920835` in Icarus, seed 1, two runs at a time, the bench passed 33 of 33 at the reduced size (61 s) and at full size (3 min 32 s), and 33 of 33 on the netlist drop at both sizes (`--drop` 65 s, `--drop --full` 3 min 22 s). At full size `reset_double` took 82 s, and 84 s on the drop. The crossing-reset unit bench alone also passed seeds 1 to 300. The runner allows 300 s a run. At commit `99e51b1` the seven tests outside sign-off's list also passed at full size in sign-off's Verilator build (seed 1), and `reset_double` has not been run in that build. Other seeds of the other smoke tests were not run on the current RTL.

## Known limits

- The reduced size is above the 3,000 cells planned for it.
- The receive buffer is a single-port SRAM that is written a beat at a time, so the drain towards the core shares the port with the parser. Back-to-back frames of full length therefore fill it, and the receiver then NAKs frames until it has room.
- The replay timeout's reset value of 512 cycles is below the least value that keeps the link making progress on lanes at the 256-beat latency bound (see the specification's register rules). A shorter period can stop progress but never loses, doubles or reorders a frame.
- A reload without a queue flush goes unnoticed by the bench. The framer cuts a frame whose next queue entry is a header, which may mask the stale beats that such a fault leaves, but that is not shown.
