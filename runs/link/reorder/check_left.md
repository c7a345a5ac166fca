# Check of the hops left to the flow

With `--flow-hold-repair` the reorder pass leaves hops within one clock to the
flow's hold repair after the tree, and `reorder --check-left` (or
`flow/reorder_post_repair.tcl` in the flow's session) times those hops again
once the flow has repaired them. On the reduced link block the check failed
hops that the flow's own log reported as met. This record finds the cause and
fixes the check.

The data come from a reduced release build made from a clean clone at
d0c1d47, reorder branch. Its pass left 26 hops to the flow. The flow then
inserted 78 hold buffers, and its log ends with these lines:

```
    final |       0 |      78 |            0 |    +0.5% |  10.063 |   0.000 | u_tx.u_framer.crc_q_reg[10]/SI
worst slack min 10.06
```

`reorder --check-left` on the same `4_cts.odb` found 9 of the 26 hops at
3.8 to 9.2 ps, below the 10 ps margin. The last endpoint of the flow's repair,
`u_tx.u_framer.crc_q_reg[10]/SI`, read 7.9 ps there.

## What was run

1. `reorder --check-left` on a copy of `4_cts.odb`, as built.
2. Fresh OpenROAD sessions on the same database, each timing the 26 SI pins
   at the fast corner with one setting changed.
3. A replay of the branch's tree stage: ORFS `do-4_1_cts` with the branch's
   variables on a copy of `3_place.odb`, with a probe appended to the block's
   post-tree hook. The replay inserted the same 78 hold buffers and printed
   the same `worst slack min 10.06`. The probe timed the 26 hops in the
   flow's session, sourced the check hook as built and then the fixed one,
   and finally timed the hops again in the same session with the platform's
   clock wire RC.
4. The branch's `6_final.odb` with its `6_final.spef`: every SI pin and every
   register clock pin timed with both placement estimates and with the
   extracted parasitics.
5. A second replay in which the pass itself was given the flow's clock wire
   RC (`wire_rc` of `ks::reorder_in_session`).

## Cause

