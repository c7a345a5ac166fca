"""Development designs for the Tcl layer"""

import hashlib
import os
import random
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
BUILD = ROOT / "build" / "tcl-dev"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIB = PLATFORM / "lib" / "NLDM"


def lib_files(corner):
    # Read only the groups that the development designs use, to keep each run short
    names = [
        f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz",
        f"asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib",
        f"asap7sc7p5t_SIMPLE_RVT_{corner}_nldm_211120.lib.gz",
        "fakeram7_256x32.lib",
    ]
    return [str(LIB / name) for name in names]


def lef_files():
    return [str(PLATFORM / "lef" / name) for name in (
        "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram7_256x32.lef")]


def place(name, top, verilog_text, env_extra, build=BUILD):
    """Place a netlist once for each content of netlist, script and settings."""
    script = (HERE / "place_design.tcl").read_text()
    key = hashlib.sha256(
        (verilog_text + script + repr(sorted(env_extra.items()))).encode()).hexdigest()[:16]
    out = build / f"{name}-{key}"
    odb = out / f"{top}.odb"
    if odb.exists():
        return out
    out.mkdir(parents=True, exist_ok=True)
    (out / f"{top}.in.v").write_text(verilog_text)
    env = dict(os.environ, KS_DEV_OUT=str(out), KS_DEV_TOP=top,
               KS_DEV_VERILOG=str(out / f"{top}.in.v"), **env_extra)
    print(f"placing {name} in {out}", flush=True)
    with open(out / "place.log", "w") as log:
        status = subprocess.call(
            ["openroad", "-exit", "-no_splash", "-no_init", "-threads", "3",
             str(HERE / "place_design.tcl")], env=env, stdout=log, stderr=subprocess.STDOUT)
    if status != 0 or not odb.exists():
        raise RuntimeError(f"placement of {name} failed, see {out / 'place.log'}")
    return out


def tiny():
    text = (HERE / "tiny.v").read_text()
    return place("tiny", "tiny", text, {"KS_DEV_SIZE": "60", "KS_DEV_DENSITY": "0.5"})


def large_netlist(registers, seed=1):
    """A synthetic netlist of about 5.5 cells a register in three clocks."""
    rng = random.Random(seed)
    lines = []
    wires = []
    cells = []
    ports = ["clk_core", "clk_tx", "clk_rx", "scan_en", "test_mode", "en"]
    inputs = [f"din[{i}]" for i in range(32)]
    lines.append("module big (clk_core, clk_tx, clk_rx, scan_en, test_mode, en, din, dout, scan_in, scan_out);")
    lines += ["  input clk_core;", "  input clk_tx;", "  input clk_rx;", "  input scan_en;",
              "  input test_mode;", "  input en;", "  input [31:0] din;", "  output [31:0] dout;",
              "  input [7:0] scan_in;", "  output [7:0] scan_out;"]
    cells.append("  TIELOx1_ASAP7_75t_R tie0 (.L(tie_lo));")
    wires.append("tie_lo")
    for i in range(8):
        lines.append(f"  assign scan_out[{i}] = tie_lo;")

    # Clock gates
    gates = []
    for g in range(registers // 64):
        clock = ("clk_core", "clk_tx", "clk_rx")[g % 3]
        cells.append(f"  ICGx1_ASAP7_75t_R \\u_g.gate_{g} (.CLK({clock}), .ENA(en), .SE(tie_lo), .GCLK(gclk_{g}));")
        wires.append(f"gclk_{g}")
        gates.append(f"gclk_{g}")

    # Registers and their cones
    outputs = list(inputs)
    q_nets = []
    for r in range(registers):
        kind = rng.random()
        if kind < 0.3 and gates:
            clock = rng.choice(gates)
        else:
            clock = ("clk_core", "clk_tx", "clk_rx")[r % 3]
        master = "DFFLQNx1_ASAP7_75t_R" if (clock == "clk_rx" and kind > 0.8) else "DFFHQNx1_ASAP7_75t_R"
        d = f"d_{r}"
        q = f"q_{r}"
        wires += [d, q]
        cells.append(f"  {master} \\u_r.r_reg[{r}] (.CLK({clock}), .D({d}), .QN({q}));")
        # Build a small cone of four gates ending in d
        prev = rng.choice(outputs)
        for k in range(4):
            net = d if k == 3 else f"c_{r}_{k}"
            if k != 3:
                wires.append(net)
            other = rng.choice(outputs)
            gate = rng.choice(["NAND2xp5", "NOR2xp33", "XOR2xp5", "AND2x2"])
            cells.append(f"  {gate}_ASAP7_75t_R c_{r}_{k}_g (.A({prev}), .B({other}), .Y({net}));")
            prev = net
        cells.append(f"  BUFx2_ASAP7_75t_R b_{r} (.A({q}), .Y(o_{r}));")
        wires.append(f"o_{r}")
        q_nets.append(f"o_{r}")
        outputs.append(f"o_{r}")
        if len(outputs) > 400:
            outputs.pop(rng.randrange(32, len(outputs)))
    for i in range(32):
        cells.append(f"  BUFx2_ASAP7_75t_R ob_{i} (.A({q_nets[-1 - i]}), .Y(dout[{i}]));")

    # Two memories split the core
    for m in range(2):
        lines.append(f"  wire [31:0] ram_q_{m};")
        cells.append(f"  fakeram7_256x32 \\u_mem.ram{m} (.clk(clk_core), .ce_in(en), .we_in({q_nets[m]}), .rd_out(ram_q_{m}));")
    lines += [f"  wire {w};" for w in wires]
    lines += cells
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def large(registers):
    text = large_netlist(registers)
    return place(f"big{registers}", "big", text, {"KS_DEV_UTIL": "50", "KS_DEV_DENSITY": "0.65"})


if __name__ == "__main__":
    which = sys.argv[1] if len(sys.argv) > 1 else "tiny"
    print(tiny() if which == "tiny" else large(int(which)))
