# Stitch order against the stock order at placement

On the reduced link controller the stitch's chain order is about 10% longer
than the stock insertion's at placement (README, known issue 17). On the
AES-GCM engine the two orders were compared at placement before any routed
figure of either branch was read. The routing of both branches had already
been started, so the comparison did not decide whether to route.

Each figure is the Manhattan length of the chains at placement, scan-in port
to first register, register to register, last register to scan-out port. The
stock order's positions are those of `baseline/edit/chains.tsv` (after the
stock insertion's own legalization), the stitch's are the start database's
instance origins from the stitch's `snapshot.json`, in the order of its chain
file. The stitch is the released tool's (KUPANG_RELEASE=9b979b9).

| Order | With ports | Register to register | Chains |
|---|---|---|---|
| Stock insertion (baseline) | 9,016.5 um | 8,122.8 um | 7, of 261 to 685 |
| Stitch, released tool | 7,027.9 um | 6,066.5 um | 7, of 623 and 624 |

The stitch's order is 22% shorter than the stock order here, so the cause of
known issue 17 (the clock-net weight that lengthened the order on the
reduced link controller) does not bind on this block. The
stitch's own estimate in its report is 7,037.5 um. The two sets of positions
differ slightly (legalized after the stock insertion, unlegalized start
positions for the stitch), which the comparison does not correct for.
