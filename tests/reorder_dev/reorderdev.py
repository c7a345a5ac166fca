"""Development designs for the reorder pass"""

import hashlib
import os
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
sys.path.insert(0, str(HERE.parent / "tcl_dev"))

import devdesign  # noqa: E402

BUILD = ROOT / "build" / "reorder-dev"


def design_options():
    options = []
    for path in devdesign.lef_files():
        options += ["--lef", path]
    for path in devdesign.lib_files("FF"):
        options += ["--lib-fast", path]
    for path in devdesign.lib_files("SS"):
        options += ["--lib-slow", path]
    return options


def kupang_scan(*words, log=None, environment=None):
    command = [sys.executable, "-m", "kupang_scan", *map(str, words)]
    environment = dict(environment or os.environ, PYTHONPATH=str(ROOT), KUPANG_THREADS="3")
    print("run kupang-scan " + " ".join(map(str, words[:1])), flush=True)
    completed = subprocess.run(command, env=environment, capture_output=True, text=True)
    output = completed.stdout + completed.stderr
    if log:
        Path(log).write_text(output)
    print(output[-4000:], flush=True)
    return completed.returncode, output


def stitch(odb, sdc, config, out):
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    status, _ = kupang_scan("stitch", *design_options(), "--odb", odb, "--sdc-shift", sdc,
                            "--sdc-func", sdc, "--config", config, "--out", out)
    if status != 0:
        raise RuntimeError(f"stitch of {odb} failed with status {status}")
    return out


def clock_tree(odb, sdc, out, skew=(), dont_touch=()):
    """Build the clock tree once for each content of database, script and settings."""
    script = HERE / "cts_design.tcl"
    settings = repr((list(skew), list(dont_touch)))
    key = hashlib.sha256(Path(odb).read_bytes() + script.read_bytes() + Path(sdc).read_bytes()
                         + settings.encode()).hexdigest()[:16]
    folder = Path(f"{out}-{key}")
    done = folder / "done"
    if done.exists():
        return folder
    folder.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, KS_DEV_OUT=str(folder), KS_DEV_ODB=str(odb),
                       KS_DEV_SDC=str(sdc),
                       KS_DEV_SKEW=" ".join(f"{{{name}}} {stages}" for name, stages in skew),
                       KS_DEV_DONT_TOUCH=" ".join(f"{{{name}}}" for name in dont_touch))
    print(f"building the clock tree in {folder}", flush=True)
    with open(folder / "cts.log", "w") as log:
        status = subprocess.call(["openroad", "-exit", "-no_splash", "-no_init", "-threads", "3",
                                  str(script)], env=environment, stdout=log,
                                 stderr=subprocess.STDOUT)
    if status != 0:
        raise RuntimeError(f"clock tree synthesis failed, see {folder / 'cts.log'}")
    done.write_text("")
    return folder


def reorder(odb, sdc, config, chains, out, environment=None):
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    return kupang_scan("reorder", *design_options(), "--odb", odb, "--sdc-shift", sdc,
                       "--sdc-func", sdc, "--config", config, "--chains", chains, "--out", out,
                       environment=environment)


def replay(odb, changes, out):
    return kupang_scan("replay", *design_options(), "--odb", odb, "--changes", changes,
                       "--out", out)


def query(odb, script):
    environment = dict(os.environ, KS_QUERY_ODB=str(odb), KS_QUERY=script)
    completed = subprocess.run(["openroad", "-exit", "-no_splash", "-no_init",
                                str(ROOT / "tests" / "tcl_dev" / "query.tcl")], env=environment,
                               capture_output=True, text=True)
    if completed.returncode != 0:
        raise RuntimeError(f"query on {odb} failed:\n{completed.stdout[-3000:]}")
    return completed.stdout


def dump_lines(odb):
    out = BUILD / "dump.txt"
    environment = dict(os.environ, KS_DUMP_ODB=str(odb), KS_DUMP_OUT=str(out))
    subprocess.run(["openroad", "-exit", "-no_splash", "-no_init",
                    str(ROOT / "tests" / "tcl_dev" / "dump_db.tcl")],
                   env=environment, capture_output=True, check=True)
    return out.read_text().splitlines()


def duo_netlist(core=12, receive=4):
    """Two clocks whose registers each feed two gates, so that none reads as a synchronizer."""
    lines = ["module duo (clk_a, clk_b, dout, scan_en, test_mode, scan_in, scan_out);",
             "  input clk_a;", "  input clk_b;", "  output [1:0] dout;", "  input scan_en;",
             "  input test_mode;", "  input [1:0] scan_in;", "  output [1:0] scan_out;"]
    wires = ["tie_lo"]
    cells = ["  TIELOx1_ASAP7_75t_R tie0 (.L(tie_lo));",
             "  assign scan_out[0] = tie_lo;", "  assign scan_out[1] = tie_lo;"]

    # Core registers on the rising edge
    for index in range(core):
        wires += [f"q_a{index}", f"d_a{index}", f"m_a{index}"]
        cells.append(f"  DFFHQNx1_ASAP7_75t_R \\u_core.a_reg[{index}] (.CLK(clk_a), "
                     f".D(d_a{index}), .QN(q_a{index}));")
        cells.append(f"  NAND2xp5_ASAP7_75t_R \\u_core.m{index} (.A(q_a{(index - 1) % core}), "
                     f".B(q_a{(index - 2) % core}), .Y(m_a{index}));")
        cells.append(f"  XOR2xp5_ASAP7_75t_R \\u_core.x{index} (.A(m_a{index}), "
                     f".B(q_a{(index + 3) % core}), .Y(d_a{index}));")

    # Receive registers on the falling edge
    for index in range(receive):
        wires += [f"q_b{index}", f"d_b{index}"]
        cells.append(f"  DFFLQNx1_ASAP7_75t_R \\u_rx.b_reg[{index}] (.CLK(clk_b), "
                     f".D(d_b{index}), .QN(q_b{index}));")
        cells.append(f"  NOR2xp33_ASAP7_75t_R \\u_rx.n{index} (.A(q_b{(index - 1) % receive}), "
                     f".B(q_b{(index - 2) % receive}), .Y(d_b{index}));")
    cells.append("  BUFx2_ASAP7_75t_R \\u_out.b0 (.A(q_a0), .Y(dout[0]));")
    cells.append("  BUFx2_ASAP7_75t_R \\u_out.b1 (.A(q_b0), .Y(dout[1]));")
    lines += [f"  wire {wire};" for wire in wires] + cells + ["endmodule"]
    return "\n".join(lines) + "\n"


def duo():
    return devdesign.place("duo", "duo", duo_netlist(),
                           {"KS_DEV_SIZE": "50", "KS_DEV_DENSITY": "0.5"}, build=BUILD)
