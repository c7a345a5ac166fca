# Slew at cloned cells: cause

Both routed branches of the release run fail sign-off's electrical check on
slew (limit 320 ps), the baseline at 165 pins and the release flow at 17 pins
at the slow corner. Read for this record: sign-off's `max_slew.rpt` of both
branches (release run at 9b979b9) and the global-route logs `5_1_grt.log` of
both branches. No run has been made with the fix below yet.

## What the reports show

Every pin over the limit is an input pin, so the net that drives it is slow.
The worst pins are the inputs of cells that timing repair cloned, of buffers
that the flow's own slew repair inserted (`load_slew*`), and scan-enable pins
that sat near the limit.

```
clone5366/A                             0.320000    0.398137   -0.078137 (VIOLATED)   baseline, SS
clone5365/A                             0.320000    0.398007   -0.078007 (VIOLATED)
g_rx_count[4].u_count.count_reg[2]/SE    0.320000    0.396979   -0.076979 (VIOLATED)
load_slew5255/A                         0.320000    0.394246   -0.074246 (VIOLATED)
clone7785/A                             0.320000    0.338690   -0.018690 (VIOLATED)   release, SS
u_rx_fifo.mem[1]_reg[51]/SE             0.320000    0.331092   -0.011092 (VIOLATED)
```

At global routing the stock step repairs slew first and timing after it,
and nothing repairs slew again before detailed routing:

```
repair_design -verbose
[INFO RSZ-0034] Found 4 slew violations.
[INFO RSZ-0038] Inserted 5 buffers in 4 nets.
...
[INFO RSZ-0045] Inserted 381 buffers, 1 to split loads.
[INFO RSZ-0049] Cloned 43 instances.
[INFO RSZ-0032] Inserted 124 hold buffers.
```

(baseline; the release branch cloned 28 cells and inserted 113 hold
buffers.) A clone hangs a second input on the net that drove the original
gate, and a new buffer loads the net it splits, after that net was repaired.
The slew repair also works on global-route estimates with no margin, so a net
repaired to just under the limit ends over it once routed. Why the baseline has
ten times as many pins over was not looked into.

## Fix

A block's branch steps can repair slew once more after timing repair at
global routing, with a 20% margin (`flow/slew_repair.tcl`, set as the ORFS
post-global-route step). The AES-GCM block and the link controller's drop
take it in every branch. The link controller's release-one branches were run
without it and keep their recorded figures. Whether 20% is enough is open
until a routed branch with the step has been signed off.
