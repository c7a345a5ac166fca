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

## Run at 686333c (stage keys of c14e4a7)

The drop was built again from nothing at 686333c in the clone of the link
controller's run (`runs/link/mended/README.md`), with an empty `build/`:
synthesis 83 s, floorplan 56 s, placement 387 s, 50,058 instances at the
start. Its baseline (`make -k BLOCK=link_drop branch-baseline-full`) and
release branch (`make -k BLOCK=link_drop reorder-routed-full`, after the link
controller's reorder tree stage) both routed. `make -k -j2 BLOCK=link_drop
release-full` (census, checks, scan wire, sign-off and table) was running at
this commit, and the drop's noise reruns were not started.
