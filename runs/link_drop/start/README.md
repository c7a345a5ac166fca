# Link controller start database after the netlist drop

The drop's start database comes from the same stock flow and settings as the
released block's (`tests/cases/link/orfs/config_drop_full.mk` includes the
released `config_full.mk`), with the drop's two RTL files in place of the
released ones. It is placed anew, because the stock flow has no incremental
placement, and a netlist drop in this flow reruns synthesis, which renames
nets and cells that placement keys on. You build it with:

```
make BLOCK=link_drop link-census-full
```

It lands in `build/link_drop/link-full/start/`. This record is of the fifth
drop start, whose key (`LINK_PLACE_KEY_full`) is `5675905e25b308d1`, built from
the RTL and settings of commit 7ad525c. It keeps the released block's die,
core, SRAM positions, channels and halos, and holds global placement back from
the rows left of the top band of SRAMs with a blockage of 75% density that is
removed after global placement. The four starts before it and why each was
given up are in `../baseline/README.md`. The census below is the same for all
five.

## Census

| Registers | Released | Drop |
|---|---|---|
| all flip-flops | 10,906 | 11,045 |
| scannable | 10,872 | 11,011 |
| without a scan twin | 18 | 18 |
| dont-touch | 16 | 16 |
| behind a clock gate, scannable | 6,732 | 6,868 |
| clock gates | 100 | 101 |
| `clk_core` rise | 4,550 | 4,552 |
| `clk_tx` rise | 1,414 | 1,551 |
| `clk_rx` rise, fall | 4,798, 144 | 4,798, 144 |

The drop adds 137 registers in `clk_tx` (the replay buffer's write stage, 128
data, 8 address and the strobe) and 2 in `clk_core` (the lock status
synchronizer), as `doc/link_controller.rst` lists.

## Placement

| Figure | Released | Drop |
|---|---|---|
| Instances after detailed placement | 49,933 | 50,162 |
| Utilization | 55.7% | 56.0% |
| Worst setup slack at placement (slow, ideal clocks) | -123.8 ps (`clk_core`) | -35.7 ps (`clk_core`) |
| Shortest `clk_tx` period at placement | 2,785 ps | 2,772 ps |
| Synthesis, floorplan, placement | 65, 48, 286 s | 79, 54, 296 s |
| Cell area in the rows left of the top band (x = 2 to 26 um, y = 100 to 140 um) | 40 to 82% | 36 to 53% |

The figures come from each start's
`orfs/reports/asap7/*/base/3_detailed_place.rpt` and its metrics, and the
corner's cell area from the start databases in bins of 10 um. The released
start was rebuilt on this machine with the key of release 1.0
(`LINK_PLACE_KEY_full 733cb595278b4447`), which `make stage-keys` prints at
both commits. Both start databases miss setup at placement, as the released
one did, and the repair after the tree closes it in the branches.

## Register names

Every register of the released netlist keeps its name in the drop, apart from
126 of the 144 falling-edge capture registers of `u_deskew`. Yosys widens the
memory that it infers for `u_deskew.fall_q` in the drop's synthesis, so
`u_deskew.fall_q[10]_reg[0]` and the like come out as
`u_deskew.fall_q[0]_reg[...]`. The incremental stitch sees them as removed and
new registers, because a register's name is its identity there. The drop's
synthesis is the stock flow's, so this is left as it is.

`placement.png` shows the drop's placement: registers coloured by clock
(blue `clk_core`, green `clk_tx`, red `clk_rx` rise, orange `clk_rx` fall),
SRAMs grey, clock gates purple. It is the fifth start's, drawn by
`flow/start_picture.py`; the thinner rows in the top left corner are the
blockage's effect.
