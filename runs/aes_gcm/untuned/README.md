# AES-GCM engine: the released tool, untuned

This is the release flow exactly as released at version 1.0.0 (commit
9b979b9), run on a block that the tool had never seen: `stitch` after
placement, then `reorder --flow-hold-repair` in the tree stage, with the
released hook settings. You rebuild it with

```
make BLOCK=aes_gcm KUPANG_RELEASE=9b979b9 release-full
```

which unpacks the tool of that commit under `build/tool-9b979b9/` for the
stitch and the reorder and judges the result with the checkout's checks and
sign-off. The record comes from a checkout of commit fd8532c, whose stage
keys for the block are those of the run, after the baseline and its noise band
(`../noise/`) and before any change of the tool that the block prompted. The
table is `table_full.md`, the chains over the placement after the tree
`chains_full.png`.

## Result

Every bar is met but one. The routed scan wire is 15.6% below the baseline's,
shift hold at FF is +7.4 ps over all 4,368 scan pins with the routed SPEF, the
chains are 623 or 624 long and shift in simulation, and functional setup,
register hold, area, equivalence, DRC and every sign-off check are within the
band or pass. The electrical check passes in both branches, with the slew
repair after timing repair in the branch steps.

| Row | Baseline | Release flow | Limit | Result |
|---|---|---|---|---|
| Scannable registers on a chain | | 4,367 of 4,367 | every one | pass |
| Chain lengths | | 7 chains of 623 to 624 | within one | pass |
| Shift hold, FF (sign-off) | +7.7 ps | +7.4 ps | at least 0 | pass |
| Shift setup, SS (sign-off) | +5,719.2 ps | +4,568.3 ps | at least 0 | pass |
| Routed scan wire | 7,891 um | 6,657 um (-15.6%) | below the baseline | pass |
| Register setup, func, SS | +10.1 ps | -4.9 ps | -18.1 ps | pass |
| Register hold, func, FF | +7.7 ps | +7.4 ps | +5.7 ps | pass |
| Output hold, func, FF | +38.9 ps | +15.2 ps | +31.8 ps | fail |
| Cell area | 4,892.8 um2 | 4,892.5 um2 (-0.0%) | +2% | pass |
| Equivalence with scan off | pass | pass | pass | pass |
| Lockup latches drive only scan inputs | | 1 latch, structure and simulation pass | pass | pass |
| Electrical check (slew) | pass | pass | pass | pass |

## The miss

The output hold row fails at one port. In the release flow the last register
of chain 1 is `u_key_port.sent_q_reg`, a `key_clk` register that sits next to
`scan_out[1]`, and its hop into the port has 15.2 ps of hold slack at FF
against the port's minimum output delay. In the baseline the worst port is
`scan_out[0]`, driven by `u_key_port.key_q_reg[190]`, at 38.9 ps. The port
hold holds, but it is 23.7 ps worse than the baseline, beyond the band's spread
of 7.0 ps. The released tool did not time the hop into a scan-out port at all
(README known issue 4 at the time); the tool after release 1.0 times and
repairs that hop to twice the margin.

## Figures of the pass

| Figure | Value |
|---|---|
| Stitch stage (load, plan, apply, legalize) | 16 s |
| Stitch plan | 1.4 s |
| Reorder pass in the tree stage | 63 s |
| Registers moved by the reorder | 48 |
| Hops left to the flow's hold repair | 515 |
| Delay cells of the pass | 4 |
| Lockup latches | 1 (chain 1, `clk` to `key_clk`) |
| Detailed route | 2,519 s |

The stitch's order at placement is 22% shorter than the stock order
(`order_at_placement.md`).
