# Link-layer controller test block

The link controller (`link_top`) moves packets from a core-side port over a set of transmit lanes and takes frames from a set of receive lanes back to the core. Each frame carries a sequence number and a CRC. The transmitter keeps every frame in a replay buffer until the far end acknowledges it, and replays it after a NAK, a timeout or an ACK that passes its send pointer, as the Replay rules section of the link-layer controller specification describes. In the bench the transmit lanes are looped back to the receive lanes, so the block is its own far end.

The RTL is in `rtl/`, and its parameters default to the full size. The reduced size in `reduced.params` is the one that CI runs.

## Clocks and units

| Instance | Clock | Contents |
|---|---|---|
| `u_core_tx`, `u_core_rx` | `clk_core` | core payload ports, packets split into frames of at most `MAX_BEATS` beats |
| `u_cfg` | `clk_core` | register port, staging and shadow registers, counter snapshots |
| `u_tx_fifo`, `u_rx_fifo`, `u_control_fifo` | two each | crossing FIFOs with Gray pointers |
| `u_tx.u_replay` | `clk_tx` | replay pointers, replay timer and the replay buffer |
| `u_tx.u_framer` | `clk_tx` | framing, alignment beats, ACK and NAK frames |
| `u_tx.u_dt_inject` | `clk_tx` | error-injection LFSR, marked dont-touch by the flow |
| `u_deskew` | `clk_rx` | falling-edge capture, retiming and lane deskew |
| `u_rx`, `u_ack` | `clk_rx` | frame parser, receive buffer, sequence check |

The receive lanes are launched on the rising edge of `clk_rx`, so `u_deskew` samples them on the falling edge, in the middle of the bit, and retimes them to the rising edge.

## Parameters

| Parameter | Full | Reduced | Meaning |
|---|---|---|---|
| `LANES` | 16 | 2 | lanes of one byte and one control flag each |
| `CHANNELS` | 8 | 2 | channels on the core ports (at most 8) |
| `MAX_BEATS` | 8 | 2 | payload beats in a frame (at most 16) |
| `WINDOW` | 32 | 4 | frames held for replay, at most half the sequence space |
| `SEQ_W` | 8 | 4 | sequence number width (at most 8) |
| `TX_FIFO` | 16 | 4 | core-to-transmit crossing, at least `MAX_BEATS + 1` |
| `RX_FIFO` | 16 | 2 | receive-to-core crossing |
| `RX_DEPTH` | 512 | 256 | receive buffer entries |
| `DESKEW_DEPTH` | 8 | 4 | delay line of each lane, which covers a skew of `DESKEW_DEPTH - 1` beats |
| `COUNT_W`, `LANE_COUNT_W` | 32, 16 | 4, 2 | statistics counter widths |
| `SCAN_CHAINS` | 16 | 4 | scan ports |

The replay buffer and the receive buffer are built from `fakeram7_256x32` macros, 4 and 8 of them at full size and one each when reduced. A design with `WINDOW` above half the sequence space does not elaborate.

## Ports

| Port | Direction | Clock | Meaning |
|---|---|---|---|
| `tx_valid`, `tx_ready`, `tx_data`, `tx_last`, `tx_channel` | in, out, in, in, in | `clk_core` | packets to send, channel taken from the first beat |
| `rx_valid`, `rx_ready`, `rx_data`, `rx_last`, `rx_channel` | out, in, out, out, out | `clk_core` | packets received |
| `cfg_valid`, `cfg_ready`, `cfg_write`, `cfg_address`, `cfg_wdata` | in, out, in, in, in | `clk_core` | register access, taken when valid and ready |
| `cfg_rvalid`, `cfg_rdata` | out | `clk_core` | read data, one cycle after the read |
| `tx_lane_data`, `tx_lane_control` | out | `clk_tx` | one symbol a lane, control flag set for K symbols |
| `rx_lane_data`, `rx_lane_control` | in | `clk_rx` | the same, from the far end |
| `rst_core_n`, `rst_tx_n`, `rst_rx_n` | in | none | asynchronous resets, one a domain |
| `test_mode`, `scan_en`, `scan_in`, `scan_out` | in, in, in, out | none | `test_mode` bypasses the reset synchronizers, the scan ports are for the stitcher |

## Lane format

A frame is a start beat with STP (`FB`) on every lane, a header beat, the payload beats and a beat with the frame check sequence. The header holds the sequence number in bits 7 to 0, the payload beats less one in bits 11 to 8, the end-of-packet flag in bit 12 and the channel in bits 15 to 13. The check sequence is CRC-32 (polynomial `04C11DB7`) where a beat has 32 bits or more, and CRC-16 (polynomial `1021`) otherwise, both starting from all ones and shifted in most significant bit first. An ACK or NAK is a start beat with SDP (`5C`) and one beat with the sequence number in bits 7 to 0, the NAK flag in bit 8 and a CRC-7 (polynomial `09`, all ones at the start) of those nine bits in bits 15 to 9. Between frames the transmitter sends IDL (`7C`) and, every `align interval` beats, a COM (`BC`) beat on which the receiver aligns its lanes. The receiver drops beats of SKP (`1C`), which an elastic buffer on the way may insert.

## Resets

