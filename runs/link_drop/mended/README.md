# Netlist drop: start on the mended RTL

The drop's two RTL files carry the same mends as the released link
controller's, so its start database was built again from nothing (`make
BLOCK=link_drop link-start-full` at commit 55ddcd8, in the clone of the link
controller's run, with an empty `build/`): synthesis 199 s, floorplan 158 s,
placement 1,262 s, beside the other blocks' runs.

| Figure | Released block, mended | Drop, mended |
|---|---|---|
| Flip-flops | 10,977 | 11,116 |
| `clk_tx` | 1,441 | 1,578 (+137, the write stage) |
| `clk_core` | 4,570 | 4,572 (+2, the lock status synchronizer) |
| Clock gates | 100 | 101 |
| Instances | 50,012 | 50,413 |

The drop's baseline and release branch were started at commit a9dcaa6 and
stopped once the link controller's baseline had failed at global routing
(`../../link/mended/README.md`), so that all three run with the same branch
steps. The baseline ran again at 30ca714 and stopped in its tree stage as
the link controller's branches did, and runs again at c39032b; the release branch's `stitch --previous`
waits for the link controller's reorder tree stage. Neither had ended at this
commit, and the drop's noise band was not built again.
