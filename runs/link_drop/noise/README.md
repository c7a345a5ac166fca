# Drop noise band

The band was built on the drop's fifth start (`../start/README.md`, key
`5675905e25b308d1`) by `make BLOCK=link_drop noise-full`, in several make
runs at commits 7ad525c to 155966a whose changes did not touch the branches'
stage keys. It holds the baseline (OpenROAD's own DFT with the flow's repair
steps) and three reruns, each with the stock chains rotated among the scan
ports by its number and its own router seed. Each branch was signed off with
the drop's limits (`signoff/drop.toml`) and the checks that give the
functional figures (slack, placement, routing), and `flow/noise_band.py`
wrote `band_full.md`.

| Figure | Baseline | Rerun 1 | Rerun 2 | Rerun 3 | Spread |
|---|---|---|---|---|---|
| Register setup, func, SS | +14.8 ps | +5.5 ps | -5.3 ps | +6.6 ps | 20.2 ps |
| Register hold, func, FF | +3.0 ps | +3.9 ps | +4.4 ps | +3.4 ps | 1.4 ps |
| Output setup, func, SS | -197.8 ps | -201.5 ps | -223.7 ps | -245.4 ps | 47.6 ps |
| Output hold, func, FF | +51.6 ps | +50.8 ps | +50.0 ps | +49.8 ps | 1.8 ps |
| Router violations | 0 | 0 | 0 | 0 | 0 |
| Global-route overflow | 0 | 0 | 0 | 0 | 0 |
| Cell area (sign-off) | 8,155.3 um2 | 8,159.3 um2 | 8,161.2 um2 | 8,151.7 um2 | 9.5 um2 |

Reruns 1 and 2 were stopped once in detailed routing to free memory for the
release branch and were routed again from their global-route stage. All
four branches routed with 0 violations.