Each domain has its own synchronizer, and a crossing is reset from both of its domains through a synchronizer in each. No port accepts a transfer while the logic behind it is in reset. `tx_ready` stays low while `clk_core` or `clk_tx` logic is in reset, `rx_valid` while `clk_core` or `clk_rx` logic is, and `cfg_ready` while `clk_core` logic is.

| Reset | Effect |
|---|---|
| `rst_core_n` | Clears the core ports, the registers and the core counters, and empties both core crossings. Frames not yet taken by the transmitter are lost. A frame whose copy into the replay buffer was under way is taken back and cut on the lanes. A frame partly delivered to the core is delivered again from its start. The link domains return to the default configuration. |
| `rst_tx_n` or `rst_rx_n` | Restarts the replay state of both ends at sequence number 0 (transmit pointers, receiver's expected number and the control crossing), because in this block the two ends of the link share one reset pair. Frames held for replay or waiting in the receive buffer of the reset domain are lost. The receiver aligns again on the next COM beat. |

A domain that leaves reset on its own takes the current shadow configuration again.

## Registers

| Address | Name | Access | Contents |
|---|---|---|---|
| `00` | ID | read | lanes, channels, beats a frame and `4C` |
| `01` | STATUS | read | bit 0 configuration broadcast busy, 1 snapshot busy, 2 and 3 `clk_tx` and `clk_rx` logic in reset, 4 receive lanes aligned |
| `02` | CONFIG0 | read, write | bits 15 to 0 replay timer period in `clk_tx` cycles, 23 to 16 align interval, 24 error injection on |
| `03` | CONFIG1 | read, write | transmit channel enables from bit 0, receive channel enables from bit 16 |
| `04`, `05` | SHADOW0, SHADOW1 | read | the configuration in use |
| `06` | COMMAND | write | bit 0 loads the shadow registers and sends them to both link domains, bit 1 takes a snapshot of the link counters |
| `40 + 8c + k` | channel counters | read | for channel c, frames sent, beats sent, frames dropped at the transmitter, frames received, beats received, frames dropped at the receiver |
| `80 + n` | transmit counters | read | new frames, replayed frames, cut frames, ACK and NAK frames sent, ACKs taken, NAKs taken, timeouts, protocol errors |
| `A0 + n` | receive counters | read | frames delivered, bad frames, frames without room, duplicates, later frames, good and bad control frames, alignment losses |
| `C0 + n` | lane counters | read | symbol and alignment faults of lane n |

Link counters read as of the last snapshot, so wait for the snapshot busy bit to clear first. Counters saturate. Set the replay timer above the time that a full window takes to send plus the round trip, because a timer that expires during every replay keeps the transmitter from ever reaching new frames while ACKs are lost.

## Smoke bench

You run the bench on the reduced size with

    python3 tests/cases/link/tb/run.py

It compiles `tb/link_tb.sv` with Icarus (`iverilog -g2012`, the reduced parameters given with `-P`), runs each test on up to four cores, prints each result as it arrives and ends with a line such as `17 passed, 0 failed`. Its exit status is non-zero on any failure. `--full` runs the full size and `--test NAME` one test. Logs go to `build/link_tb/`. The bench uses its own SRAM model (`tb/fakeram7_256x32.v`), because the platform's model ORs new data into the old word.

The three clocks run at unrelated, drifting periods. The bench loops the lanes back through a channel model that can skew lanes, corrupt beats, drop frames and hold or delay control frames. It checks that every packet arrives once, in order and unchanged, except those that a reset may lose. A lane monitor checks the frame format and every CRC against its own table-driven reference, and checks that a replayed frame equals the original. It also checks that a reload starts at a number some ACK or NAK carried, and that no frame behind an ACK is sent after the transmitter has taken it.

| Test | Case |
|---|---|
| `basic`, `channels`, `skew` | traffic with stalls, channels turned off, lanes skewed |
| `errors`, `inject` | random corruption and drops, and the design's own injector |
| `reset_core`, `reset_tx`, `reset_rx` | each reset alone, twice in mid-traffic, with a port access in the first ready cycle |
| `replay-1` to `replay-7` | the counterexample cases of the specification |
| window limit | a window above half the sequence space must not elaborate |

`--mutants` plants four faults in a copy of the RTL (CRC polynomial, deskew tap, NAK ignored, no pull-up) and passes only if the bench catches each.

## Scan configurations

`scan_full.toml` and `scan_reduced.toml` list the shadow registers `u_cfg.shadow_q_reg[0]` upwards as the ordered segment (41 and 29 registers) and mark `u_tx.u_dt_inject.*` (the 16 LFSR registers) dont-touch. These names were read from the netlists written by the flow's synthesis script.

## Size

The flow's synthesis (`do-yosys` of the block's ORFS configuration with `flow/synth.tcl`) gave the following for the RTL of commit `07f31b6`.

| Size | Cells | SRAMs | Registers | Falling-edge | Asynchronous reset | Clock gates |
|---|---|---|---|---|---|---|
| full | 46,231 | 12 | 10,912 | 144 | 18 | 100 |
| reduced | 4,948 | 2 | 1,062 | 18 | 18 | 23 |

The reduced size is above the 3,000 cells planned for it. The receive buffer is a single-port SRAM written a beat at a time, so the drain towards the core shares the port with the parser. Back-to-back frames of full length therefore fill the buffer, and the receiver then NAKs frames until it has room.