The block flow estimates clock wires on M5. `flow/common_pre_cts.tcl` runs
`set_wire_rc -clock -layer M5` before the tree, and that setting lives only
in the flow's session. The check, like the pass and its flow view, runs in a
second OpenROAD that sources the platform's `setRC.tcl`, whose clock wire is
51.4 ohm/um against 19.3 ohm/um on M5. The estimator uses the clock RC on
clock nets that drive no register (the tree's trunks), so the trunk delays
and the skew between branches of the tree differ between the two sessions.
The layer form does more than set the two figures, because the same
resistance and capacitance given as numbers moved the hops by up to 0.9 ps.
Everything else was ruled out in fresh sessions, as the table shows.

| Setting changed in a fresh session on `4_cts.odb` | Change on the 26 hops |
|---|---|
| the flow SDC instead of the shift SDC (scan enable free, same derates and uncertainty) | 0.0 ps |
| the flow's written `4_cts.sdc` instead of its source | 0.0 ps |
| SE pins held at 1 under the flow SDC | 0.0 ps |
| parasitics estimated before or after the SDC is read | 0.0 ps |
| corners defined as `slow fast` or `fast slow` | 0.0 ps |
| `set_wire_rc -clock -layer M5` after `setRC.tcl` | -1.2 to +9.7 ps |

In the replayed session itself the same single setting accounts for the
difference. With the platform's clock RC restored and the parasitics
estimated again, the session read `worst slack min 3.58` and every left hop
fell back to between 0.0 and 1.1 ps below the check as built. The rest was
not traced. With `-layer M5` again the session read 10.06. The largest case
is `u_rx.state_q_reg[4]` to `u_rx.state_q_reg[3]`, whose capture clock
arrives 13.5 ps after the launch clock with the platform's RC, 5.6 ps after
it on M5 and 2.9 ps after it in the routed database.

## Which view is right

The flow's estimate is the closer one to routing, so the flow was not
optimistic and the check was pessimistic. On the branch's routed database
the 1,028 SI pins and their clock pins compare as follows (estimate less
routed, fast corner, shift SDC).

| Figure | Platform clock RC | Flow clock RC (M5) |
|---|---|---|
| clock arrival, median | 12.1 ps | 7.6 ps |
| clock arrival, largest | 27.9 ps | 14.8 ps |
| hold slack, mean of the magnitude | 0.91 ps | 0.80 ps |
| hold slack, 95th percentile | 1.8 ps | 2.1 ps |
| hold slack, 99th percentile | 4.6 ps | 5.1 ps |
| hold slack, range | -18.9 to 32.7 ps | -8.5 to 18.9 ps |

At the 99th percentile the flow's view is 0.5 ps more optimistic, which the
10 ps margin still covers with 4.9 ps to spare (see Routing margin in the
specification). The nine hops that the check as built failed routed at 9.7 to
18.9 ps, apart from one that the repair after global routing buffered.

## Fix

`flow/reorder_post_repair.tcl` now writes the session's own estimate with
`estimate_parasitics -placement -spef_file`, one SPEF per corner
(`check_left/flow_parasitics_fast.spef` and `_slow.spef` under
`REORDER_OUT`), and passes them to `ks::check_left_in_session` as `spef_fast`
and `spef_slow`. The check then times the hops in the shift view on exactly
the parasitics that the flow's repair saw. A session without corners named
`fast` and `slow` stops the hook with an error. No other file changed. A file
run gives the same result when you pass the two SPEFs with `--spef-fast` and
`--spef-slow`, which gave 0 of 26 open on the copy of `4_cts.odb`.

`tests/unit/test_check_left.py` builds a block whose capturing register sits
behind 60 um of clock trunk, sources the hook in a session that estimates
clock wires on M5, and compares the check with the session's own timing of
the pin. Without the fix the check read 54.3 ps where the session gave
63.5 ps, and the hook failed. With it both read 63.5 ps and the hook passed.
A session with corners named `ff` and `ss` stops the hook with its reason.

In the replayed flow session the hook as built reported `Left hops still open
(9 of 26)` and stopped, and the fixed hook reported `Left hops still open (0 of
26)` in 10 s.

| Launch | Capture | Pass, before repair (ps) | Check as built (ps) | Flow session (ps) | Check, fixed (ps) | Routed (ps) |
|---|---|---|---|---|---|---|
| `u_tx_port.config_value_reg[14]` | `u_tx.u_framer.crc_q_reg[10]` | 7.9 | **7.9** | 10.1 | 10.1 | 10.1 |
| `u_tx.g_count[4].u_count.count_reg[0]` | `u_tx_port.snapshot_reg[23]` | -3.8 | 40.7 | 43.3 | 43.3 | 42.2 |
| `u_tx.u_request_sync.stage_q[0]_reg[16]` | `u_tx.ack_sample_q_reg[0]` | 8.5 | 52.4 | 53.0 | 53.0 | 48.8 |
| `u_tx.u_request_sync.stage_q[0]_reg[5]` | `u_tx.u_request_sync.stage_q[0]_reg[17]` | 6.9 | 50.6 | 51.2 | 51.2 | 47.1 |
| `u_tx.u_framer.queue_q[1]_reg[1]` | `u_tx.u_framer.queue_q[0]_reg[1]` | 8.0 | 52.9 | 52.9 | 52.9 | 53.3 |
| `u_tx.u_framer.queue_q[0]_reg[11]` | `u_tx.u_replay.descriptor_q[1]_reg[1]` | 7.8 | 50.7 | 52.2 | 52.2 | 51.3 |
| `u_control_fifo.read_q_reg[0]` | `u_tx.ack_seen_q_reg[0]` | 7.4 | 51.4 | 53.0 | 53.0 | 43.9 |
| `u_rx_fifo.mem[0]_reg[1]` | `u_rx_fifo.mem[1]_reg[1]` | 9.0 | **9.0** | 10.3 | 10.3 | 11.6 |
| `u_rx_fifo.mem[0]_reg[16]` | `u_rx.channel_q_reg[2]` | 0.4 | 43.7 | 50.3 | 50.3 | 52.8 |
| `u_rx.crc_q_reg[11]` | `u_deskew.line_q[1]_reg[8]` | 8.3 | **8.3** | 14.3 | 14.3 | 18.9 |
| `u_deskew.line_q[1]_reg[2]` | `u_deskew.line_q[1]_reg[11]` | -2.4 | 41.0 | 39.8 | 39.8 | 44.1 |
| `u_deskew.line_q[0]_reg[20]` | `u_deskew.line_q[0]_reg[3]` | 5.7 | 49.5 | 51.6 | 51.6 | 54.8 |
| `u_tx.u_framer.queue_q[0]_reg[5]` | `u_tx.u_framer.queue_q[1]_reg[5]` | 7.6 | 51.4 | 51.4 | 51.4 | 51.3 |
| `g_rx_count[1].u_count.count_reg[0]` | `u_rx_port.snapshot_reg[4]` | 4.9 | 50.5 | 52.1 | 52.1 | 51.4 |
| `u_deskew.locked_q_reg` | `u_deskew.tap_q[1]_reg[0]` | 5.9 | **5.9** | 11.7 | 11.7 | 12.4 |
| `u_rx.state_q_reg[4]` | `u_rx.state_q_reg[3]` | 3.7 | **3.8** | 13.5 | 13.5 | 16.4 |
| `u_rx.state_q_reg[3]` | `u_rx.state_q_reg[2]` | 8.5 | 52.0 | 53.3 | 53.3 | 53.5 |
| `u_deskew.fall_q[0]_reg[7]` | `u_deskew.fall_q[0]_reg[16]` | 7.0 | **7.0** | 12.7 | 12.7 | 11.2 |
| `u_deskew.fall_q[0]_reg[15]` | `u_deskew.fall_q[0]_reg[10]` | 6.8 | **6.8** | 10.1 | 10.1 | 45.4 (buffered after global routing) |
| `u_deskew.fall_q[0]_reg[10]` | `u_deskew.fall_q[0]_reg[17]` | 7.5 | **7.5** | 10.8 | 10.8 | 9.9 |
| `u_cfg.copy_q_reg[4]` | `u_cfg.snapshot_q_reg` | -0.2 | 43.5 | 49.6 | 49.6 | 47.4 |
| `u_cfg.cfg_rdata_reg[19]` | `u_cfg.u_ack_sync.stage_q[0]_reg[0]` | 1.6 | 44.3 | 49.7 | 49.7 | 47.2 |
| `u_tx_fifo.mem[2]_reg[4]` | `u_tx_fifo.mem[3]_reg[5]` | 9.2 | **9.2** | 10.6 | 10.6 | 9.7 |
| `u_tx_fifo.mem[1]_reg[8]` | `u_tx_fifo.mem[2]_reg[8]` | 11.0 | 11.0 | 12.2 | 12.2 | 11.9 |
| `u_tx_fifo.mem[2]_reg[8]` | `u_tx_fifo.mem[3]_reg[4]` | 8.3 | 51.7 | 53.0 | 53.0 | 51.6 |
| `u_tx_fifo.mem[3]_reg[4]` | `u_tx_fifo.mem[1]_reg[4]` | 12.1 | 12.4 | 13.6 | 13.6 | 13.1 |

Bold figures are below the margin. "Pass, before repair" is the pass's own
retimed slack, "Flow session" is the replayed session's slack in its own
constraints after the repair, and "Routed" is the shift SDC on the branch's
extracted `6_final.spef`.

## Not checked and still open

The pass itself still times in the platform's clock RC, so its flow-view
check compares two views that share the same pessimistic clock and cannot
see the flow's own. In the replay where the pass was given a wire RC file
with the flow's `-layer M5` setting, it predicted 19 misses instead of 29,
moved 4 registers instead of 6 and left 17 hops instead of 26, the flow still
inserted 78 hold buffers with 10.06 ps worst, and the fixed check passed 0 of
17 open. That needs a change to `flow/reorder_pre_repair.tcl` and the block's
pre-tree hook, which this record does not make.

The hook is still called by no flow target, and nothing was run at full
size. The routing comparison covers one reduced branch. The routing margin
of the specification was measured with the platform's clock RC and has not
been measured again with the flow's. The hook estimates the parasitics again
before writing them, which repeats the post-tree hook's own estimate, but in
a session whose parasitics come from global routing it would replace them.
