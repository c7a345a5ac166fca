# Lockup bench demo block

This folder holds `lockup_demo`, a block of a few ASAP7 cells that the lockup bench runs in seconds. Its one chain runs from `scan_in` through two `clk_a` registers, the lockup latch `ks_lockup_0_0` (DLLx1) and two `clk_b` registers to `scan_out`. The second `clk_b` register sits behind a clock gate. Every register takes a function of `data_in` and of other registers, and is cleared while `rst_n` is low unless `test_mode` is high.

| File | Content |
|---|---|
| `demo.v` | the block, whose latch drives only the `SI` pin of `b0_reg` |
| `demo_planted.v` | the same block with the latch also wired to input `A` of `u_b1_mix`, the gate in front of `b1_reg`'s `D` pin |
| `demo.chains.json` | the chain file of both |

You run the bench on either netlist with

    python3 -m kupang_scan lockup-bench --netlist tests/cases/lockup/demo.v \
      --chains tests/cases/lockup/demo.chains.json \
      --lib $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib \
      --clock clk_a=1.0 --clock clk_b=1.3 --reset rst_n=0 --cycles 200 --out build/lockup-bench/demo

On `demo.v` it must pass with exit status 0, and on `demo_planted.v` it must fail with exit status 1 and report `b1_reg/D`, `b1_reg/QN` and `data_out` as mismatches. A copy of the chain file without the latch gives exit status 4 (nothing to check).
