# Drop: clock slew at the typical corner

Sign-off's clocks check fails in both branches of the drop because of clock slew at
the typical corner. For ASAP7 the check allows at most 60 ps at a register's clock pin.

```
fail slew/func/TT: 74.838 ps (at most 60), u_tx.tx_lane_data_reg[47]/CLK; 8 of 11045 pins over        baseline
fail slew/func/TT: 85.264 ps (at most 60), g_rx_count[5].u_count.count_reg[14]/CLK; 17 of 11047 pins over   release flow
```

The release flow's table (`../release/table_full.md`) gives 81.213 ps at 8 pins.
The line above comes from a later sign-off of another layout of that branch, in
`build/link_drop/signoff/release-full-reorder`. That sign-off's copy of the layout was
measured here. The branch folder itself was not read.

## Cause

In every drop branch, every pin over the limit lies on a register leaf of the clock tree
that also drives two SRAM clock pins. The tree builder never sees the SRAMs. The hook
that runs before the tree (`flow/common_pre_cts.tcl`) takes the SRAM clock pins off the
clock nets. The hook that runs after the tree (`flow/common_post_cts.tcl`) then connects
each pin to the leaf whose buffer is nearest, however much load that leaf already drives.
Each fakeram7_256x32 clock pin adds 25 fF. In the baseline, the tree built
`clknet_leaf_24_clk_tx_regs` for eight registers and a dummy load. The hook then added
the clock pins of replay SRAM columns 0 and 1 to it, as `4_1_cts.log` shows:

```
SRAM clock u_tx.u_replay.u_buffer.g_row\[0\].g_column\[0\].u_macro/clk hung on clknet_leaf_24_clk_tx_regs
SRAM clock u_tx.u_replay.u_buffer.g_row\[0\].g_column\[1\].u_macro/clk hung on clknet_leaf_24_clk_tx_regs
```

This leaf's BUFx12 sits at (74.8, 89.5) um. It drives 61.5 fF over 54.0 um of routed
wire (48.1 um of half-perimeter), and the two SRAM pins account for 50 fF of that load.
Seven of the eight registers are `u_tx.u_request_sync.stage_q[0]` flops next to the
buffer, at 63.4 ps. The eighth is `u_tx.tx_lane_data_reg[47]`, at 74.8 ps. It is the
leaf's farthest sink, 27.7 um away at (65.4, 107.9) um, in the channel between replay
SRAM columns 2 and 1. The other 127 lane registers sit near their ports on the top edge
(median y 134.3 um). This register is the lowest of them, 35 um below its port at
(69.2, 142.6) um, and it stays in that place in all five branches.

| Branch | SRAMs that share a leaf | Load of the column 0 leaf | Register pins over 60 ps | `tx_lane_data_reg[47]` | Worst on leaves with one SRAM |
|---|---|---|---|---|---|
| Baseline | replay columns 0 and 1 | 61.5 fF | 8 | 74.8 ps | 47.9 ps |
| Rerun 1 | none | 39.3 fF | 0 | 46.5 ps | 46.5 ps |
| Rerun 2 | none | 37.1 fF | 0 | 47.4 ps | 47.7 ps |
| Rerun 3 | replay columns 0 and 1 | 64.1 fF | 8 | 83.4 ps | 44.0 ps |
| Release flow | replay columns 0 and 1, and receive row 1 columns 0 and 1 (61.9 fF) | 62.6 fF | 17 | 77.7 ps | 47.6 ps |

All figures come from the routed databases with sign-off's typical-corner extraction
and TT Liberty, read into OpenROAD 26Q2 (about 14 s and 0.7 GB for each branch). They
match sign-off's values at every clock pin to within 0.005 ps.
Sign-off did not run the clocks check on the reruns. Their typical-corner timing
(`sta.tsv`) holds the same clock-pin slews, so the check's rule was applied to it. That
rule takes the larger of rise and fall at every register clock pin and leaves out SRAM
pins. On the baseline it gives exactly 8 of 11,045. Rerun 3 fails at the same eight
pins with one exception. On that leaf `u_tx.u_replay.next_q_reg[1]` takes the place of
`stage_q[0]_reg[15]`.

Whether column 1 ends up on the same leaf as column 0 is close to a tie. No register of
the ungated `clk_tx` tree lies within 20 um of column 0's clock pin. The rows below that
pin hold 25 registers of the drop's write stage, 177 other gated `clk_tx` registers
(framer queue and descriptors) and 99 registers of other clocks. As a result, column 0's
nearest leaf is 26 um away, near (75, 89) um, in every branch. Column 1's pin is 12.6 um
from that buffer by the hook's measure, and 13.6 um from a second buffer about 6 um to
its left. The second buffer drives replay control registers, among them the drop's
write strobe `u_tx.u_replay.write_q_reg`. In the baseline, rerun 3 and the release flow,
the first buffer is nearer. In reruns 1 and 2, the second is nearer.

Nothing in the flow looks at this slew. This version of `clock_tree_synthesis` has no
slew target. It clusters sinks by the buffer's maximum capacitance, and it never sees
the SRAM pins. The flow times only the slow and fast corners (`CORNERS = slow fast`),
with Liberty's 320 ps limit. At those corners the pin is at 103.9 ps (SS) and 60.9 ps
(FF). The drop's second slew repair (`flow/slew_repair.tcl`) and every other slew
repair in the flow work to that same 320 ps. Only sign-off applies the typical corner
and its 60 ps limit.

