# Placed and stitched design for the shift timing check

import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(HERE.parent / "tcl_dev"))
sys.path.insert(0, str(HERE.parent / "reorder_dev"))

import devdesign  # noqa: E402
import reorderdev  # noqa: E402

BUILD = ROOT / "build" / "verify-timing"
SDC = HERE / "timing_shift.sdc"


def ring(prefix, clock, master, count, instance, cells, wires):
    """A ring of registers of one clock, each feeding two gates of the ring."""
    for index in range(count):
        name = f"{prefix}{index}"
        wires += [f"q_{name}", f"d_{name}", f"m_{name}"]
        cells.append(f"  {master} \\{instance}_reg[{index}] (.CLK({clock}), .D(d_{name}), "
                     f".QN(q_{name}));")
        cells.append(f"  NAND2xp5_ASAP7_75t_R \\{instance}.m{index} "
                     f"(.A(q_{prefix}{(index - 1) % count}), .B(q_{prefix}{(index - 2) % count}), "
                     f".Y(m_{name}));")


def netlist(core=10, gated=4, receive=4, transmit=3):
    """Core registers, some behind a clock gate, falling-edge receive registers and
    transmit registers, with one D path from the receive clock into the core clock."""
    lines = ["module shift_dev (clk_core, clk_tx, clk_rx, en, dout, scan_en, test_mode, scan_in,",
             "  scan_out);",
             "  input clk_core;", "  input clk_tx;", "  input clk_rx;", "  input en;",
             "  output [3:0] dout;",
             "  input scan_en;", "  input test_mode;", "  input [1:0] scan_in;",
             "  output [1:0] scan_out;"]
    wires = ["tie_lo", "gclk"]
    cells = ["  TIELOx1_ASAP7_75t_R tie0 (.L(tie_lo));",
             "  assign scan_out[0] = tie_lo;", "  assign scan_out[1] = tie_lo;",
             "  ICGx1_ASAP7_75t_R \\u_core.gate (.CLK(clk_core), .ENA(en), .SE(tie_lo), "
             ".GCLK(gclk));"]

    # Registers and their feedback
    rings = (("a", "clk_core", "DFFHQNx1", core, "u_core.a", "b0"),
             ("g", "gclk", "DFFHQNx1", gated, "u_core.g", "a1"),
             ("b", "clk_rx", "DFFLQNx1", receive, "u_rx.b", "b1"),
             ("t", "clk_tx", "DFFHQNx1", transmit, "u_tx.t", "t1"))
    for prefix, clock, master, count, instance, _ in rings:
        ring(prefix, clock, f"{master}_ASAP7_75t_R", count, instance, cells, wires)
    for prefix, _, _, count, _, first in rings:
        for index in range(count):
            # The first core register takes a receive register, so a D path crosses clocks.
            partner = first if index == 0 else f"{prefix}{(index + 1) % count}"
            cells.append(f"  XOR2xp5_ASAP7_75t_R x_{prefix}{index} (.A(m_{prefix}{index}), "
                         f".B(q_{partner}), .Y(d_{prefix}{index}));")
    for index, prefix in enumerate("agbt"):
        cells.append(f"  BUFx2_ASAP7_75t_R \\u_out.b{index} (.A(q_{prefix}0), .Y(dout[{index}]));")
    lines += [f"  wire {wire};" for wire in wires] + cells + ["endmodule"]
    return "\n".join(lines) + "\n"


CONFIG = """chains = 2
scan_enable = "scan_en"
scan_in = ["scan_in[0]", "scan_in[1]"]
scan_out = ["scan_out[0]", "scan_out[1]"]

[shift]
test_mode = 1
"""


def lib_options():
    options = []
    for path in devdesign.lib_files("FF"):
        options += ["--lib-fast", path]
    for path in devdesign.lib_files("SS"):
        options += ["--lib-slow", path]
    return options


def stitched():
    """Place the design once for each content of its netlist, and stitch it afresh."""
    placed = devdesign.place("shift_dev", "shift_dev", netlist(),
                             {"KS_DEV_SIZE": "40", "KS_DEV_DENSITY": "0.5"}, build=BUILD)
    config = BUILD / "shift_dev.toml"
    config.write_text(CONFIG)
    out = placed / "stitch"
    shutil.rmtree(out, ignore_errors=True)
    reorderdev.stitch(placed / "shift_dev.odb", SDC, config, out)
    return {"odb": out / "shift_dev.odb", "chains": out / "shift_dev.chains.json",
            "scandef": out / "shift_dev.scandef", "config": config, "folder": placed}


def with_tree(design, skew=()):
    """The stitched design after its clock tree, with the listed registers clocked late."""
    tree = reorderdev.clock_tree(design["odb"], SDC, design["folder"] / "tree", skew)
    return dict(design, odb=tree / "shift_dev.odb")


def chains(design):
    return json.loads(Path(design["chains"]).read_text())


def verify(design, out, sdc=SDC, extra=(), edit=None):
    """Run kupang-scan verify --timing and return its status, report and output."""
    words = ["verify", "--timing", "--odb", design["odb"], "--chains", design["chains"],
             "--scandef", design["scandef"], "--config", design["config"], "--sdc-shift", sdc,
             *lib_options(), "--out", out, *extra]
    if edit is not None:
        words = edit([str(word) for word in words])
    environment = dict(os.environ, PYTHONPATH=str(ROOT), KUPANG_THREADS="3")
    print(f"run: kupang-scan verify --timing on {design['odb']}", flush=True)
    completed = subprocess.run([sys.executable, "-m", "kupang_scan", *map(str, words)],
                               env=environment, capture_output=True, text=True, timeout=900)
    output = completed.stdout + completed.stderr

    # Show the progress and the first faults
    lines = output.splitlines()
    faults = [line for line in lines if line.startswith("FAULT")]
    print("\n".join(line for line in lines if not line.startswith("FAULT")), flush=True)
    print("\n".join(faults[:20]), flush=True)
    reports = list(Path(out).glob("*.verify.json"))
    report = json.loads(reports[0].read_text()) if reports else None
    return completed.returncode, report, output
