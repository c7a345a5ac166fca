# Synthetic stitched blocks for run-time checks

import random

from common import R, chain_file, scandef


def block(chains=8, flops_per_chain=1500, logic_per_flop=3, seed=1, name="synth"):
    """A stitched netlist in the style of OpenROAD's write_verilog, with its chain data."""
    generator = random.Random(seed)
    clocks = ["clk_core", "clk_tx", "clk_rx"]
    lines = [f"module {name} (" + ",\n    ".join(
        clocks + ["scan_en", "test_mode", "din", "scan_in", "scan_out", "dout"]) + ");"]
    lines += [f" input {clock};" for clock in clocks]
    lines += [" input scan_en;", " input test_mode;", " input [15:0] din;",
              f" input [{chains - 1}:0] scan_in;", f" output [{chains - 1}:0] scan_out;",
              " output [15:0] dout;", ""]
    body = []
    wires = set()
    chain_data = []
    functional = []
    body.append(f" BUFx4_ASAP7_75t_R se_root (.A(scan_en),\n    .Y(se_0));")
    wires.add("se_0")
    for index in range(chains):
        clock = clocks[index % 3]
        body.append(f" BUFx4_ASAP7_75t_R clkbuf_{index} (.A({clock}),\n    .Y(clknet_{index}));")
        wires.add(f"clknet_{index}")
        previous = f"scan_in[{index}]"
        parity = 0
        cells = []
        for position in range(flops_per_chain):
            inst = f"\\u_c{index}.r_reg[{position}]$_DFF_P_ "
            plain = inst[1:-1]
            q = f"_q{index}_{position}_"
            d = f"_d{index}_{position}_"
            wires.update((q, d))
            si = previous
            if position % 97 == 5:
                hold = f"_h{index}_{position}_"
                wires.add(hold)
                body.append(f" HB1xp67_ASAP7_75t_R hold{index}_{position} (.A({previous}),\n"
                            f"    .Y({hold}));")
                si = hold
            body.append(f" SDFHx1_ASAP7_75t_R {inst} (.CLK(clknet_{index}),\n    .D({d}),\n"
                        f"    .QN({q}),\n    .SE(se_0),\n    .SI({si}));")
            parity ^= 1
            cells.append({"inst": plain, "master": "SDFHx1" + R, "kind": "flop", "si": "SI",
                          "so": "QN", "clock": clock, "edge": "rise", "parity": parity})
            functional.append((q, d))
            previous = q
        body.append(f" BUFx2_ASAP7_75t_R output{index} (.A({previous}),\n"
                    f"    .Y(scan_out[{index}]));")
        chain_data.append({"name": f"chain{index}", "scan_in": f"scan_in[{index}]",
                           "scan_out": f"scan_out[{index}]", "length": flops_per_chain,
                           "out_parity": parity, "cells": cells})
    count = 0
    sources = [q for q, _ in functional] + [f"din[{bit}]" for bit in range(16)]
    for q, d in functional:
        inputs = generator.sample(sources, 2)
        last = None
        for step in range(logic_per_flop):
            out = d if step == logic_per_flop - 1 else f"_n{count}_"
            wires.add(out)
            a = inputs[0] if last is None else last
            body.append(f" NAND2xp5_ASAP7_75t_R _{count}_ (.A({a}),\n    .B({inputs[1]}),\n"
                        f"    .Y({out}));")
            last = out
            count += 1
    for bit in range(16):
        body.append(f" BUFx2_ASAP7_75t_R dout{bit} (.A({functional[bit][0]}),\n"
                    f"    .Y(dout[{bit}]));")
    lines += [f" wire {wire};" for wire in sorted(wires)]
    lines += [""] + body + ["endmodule", ""]
    chains_json = chain_file(name, chain_data, clocks)
    config = (f"chains = {chains}\nscan_enable = \"scan_en\"\n"
              f"scan_in = [{', '.join(repr(f'scan_in[{i}]') for i in range(chains))}]\n"
              f"scan_out = [{', '.join(repr(f'scan_out[{i}]') for i in range(chains))}]\n"
              "\n[shift]\ntest_mode = 1\n").replace("'", '"')
    return "\n".join(lines), chains_json, scandef(name, chain_data), config