## What changed from the released block

The drop uses the same tree settings as the released block (BUFx12 only, and no
`CTS_*` setting in `config_drop_full.mk`). It also uses the same hook. The released
block's baseline failed this same check, at 67.2 ps on four `u_deskew` registers
(`../../link/baseline/README.md`). Only the released block's release flow passed
(47.5 ps). The hook's choice of leaf already depended on the placement before the drop.
The drop places its write stage close to the replay SRAMs. A clock gate drives 136 of
its 137 registers, so the hook cannot use their leaves. The write strobe register sits
on the leaf that competes for column 1. The placement blockage (x = 2 to 26 um,
y = 100 to 140 um) lies more than 35 um from the leaf and its sinks, and no pin over the
limit lies inside it. The released layouts were not read, so this record cannot say
whether the released block had a leaf closer to column 0.

## Fix

The hook should connect each SRAM clock pin to the nearest leaf that drives no other
SRAM, so that no leaf takes more than one 25 fF pin. The change to the hook is eight
lines. The hook keeps a list of the leaves that it has used, skips those leaves in the
search, and stops with an error if no free leaf is left. This rule was estimated on the
tree stage's database (`4_cts.odb`) of each branch, using the hook's own search and
order, placement parasitics, and the flow's clock wire on M5. For the release flow, the
estimate used the routed database. The rule moves only the second SRAM of each shared
leaf. In the baseline and reruns 1 and 3, it reproduces every other choice that the
hook logged.

| Branch | Estimate as built | Estimate with one SRAM per leaf | Routed as built |
|---|---|---|---|
| Baseline | 88.6 ps, 8 pins over | 52.9 ps, 0 | 74.8 ps, 8 |
| Rerun 1 | 43.6 ps, 0 | 43.6 ps, 0 | 47.5 ps, 0 |
| Rerun 3 | 99.1 ps, 8 | 44.4 ps, 0 | 83.4 ps, 8 |
| Release flow | 90.3 ps, 17 | 53.8 ps, 0 | 85.3 ps, 17 |

On leaves that carry one SRAM, the estimate ranged from 0.4 ps above the routed slew to
6.4 ps below it. The 52.9 ps and 53.8 ps estimates therefore leave little margin on
paper. Both figures are `tx_lane_data_reg[47]` on the column 0 leaf, and this register's
estimate depends on the Steiner tree. In reruns 1 and 2, column 0 was alone on that leaf
after routing, and the same register in the same place had 46.5 ps and 47.4 ps.

The smallest form touches the drop alone. `flow/drop_post_cts.tcl` would be a copy of
the hook with the rule, named in `tests/cases/link/link_drop.block.mk`:

```
override BRANCH_POST_CTS = $(ROOT)/flow/drop_post_cts.tcl
override BRANCH_FILES_cts = $(filter %_cts.tcl,$(BRANCH_HOOKS)) $(ROOT)/flow/branch_post_cts.tcl \
  $(ROOT)/flow/branch_repair.tcl $(ROOT)/tests/cases/link/sdc/flow.sdc $(ROOT)/flow/drop_post_cts.tcl
```

The second line is needed because a stage's key hashes `BRANCH_FILES_cts` and not
`BRANCH_POST_CTS`. `make stage-keys` was run on copies of the checkout. It shows that
this form changes the `cts`, `grt`, `route`, `final` and `gds` keys of every drop branch
(baseline, reruns 1 to 3, candidate and reorder, at both sizes), and the keys of the
checks and sign-offs that follow them. The edit and place keys, the drop's start, and
every key of `link` and `aes_gcm` stay the same. The drop's baseline, noise band and
release branch then rerun from the tree stage. That is about 1.8 hours per branch,
judged by the baseline's stage times.

The same rule placed in `flow/common_post_cts.tcl` would change more. It would also
change the tree-stage keys of every branch of the released block and of the AES-GCM
engine. The drop's `stitch --previous` is keyed on the released reorder branch's tree
stage, so it would change the edit and place keys of the drop's candidate and reorder
branches too. The shared hook is where the rule belongs, because the released baseline
failed the same check, possibly in the same way. The rule can move there at the next
full run of the released block.

## Not checked

- No branch has been run with the rule. The figures for the fix are placement estimates,
  and only a signed-off rerun can show that it works.
- The released block's databases were not read. Its failing leaf (baseline, 67.2 ps) and
  the surroundings of column 0 in its layout are not known.
- SRAM clock pins are outside the check. With the rule, column 0's pin is estimated at
  57 ps, and rerun 1 routed it at 63.6 ps. Its Liberty limit is 227 ps.
- Leaves that carry no SRAM are not changed by the rule. In the baseline, one of them
  reached 55.8 ps (`clknet_4_0__leaf__41853_`, behind a clock gate of the receive FIFO,
  whose sinks lie 33 um from its buffer). In the other four branches, such leaves
  reached 36.7 ps to 51.4 ps.
- Moving column 1's clock to another leaf changes when that SRAM's clock arrives, by
  the skew between the two leaves. This effect on timing was not estimated. The tree
  stage's repair runs after the hook, so that repair will see the change.
