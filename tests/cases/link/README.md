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

It compiles `tb/link_tb_sized.sv` with Icarus (`iverilog -g2012`, the reduced parameters given with `-P`), runs the tests on up to four cores, prints each result as it arrives and ends with a line such as `17 passed, 0 failed`. Its exit status is non-zero on any failure. `--full` compiles `tb/link_tb.sv` instead, the top that sign-off builds: it instantiates the block with its own default parameters and runs the clocks at the design's periods (1.7, 2.8 and 2.7 ns). `--test NAME` runs one test and `--seed N` reruns them all with another seed. Logs go to `build/link_tb/`. The stimulus, monitors and reference model of both tops are in `tb/link_bench.svh`. The bench has its own SRAM model (`tb/fakeram7_256x32.v`), because the platform's model ORs new data into the old word.

The three clocks run at unrelated periods that drift by a few percent. The transmit lanes are looped back to the receive lanes through a channel model that can skew lanes, corrupt beats, drop frames and hold or delay control frames. The bench checks at the core port that every packet arrives once, in order and unchanged, apart from those that a reset may lose. A lane monitor checks the frame format and every CRC against its own table-driven reference, and checks that a replayed frame equals the original. It also checks that a replay starts at a number that some ACK or NAK carried, and that no frame behind an ACK is sent once the transmitter has taken that ACK.

| Test | Case |
|---|---|
| `basic`, `channels`, `skew` | traffic with stalls, channels turned off, skewed lanes |
| `errors`, `inject` | random corruption and drops, then the design's own injector |
| `reset_core`, `reset_tx`, `reset_rx` | each reset alone, twice in mid-traffic, with a port access in the first ready cycle |
| `replay-1` to `replay-7` | the counterexample cases of the specification |
| `cfg_broadcast` | the COM period on idle lanes follows SHADOW0 after 100 resets of both link domains and 150 core resets across a receive reset |
| `replay_restart` | a frame or an ACK still on the lanes across a transmit or receive reset, every packet sent after it delivered |
| `align_lower` | a lower alignment interval committed after the COM count has passed it |
| `channel_enable` | a transmit channel enabled inside a frame of a packet on it, every frame on the lanes and at the receive port made of beats the core port took for it |
| `reset_pulses` | pulses of 200 to 1,600 ps on each reset port at the design's periods, checked at the core ports and on the lanes |
| `reset_edges` | each reset port falling between clock edges, with the core ports and the replay and drain state checked for changes between edges |
| `reset_packet` | a transmit reset after two beats of a 32-beat packet, whose later beats carry another channel |
| window limit | a window above half the sequence space must not elaborate |

`--mutants` plants five faults in a copy of the RTL (a wrong CRC polynomial, a deskew tap off by one, NAKs ignored, a reload without a queue flush and no pull-up of the send pointer) and passes only if the bench catches each one. The reload without a flush is not caught (run of `--mutants --jobs 3`, 4 passed, 1 failed). The framer already cuts a frame whose next queue entry is a header, which may hide the fault, but that is not shown, so the miss stays listed and `--mutants` fails until `replay-4` or another test catches it.

## Scan configurations

`scan_full.toml` and `scan_reduced.toml` give the shadow registers `u_cfg.shadow_q_reg[0]` upwards as the ordered segment (41 and 29 registers) and mark `u_tx.u_dt_inject.*`, the 16 LFSR registers, dont-touch. These names were read from the netlists that the flow's synthesis script wrote.

## Results

The flow's synthesis (`do-yosys` of the block's ORFS configuration with `flow/synth.tcl`) gave the following for the RTL of commit `07f31b6`.

| Size | Cells | SRAMs | Registers | Falling-edge | Asynchronous reset | Clock gates |
|---|---|---|---|---|---|---|
| full | 46,231 | 12 | 10,912 | 144 | 18 | 100 |
| reduced | 4,948 | 2 | 1,062 | 18 | 18 | 23 |

On the same RTL the bench passed all 17 checks at both sizes in Icarus, and the reduced size also passed its 15 simulation tests for seeds 1 to 3 when built by Verilator (`--binary --timing`). That was at the sized top's clock periods (3.1, 4.3 and 3.7 ns).

At the design's periods, `run.py --full` passed 16 of 17 until the loopback was fixed: `replay-7` failed for seeds 1 and 3 in Icarus. The bench deleted every idle beat while its queue held other beats, including the idle beat that ends a frame cut by a reload. The receiver then saw the replay's STP directly after the cut frame's STP, dropped it with the cut frame (receiver rule 1), and saw nothing of the replayed frame, so its NAK stayed pending and only the replay timer recovered, about 11 us later. The loopback now keeps that idle beat, and with it `run.py --full` passes 17 of 17 for seeds 1 to 3 in Icarus (run on a copy of the tree at de67050 with the fix). Verilator was not run with the fix.

## Known limits

- The reduced size is above the 3,000 cells planned for it.
- The receive buffer is a single-port SRAM that is written a beat at a time, so the drain towards the core shares the port with the parser. Back-to-back frames of full length therefore fill it, and the receiver then NAKs frames until it has room.
- Set the replay timer above the time to send a full window plus the round trip. A timer that expires during every replay keeps the transmitter from reaching new frames while ACKs are lost.
- A reload without a queue flush goes unnoticed by the bench. The framer cuts a frame whose next queue entry is a header, which masks the stale beats that such a fault leaves.
