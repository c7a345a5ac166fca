# AES-GCM engine start database

The start database is the AES-GCM engine after detailed placement in the stock
flow, with plain flip-flops and the RTL's scan ports, the scan outputs tied
low. You build it with:

```
make BLOCK=aes_gcm link-census-full
```

This record is of the start whose key (`LINK_PLACE_KEY_full`) is
`4ad0ae2744a33f45`, built from the settings of commit 3a7cff2. How its core
period of 1,460 ps was found is in `clock_limit.md`.

## Census

| Registers | Full |
|---|---|
| all flip-flops | 4,375 |
| scannable (scan twin, not dont-touch) | 4,367 |
| without a scan twin | 8 (reset synchronizers with asynchronous pins) |
| dont-touch | 0 |
| behind a clock gate, all scannable | 3,887 |
| clock gates | 17 |
| in synchronizer runs | 4 |
| `clk` rise | 4,110 (4,106 scannable) |
| `key_clk` rise | 265 (261 scannable) |

The census passes with the checks that this block needs. It has no
falling-edge register, so the census is told not to require one
(`LINK_CENSUS_REQUIRE = gated` in `tests/cases/aes_gcm/aes_gcm.block.mk`).

## Placement

| Figure | Full |
|---|---|
| Instances, taps included | 33,453 |
| Utilization | 54.7% of a 7,824 um2 core |
| Worst setup slack at placement (slow, ideal clocks) | -4.87 ps (`clk`) |
| Synthesis, floorplan, placement | 65, 43, 192 s |

`placement.png` shows the placement: `clk` registers cyan, `key_clk`
registers olive (the key store, left), clock gates purple, registers without
a scan twin brown.
